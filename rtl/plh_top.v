module plh_top #(
    parameter CARRIERS = 6
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         ch0_valid,
    output wire                         ch0_ready,
    input  wire [31:0]                  ch0_sym,
    input  wire [$clog2(CARRIERS)-1:0]  ch0_tag,
    input  wire                         ch1_valid,
    output wire                         ch1_ready,
    input  wire [31:0]                  ch1_sym,
    input  wire [$clog2(CARRIERS)-1:0]  ch1_tag,
    input  wire                         ch2_valid,
    output wire                         ch2_ready,
    input  wire [31:0]                  ch2_sym,
    input  wire [$clog2(CARRIERS)-1:0]  ch2_tag,
    input  wire                         ch3_valid,
    output wire                         ch3_ready,
    input  wire [31:0]                  ch3_sym,
    input  wire [$clog2(CARRIERS)-1:0]  ch3_tag,
    input  wire                         host_in_valid,
    output wire                         host_in_ready,
    input  wire [31:0]                  host_in_data,
    input  wire                         host_in_last,
    output wire                         host_out_valid,
    input  wire                         host_out_ready,
    output wire [31:0]                  host_out_data,
    output wire                         host_out_last,
    input  wire                         scan_en,
    input  wire [19:0]                  scan_in,
    output wire [19:0]                  scan_out
);

    localparam TAG_W = $clog2(CARRIERS);

    // eight census banks take a lane's carriers by tag bit 2, so 8 is the most
    generate
        if (CARRIERS < 6 || CARRIERS > 8) begin : g_carriers_range
            $fatal(1, "plh_top takes CARRIERS of 6 to 8, not %0d", CARRIERS);
        end
    endgenerate

    wire [3:0]         lane_reset_n;
    wire               census_reset_n;
    wire               host_reset_n;
    wire               census_clear;
    wire               ready_enable;
    wire [31:0]        time_count;

    wire [3:0]         in_valid;
    wire [127:0]       in_sym;
    wire [4*TAG_W-1:0] in_tag;
    wire [127:0]       in_time;
    wire [3:0]         beats_dropped;

    wire [3:0]         cfg_valid;
    wire               cfg_write;
    wire [3:0]         cfg_addr;
    wire [15:0]        cfg_wdata;
    wire [3:0]         cfg_rvalid;
    wire [63:0]        cfg_rdata;

    wire [3:0]         hdr_valid;
    wire [4*TAG_W-1:0] hdr_tag;
    wire [27:0]        hdr_code;
    wire [127:0]       hdr_time;
    wire [3:0]         hdr_offset;
    wire [47:0]        hdr_signal;
    wire [47:0]        hdr_noise;
    wire [7:0]         hdr_state;
    wire [3:0]         hdr_expected;
    wire [3:0]         hdr_counted;

    wire [7:0]         census_update;
    wire [71:0]        census_update_addr;
    wire [7:0]         census_request;
    wire [8:0]         census_addr;
    wire               census_read_clear;
    wire [7:0]         census_result;
    wire [511:0]       census_data;

    wire               second_word;
    wire               config_request;
    wire               config_write;
    wire [15:0]        config_address;
    wire               config_rvalid;
    wire [31:0]        config_rdata;
    wire               event_enable;
    wire               malformed;
    wire [2:0]         events_dropped;
    wire [47:0]        status;
    wire               response_busy;
    wire               response_load;
    wire               response_census;
    wire               response_status;
    wire               status_read;
    wire [23:0]        response_header;
    wire [63:0]        response_data;

    // reset pipeline and time
    plh_reset_ctrl u_reset_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_reset_n   (lane_reset_n),
        .census_reset_n (census_reset_n),
        .host_reset_n   (host_reset_n),
        .census_clear   (census_clear),
        .ready_enable   (ready_enable),
        .time_count     (time_count)
    );

    // input stations
    plh_station #(
        .CARRIERS (CARRIERS)
    ) u_station0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .ready_enable (ready_enable),
        .time_count   (time_count),
        .ch_valid     (ch0_valid),
        .ch_ready     (ch0_ready),
        .ch_sym       (ch0_sym),
        .ch_tag       (ch0_tag),
        .lane_valid   (in_valid[0]),
        .lane_sym     (in_sym[31:0]),
        .lane_tag     (in_tag[0*TAG_W +: TAG_W]),
        .lane_time    (in_time[31:0]),
        .beat_dropped (beats_dropped[0])
    );

    plh_station #(
        .CARRIERS (CARRIERS)
    ) u_station1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .ready_enable (ready_enable),
        .time_count   (time_count),
        .ch_valid     (ch1_valid),
        .ch_ready     (ch1_ready),
        .ch_sym       (ch1_sym),
        .ch_tag       (ch1_tag),
        .lane_valid   (in_valid[1]),
        .lane_sym     (in_sym[63:32]),
        .lane_tag     (in_tag[1*TAG_W +: TAG_W]),
        .lane_time    (in_time[63:32]),
        .beat_dropped (beats_dropped[1])
    );

    plh_station #(
        .CARRIERS (CARRIERS)
    ) u_station2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .ready_enable (ready_enable),
        .time_count   (time_count),
        .ch_valid     (ch2_valid),
        .ch_ready     (ch2_ready),
        .ch_sym       (ch2_sym),
        .ch_tag       (ch2_tag),
        .lane_valid   (in_valid[2]),
        .lane_sym     (in_sym[95:64]),
        .lane_tag     (in_tag[2*TAG_W +: TAG_W]),
        .lane_time    (in_time[95:64]),
        .beat_dropped (beats_dropped[2])
    );

    plh_station #(
        .CARRIERS (CARRIERS)
    ) u_station3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .ready_enable (ready_enable),
        .time_count   (time_count),
        .ch_valid     (ch3_valid),
        .ch_ready     (ch3_ready),
        .ch_sym       (ch3_sym),
        .ch_tag       (ch3_tag),
        .lane_valid   (in_valid[3]),
        .lane_sym     (in_sym[127:96]),
        .lane_tag     (in_tag[3*TAG_W +: TAG_W]),
        .lane_time    (in_time[127:96]),
        .beat_dropped (beats_dropped[3])
    );

    // lanes
    plh_lane #(
        .CARRIERS (CARRIERS)
    ) u_lane0 (
        .clk          (clk),
        .rst_n        (lane_reset_n[0]),
        .in_valid     (in_valid[0]),
        .in_sym       (in_sym[31:0]),
        .in_tag       (in_tag[0*TAG_W +: TAG_W]),
        .in_time      (in_time[31:0]),
        .cfg_valid    (cfg_valid[0]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata[4:0]),
        .cfg_rvalid   (cfg_rvalid[0]),
        .cfg_rdata    (cfg_rdata[15:0]),
        .hdr_valid    (hdr_valid[0]),
        .hdr_tag      (hdr_tag[0*TAG_W +: TAG_W]),
        .hdr_code     (hdr_code[6:0]),
        .hdr_time     (hdr_time[31:0]),
        .hdr_offset   (hdr_offset[0]),
        .hdr_signal   (hdr_signal[11:0]),
        .hdr_noise    (hdr_noise[11:0]),
        .hdr_state    (hdr_state[1:0]),
        .hdr_expected (hdr_expected[0]),
        .hdr_counted  (hdr_counted[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    plh_lane #(
        .CARRIERS (CARRIERS)
    ) u_lane1 (
        .clk          (clk),
        .rst_n        (lane_reset_n[1]),
        .in_valid     (in_valid[1]),
        .in_sym       (in_sym[63:32]),
        .in_tag       (in_tag[1*TAG_W +: TAG_W]),
        .in_time      (in_time[63:32]),
        .cfg_valid    (cfg_valid[1]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata[4:0]),
        .cfg_rvalid   (cfg_rvalid[1]),
        .cfg_rdata    (cfg_rdata[31:16]),
        .hdr_valid    (hdr_valid[1]),
        .hdr_tag      (hdr_tag[1*TAG_W +: TAG_W]),
        .hdr_code     (hdr_code[13:7]),
        .hdr_time     (hdr_time[63:32]),
        .hdr_offset   (hdr_offset[1]),
        .hdr_signal   (hdr_signal[23:12]),
        .hdr_noise    (hdr_noise[23:12]),
        .hdr_state    (hdr_state[3:2]),
        .hdr_expected (hdr_expected[1]),
        .hdr_counted  (hdr_counted[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    plh_lane #(
        .CARRIERS (CARRIERS)
    ) u_lane2 (
        .clk          (clk),
        .rst_n        (lane_reset_n[2]),
        .in_valid     (in_valid[2]),
        .in_sym       (in_sym[95:64]),
        .in_tag       (in_tag[2*TAG_W +: TAG_W]),
        .in_time      (in_time[95:64]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata[4:0]),
        .cfg_rvalid   (cfg_rvalid[2]),
        .cfg_rdata    (cfg_rdata[47:32]),
        .hdr_valid    (hdr_valid[2]),
        .hdr_tag      (hdr_tag[2*TAG_W +: TAG_W]),
        .hdr_code     (hdr_code[20:14]),
        .hdr_time     (hdr_time[95:64]),
        .hdr_offset   (hdr_offset[2]),
        .hdr_signal   (hdr_signal[35:24]),
        .hdr_noise    (hdr_noise[35:24]),
        .hdr_state    (hdr_state[5:4]),
        .hdr_expected (hdr_expected[2]),
        .hdr_counted  (hdr_counted[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    plh_lane #(
        .CARRIERS (CARRIERS)
    ) u_lane3 (
        .clk          (clk),
        .rst_n        (lane_reset_n[3]),
        .in_valid     (in_valid[3]),
        .in_sym       (in_sym[127:96]),
        .in_tag       (in_tag[3*TAG_W +: TAG_W]),
        .in_time      (in_time[127:96]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata[4:0]),
        .cfg_rvalid   (cfg_rvalid[3]),
        .cfg_rdata    (cfg_rdata[63:48]),
        .hdr_valid    (hdr_valid[3]),
        .hdr_tag      (hdr_tag[3*TAG_W +: TAG_W]),
        .hdr_code     (hdr_code[27:21]),
        .hdr_time     (hdr_time[127:96]),
        .hdr_offset   (hdr_offset[3]),
        .hdr_signal   (hdr_signal[47:36]),
        .hdr_noise    (hdr_noise[47:36]),
        .hdr_state    (hdr_state[7:6]),
        .hdr_expected (hdr_expected[3]),
        .hdr_counted  (hdr_counted[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    // the top's own chains are stitched after the floorplan
    assign scan_out[19:16] = 4'd0;

    // census: lane K's tags 0 to 3 go to bank 2K, tags 4 to 7 to bank 2K+1
    assign census_update[0] = hdr_valid[0] & hdr_counted[0] & ~hdr_tag[0*TAG_W + 2];
    assign census_update[1] = hdr_valid[0] & hdr_counted[0] & hdr_tag[0*TAG_W + 2];
    assign census_update[2] = hdr_valid[1] & hdr_counted[1] & ~hdr_tag[1*TAG_W + 2];
    assign census_update[3] = hdr_valid[1] & hdr_counted[1] & hdr_tag[1*TAG_W + 2];
    assign census_update[4] = hdr_valid[2] & hdr_counted[2] & ~hdr_tag[2*TAG_W + 2];
    assign census_update[5] = hdr_valid[2] & hdr_counted[2] & hdr_tag[2*TAG_W + 2];
    assign census_update[6] = hdr_valid[3] & hdr_counted[3] & ~hdr_tag[3*TAG_W + 2];
    assign census_update[7] = hdr_valid[3] & hdr_counted[3] & hdr_tag[3*TAG_W + 2];

    assign census_update_addr[8:0] = {hdr_tag[0*TAG_W +: 2], hdr_code[6:0]};
    assign census_update_addr[17:9] = {hdr_tag[0*TAG_W +: 2], hdr_code[6:0]};
    assign census_update_addr[26:18] = {hdr_tag[1*TAG_W +: 2], hdr_code[13:7]};
    assign census_update_addr[35:27] = {hdr_tag[1*TAG_W +: 2], hdr_code[13:7]};
    assign census_update_addr[44:36] = {hdr_tag[2*TAG_W +: 2], hdr_code[20:14]};
    assign census_update_addr[53:45] = {hdr_tag[2*TAG_W +: 2], hdr_code[20:14]};
    assign census_update_addr[62:54] = {hdr_tag[3*TAG_W +: 2], hdr_code[27:21]};
    assign census_update_addr[71:63] = {hdr_tag[3*TAG_W +: 2], hdr_code[27:21]};

    plh_census_bank u_census0 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[0]),
        .update_addr   (census_update_addr[8:0]),
        .update_signal (hdr_signal[11:0]),
        .update_noise  (hdr_noise[11:0]),
        .host_request  (census_request[0]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[0]),
        .host_data     (census_data[63:0])
    );

    plh_census_bank u_census1 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[1]),
        .update_addr   (census_update_addr[17:9]),
        .update_signal (hdr_signal[11:0]),
        .update_noise  (hdr_noise[11:0]),
        .host_request  (census_request[1]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[1]),
        .host_data     (census_data[127:64])
    );

    plh_census_bank u_census2 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[2]),
        .update_addr   (census_update_addr[26:18]),
        .update_signal (hdr_signal[23:12]),
        .update_noise  (hdr_noise[23:12]),
        .host_request  (census_request[2]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[2]),
        .host_data     (census_data[191:128])
    );

    plh_census_bank u_census3 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[3]),
        .update_addr   (census_update_addr[35:27]),
        .update_signal (hdr_signal[23:12]),
        .update_noise  (hdr_noise[23:12]),
        .host_request  (census_request[3]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[3]),
        .host_data     (census_data[255:192])
    );

    plh_census_bank u_census4 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[4]),
        .update_addr   (census_update_addr[44:36]),
        .update_signal (hdr_signal[35:24]),
        .update_noise  (hdr_noise[35:24]),
        .host_request  (census_request[4]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[4]),
        .host_data     (census_data[319:256])
    );

    plh_census_bank u_census5 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[5]),
        .update_addr   (census_update_addr[53:45]),
        .update_signal (hdr_signal[35:24]),
        .update_noise  (hdr_noise[35:24]),
        .host_request  (census_request[5]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[5]),
        .host_data     (census_data[383:320])
    );

    plh_census_bank u_census6 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[6]),
        .update_addr   (census_update_addr[62:54]),
        .update_signal (hdr_signal[47:36]),
        .update_noise  (hdr_noise[47:36]),
        .host_request  (census_request[6]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[6]),
        .host_data     (census_data[447:384])
    );

    plh_census_bank u_census7 (
        .clk           (clk),
        .reset_n       (census_reset_n),
        .scan_en       (scan_en),
        .clear         (census_clear),
        .update_valid  (census_update[7]),
        .update_addr   (census_update_addr[71:63]),
        .update_signal (hdr_signal[47:36]),
        .update_noise  (hdr_noise[47:36]),
        .host_request  (census_request[7]),
        .host_addr     (census_addr),
        .host_clear    (census_read_clear),
        .host_result   (census_result[7]),
        .host_data     (census_data[511:448])
    );

    // host packets
    plh_host_parser #(
        .CARRIERS (CARRIERS)
    ) u_host_parser (
        .clk             (clk),
        .reset_n         (host_reset_n),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .ready_enable    (ready_enable),
        .host_in_valid   (host_in_valid),
        .host_in_ready   (host_in_ready),
        .host_in_data    (host_in_data),
        .host_in_last    (host_in_last),
        .second_word     (second_word),
        .config_request  (config_request),
        .config_write    (config_write),
        .config_address  (config_address),
        .config_rvalid   (config_rvalid),
        .config_rdata    (config_rdata),
        .census_request  (census_request),
        .census_addr     (census_addr),
        .census_clear    (census_read_clear),
        .census_result   (census_result),
        .census_data     (census_data),
        .status          (status),
        .malformed       (malformed),
        .response_busy   (response_busy),
        .response_load   (response_load),
        .response_census (response_census),
        .response_status (response_status),
        .status_read     (status_read),
        .response_header (response_header),
        .response_data   (response_data)
    );

    plh_config #(
        .CARRIERS (CARRIERS)
    ) u_config (
        .clk            (clk),
        .reset_n        (host_reset_n),
        .scan_en        (scan_en),
        .config_request (config_request),
        .config_write   (config_write),
        .config_address (config_address),
        .wdata_load     (second_word),
        .wdata_in       (host_in_data[15:0]),
        .config_rvalid  (config_rvalid),
        .config_rdata   (config_rdata),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .event_enable   (event_enable),
        .malformed      (malformed),
        .events_dropped (events_dropped),
        .beats_dropped  (beats_dropped),
        .status_read    (status_read),
        .status         (status)
    );

    plh_report #(
        .CARRIERS (CARRIERS)
    ) u_report (
        .clk             (clk),
        .reset_n         (host_reset_n),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .event_enable    (event_enable),
        .event_valid     (hdr_valid),
        .event_tag       (hdr_tag),
        .event_code      (hdr_code),
        .event_time      (hdr_time),
        .event_offset    (hdr_offset),
        .event_signal    (hdr_signal),
        .event_noise     (hdr_noise),
        .event_state     (hdr_state),
        .event_expected  (hdr_expected),
        .event_counted   (hdr_counted),
        .events_dropped  (events_dropped),
        .response_busy   (response_busy),
        .response_load   (response_load),
        .response_census (response_census),
        .response_status (response_status),
        .response_header (response_header),
        .response_data   (response_data),
        .host_out_valid  (host_out_valid),
        .host_out_ready  (host_out_ready),
        .host_out_data   (host_out_data),
        .host_out_last   (host_out_last)
    );

endmodule
