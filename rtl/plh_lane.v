module plh_lane #(
    parameter CARRIERS = 6
) (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire                        in_valid,
    input  wire [31:0]                 in_sym,
    input  wire [$clog2(CARRIERS)-1:0] in_tag,
    input  wire [31:0]                 in_time,

    input  wire                        cfg_valid,
    input  wire                        cfg_write,
    input  wire [3:0]                  cfg_addr,
    input  wire [4:0]                  cfg_wdata,
    output wire                        cfg_rvalid,
    output wire [15:0]                 cfg_rdata,

    output wire                        hdr_valid,
    output wire [$clog2(CARRIERS)-1:0] hdr_tag,
    output wire [6:0]                  hdr_code,
    output wire [31:0]                 hdr_time,
    output wire                        hdr_offset,
    output wire [11:0]                 hdr_signal,
    output wire [11:0]                 hdr_noise,
    output wire [1:0]                  hdr_state,
    output wire                        hdr_expected,
    output wire                        hdr_counted,

    input  wire                        scan_en,
    input  wire [3:0]                  scan_in,
    output wire [3:0]                  scan_out
);

    localparam TAG_W = $clog2(CARRIERS);

    // chains are stitched in the layout flow
    assign scan_out = 4'd0;

    // pin registers
    // the beat valid bit is reset by the pin itself, so a beat in the first cycle after reset is taken
    reg              lane_rst_n;
    reg              port_valid;
    reg [31:0]       port_sym;
    reg [TAG_W-1:0]  port_tag;
    reg [31:0]       port_time;

    always @(posedge clk)
        lane_rst_n <= rst_n;

    always @(posedge clk) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= in_valid;
    end

    always @(posedge clk) begin
        port_sym  <= in_sym;
        port_tag  <= in_tag;
        port_time <= in_time;
    end

    // lane registers
    wire [4:0]          threshold;
    wire [2:0]          hit_count;
    wire [2:0]          miss_count;
    wire [1:0]          drop_count_increment;
    wire [CARRIERS-1:0] locked;
    wire                event_pulse;

    plh_lane_config #(
        .CARRIERS (CARRIERS)
    ) u_config (
        .clk                  (clk),
        .rst_n                (lane_rst_n),
        .port_rst_n           (rst_n),
        .scan_en              (scan_en),
        .cfg_valid            (cfg_valid),
        .cfg_write            (cfg_write),
        .cfg_addr             (cfg_addr),
        .cfg_wdata            (cfg_wdata),
        .cfg_rvalid           (cfg_rvalid),
        .cfg_rdata            (cfg_rdata),
        .drop_count_increment (drop_count_increment),
        .locked               (locked),
        .event_pulse          (event_pulse),
        .threshold            (threshold),
        .hit_count            (hit_count),
        .miss_count           (miss_count)
    );

    // carrier context
    wire             ctx_valid;
    wire [TAG_W-1:0] ctx_tag;
    wire [31:0]      ctx_sym;
    wire [15:0]      ctx_prev;
    wire [15:1]      ctx_pos;
    wire [31:0]      ctx_time;
    wire [25:0]      ctx_products;
    wire [51:0]      ctx_signs;

    plh_carrier_ctx #(
        .CARRIERS (CARRIERS),
        .TAG_W    (TAG_W)
    ) u_carrier_ctx (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (port_valid),
        .beat_tag     (port_tag),
        .beat_sym     (port_sym),
        .beat_time    (port_time),
        .ctx_valid    (ctx_valid),
        .ctx_tag      (ctx_tag),
        .ctx_sym      (ctx_sym),
        .ctx_prev     (ctx_prev),
        .ctx_pos      (ctx_pos),
        .ctx_time     (ctx_time),
        .ctx_products (ctx_products),
        .ctx_signs    (ctx_signs)
    );

    // SOF correlators
    wire [3:0] score0_half;
    wire       hit0;
    wire [4:0] r0_i_half;
    wire [4:0] r0_q_half;
    wire [3:0] score1_half;
    wire       hit1;
    wire [4:0] r1_i_half;
    wire [4:0] r1_q_half;

    plh_sof_corr #(
        .OFFSET (0)
    ) u_sof_corr0 (
        .clk       (clk),
        .products   (ctx_products),
        .signs      (ctx_signs),
        .threshold  (threshold),
        .score_half (score0_half),
        .hit        (hit0),
        .r_i_half   (r0_i_half),
        .r_q_half   (r0_q_half)
    );

    plh_sof_corr #(
        .OFFSET (1)
    ) u_sof_corr1 (
        .clk       (clk),
        .products   (ctx_products),
        .signs      (ctx_signs),
        .threshold  (threshold),
        .score_half (score1_half),
        .hit        (hit1),
        .r_i_half   (r1_i_half),
        .r_q_half   (r1_q_half)
    );

    // frame lock
    wire             stage_valid;
    wire [TAG_W-1:0] stage_tag;
    wire [31:0]      stage_sym;
    wire [15:0]      stage_prev;
    wire             candidate_offset;
    wire             search_request;
    wire             expected_request;
    wire             request_offset;
    wire [15:0]      request_x;
    wire [4:0]       request_r_i_half;
    wire [4:0]       request_r_q_half;
    wire [31:0]      request_time;
    wire [1:0]       request_state;
    wire             request_hit;
    wire [2:0]       request_seq;
    wire             capture_taken;

    wire             result_valid;
    wire [TAG_W-1:0] result_tag;
    wire [2:0]       result_seq;
    wire [15:0]      result_x;
    wire [6:0]       result_code;

    plh_frame_lock #(
        .CARRIERS (CARRIERS),
        .TAG_W    (TAG_W)
    ) u_frame_lock (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .scan_en          (scan_en),
        .beat_valid       (ctx_valid),
        .beat_tag         (ctx_tag),
        .beat_sym         (ctx_sym),
        .beat_prev        (ctx_prev),
        .beat_pos         (ctx_pos),
        .beat_time        (ctx_time),
        .score0_half      (score0_half),
        .hit0             (hit0),
        .r0_i_half        (r0_i_half),
        .r0_q_half        (r0_q_half),
        .score1_half      (score1_half),
        .hit1             (hit1),
        .r1_i_half        (r1_i_half),
        .r1_q_half        (r1_q_half),
        .hit_count        (hit_count),
        .miss_count       (miss_count),
        .result_valid     (result_valid),
        .result_seq       (result_seq),
        .result_x         (result_x),
        .event_valid      (hdr_valid),
        .event_tag        (hdr_tag),
        .event_code       (hdr_code),
        .event_signal     (hdr_signal),
        .event_noise      (hdr_noise),
        .stage_valid      (stage_valid),
        .stage_tag        (stage_tag),
        .stage_sym        (stage_sym),
        .stage_prev       (stage_prev),
        .candidate_offset (candidate_offset),
        .search_request   (search_request),
        .expected_request (expected_request),
        .request_offset   (request_offset),
        .request_x        (request_x),
        .request_r_i_half (request_r_i_half),
        .request_r_q_half (request_r_q_half),
        .request_time     (request_time),
        .request_state    (request_state),
        .request_hit      (request_hit),
        .request_seq      (request_seq),
        .capture_taken    (capture_taken),
        .locked           (locked)
    );

    // capture
    wire             write_enable;
    wire [7:0]       write_addr;
    wire [31:0]      write_data;
    wire             read_enable;
    wire [7:0]       read_addr;
    wire [31:0]      read_data;

    wire             service_start;
    wire [2:0]       service_slot;
    wire [TAG_W-1:0] service_tag;
    wire [2:0]       service_seq;
    wire [15:0]      service_x;
    wire [5:0]       service_r_i;
    wire [5:0]       service_r_q;
    wire [31:0]      service_time;
    wire             service_offset;
    wire             service_expected;
    wire [1:0]       service_state;
    wire             service_hit;

    plh_capture #(
        .TAG_W (TAG_W)
    ) u_capture (
        .clk                  (clk),
        .rst_n                (lane_rst_n),
        .scan_en              (scan_en),
        .beat_valid           (stage_valid),
        .beat_tag             (stage_tag),
        .beat_sym             (stage_sym),
        .beat_prev            (stage_prev),
        .candidate_offset     (candidate_offset),
        .score0_half          (score0_half),
        .score1_half          (score1_half),
        .search_request       (search_request),
        .expected_request     (expected_request),
        .request_offset       (request_offset),
        .request_x            (request_x),
        .request_r_i_half     (request_r_i_half),
        .request_r_q_half     (request_r_q_half),
        .request_time         (request_time),
        .request_state        (request_state),
        .request_hit          (request_hit),
        .request_seq          (request_seq),
        .capture_taken        (capture_taken),
        .drop_count_increment (drop_count_increment),
        .write_enable         (write_enable),
        .write_addr           (write_addr),
        .write_data           (write_data),
        .service_start        (service_start),
        .service_slot         (service_slot),
        .service_tag          (service_tag),
        .service_seq          (service_seq),
        .service_x            (service_x),
        .service_r_i          (service_r_i),
        .service_r_q          (service_r_q),
        .service_time         (service_time),
        .service_offset       (service_offset),
        .service_expected     (service_expected),
        .service_state        (service_state),
        .service_hit          (service_hit)
    );

    plh_sram_capture u_capture_buffer (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data)
    );

    // decoder, estimator and event
    wire [31:0]        slot_word;
    wire               estimate_start;
    wire signed [14:0] peak_i;
    wire signed [14:0] peak_q;
    wire [4:0]         peak_index;
    wire               peak_pilots;
    wire [31:0]        event_time;
    wire               event_offset;
    wire               event_expected;
    wire [1:0]         event_state;
    wire               event_hit;
    wire [11:0]        signal_energy;
    wire               noise_valid;
    wire [11:0]        noise_energy;

    plh_rm_decoder #(
        .CARRIERS (CARRIERS)
    ) u_rm_decoder (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .scan_en          (scan_en),
        .service_start    (service_start),
        .service_slot     (service_slot),
        .service_tag      (service_tag),
        .service_seq      (service_seq),
        .service_x        (service_x),
        .service_r_i      (service_r_i),
        .service_r_q      (service_r_q),
        .service_time     (service_time),
        .service_offset   (service_offset),
        .service_expected (service_expected),
        .service_state    (service_state),
        .service_hit      (service_hit),
        .read_enable      (read_enable),
        .read_addr        (read_addr),
        .read_data        (read_data),
        .result_valid     (result_valid),
        .result_tag       (result_tag),
        .result_seq       (result_seq),
        .result_x         (result_x),
        .result_code      (result_code),
        .slot_word        (slot_word),
        .estimate_start   (estimate_start),
        .peak_i           (peak_i),
        .peak_q           (peak_q),
        .peak_index       (peak_index),
        .peak_pilots      (peak_pilots),
        .event_time       (event_time),
        .event_offset     (event_offset),
        .event_expected   (event_expected),
        .event_state      (event_state),
        .event_hit        (event_hit),
        .signal_energy    (signal_energy)
    );

    plh_esn0 u_esn0 (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .scan_en        (scan_en),
        .estimate_start (estimate_start),
        .slot_word      (slot_word),
        .peak_i         (peak_i),
        .peak_q         (peak_q),
        .peak_index     (peak_index),
        .peak_pilots    (peak_pilots),
        .noise_valid    (noise_valid),
        .noise_energy   (noise_energy)
    );

    plh_hdr_out #(
        .CARRIERS (CARRIERS)
    ) u_hdr_out (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .scan_en        (scan_en),
        .result_valid   (result_valid),
        .result_tag     (result_tag),
        .result_code    (result_code),
        .event_time     (event_time),
        .event_offset   (event_offset),
        .event_expected (event_expected),
        .event_state    (event_state),
        .event_hit      (event_hit),
        .signal_energy  (signal_energy),
        .noise_valid    (noise_valid),
        .noise_energy   (noise_energy),
        .hdr_valid      (hdr_valid),
        .hdr_tag        (hdr_tag),
        .hdr_code       (hdr_code),
        .hdr_time       (hdr_time),
        .hdr_offset     (hdr_offset),
        .hdr_signal     (hdr_signal),
        .hdr_noise      (hdr_noise),
        .hdr_state      (hdr_state),
        .hdr_expected   (hdr_expected),
        .hdr_counted    (hdr_counted),
        .event_pulse    (event_pulse)
    );

endmodule
