module plh_config #(
    parameter CARRIERS = 6
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         config_request,
    input  wire         config_write,
    input  wire [15:0]  config_address,
    input  wire         wdata_load,
    input  wire [15:0]  wdata_in,
    output wire         config_rvalid,
    output wire [31:0]  config_rdata,
    output reg  [3:0]   cfg_valid,
    output wire         cfg_write,
    output wire [3:0]   cfg_addr,
    output reg  [15:0]  cfg_wdata,
    input  wire [3:0]   cfg_rvalid,
    input  wire [63:0]  cfg_rdata,
    output reg          event_enable,
    input  wire         malformed,
    input  wire [2:0]   events_dropped,
    input  wire [3:0]   beats_dropped,
    input  wire         status_read,
    output wire [47:0]  status
);

    localparam TAG_W = $clog2(CARRIERS);
    localparam [31:0] DESIGN_ID = 32'h504c4802;
    localparam [7:0] CARRIER_COUNT = CARRIERS;

    reg         local_read;
    reg  [15:0] events_dropped_count;
    reg  [15:0] malformed_count;
    wire [15:0] beats_dropped_count;
    reg  [31:0] top_rdata;
    reg  [15:0] lane_rdata;

    wire [3:0]  target;
    wire [1:0]  lane;
    wire        lane_access;
    wire        wdata_clk;
    wire [16:0] events_dropped_next;
    wire [16:0] malformed_next;

    integer k;

    // address decode: target 1 to 4 is a lane, with bits [11:4] zero
    assign target = config_address[15:12];
    assign lane = target[1:0] - 2'd1;
    assign lane_access = (target >= 4'd1) & (target <= 4'd4) & (config_address[11:4] == 8'd0);

    // lane bus; address and direction come straight from the held request
    assign cfg_write = config_write;
    assign cfg_addr = config_address[3:0];

    plh_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (wdata_load),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        cfg_wdata <= wdata_in;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_valid <= 4'd0;
            local_read <= 1'b0;
            event_enable <= 1'b1;
        end else begin
            cfg_valid <= {4{config_request & lane_access}} & (4'd1 << lane);
            local_read <= config_request & ~config_write & ~lane_access;
            if (config_request & config_write & (config_address == 16'h0001)) begin
                event_enable <= cfg_wdata[0];
            end
        end
    end

    // read data: top registers a cycle after the request, lanes on their rvalid
    always @* begin
        case (config_address)
            16'h0000: top_rdata = DESIGN_ID;
            16'h0001: top_rdata = {31'd0, event_enable};
            16'h0002: top_rdata = {24'd0, CARRIER_COUNT};
            default: top_rdata = 32'd0;
        endcase
    end

    always @* begin
        lane_rdata = 16'd0;
        for (k = 0; k < 4; k = k + 1) begin
            lane_rdata = lane_rdata | (cfg_rdata[16*k +: 16] & {16{cfg_rvalid[k]}});
        end
    end

    assign config_rvalid = local_read | (|cfg_rvalid);
    assign config_rdata = local_read ? top_rdata : {16'd0, lane_rdata};

    // status counters, saturating at 0xffff within an interval; a status
    // read takes them into its response and starts them again, and what
    // arrives in the read's capture cycle counts in the next interval
    assign events_dropped_next = {1'b0, events_dropped_count} + {14'd0, events_dropped};
    assign malformed_next = {1'b0, malformed_count} + {16'd0, malformed};

    wire events_dropped_clk;
    wire malformed_clk;

    plh_clock_gate u_events_dropped_gate (
        .clk         (clk),
        .enable      ((events_dropped != 3'd0) | status_read | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (events_dropped_clk)
    );

    plh_clock_gate u_malformed_gate (
        .clk         (clk),
        .enable      (malformed | status_read | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (malformed_clk)
    );

    always @(posedge events_dropped_clk) begin
        if (!reset_n)
            events_dropped_count <= 16'd0;
        else if (status_read)
            events_dropped_count <= {13'd0, events_dropped};
        else
            events_dropped_count <= events_dropped_next[16] ? 16'hffff : events_dropped_next[15:0];
    end

    always @(posedge malformed_clk) begin
        if (!reset_n)
            malformed_count <= 16'd0;
        else if (status_read)
            malformed_count <= {15'd0, malformed};
        else
            malformed_count <= malformed_next[16] ? 16'hffff : malformed_next[15:0];
    end

    // stations drop beats only when CARRIERS is not a power of two
    generate
        if (CARRIERS < (1 << TAG_W)) begin : g_beats
            reg  [15:0] count;
            wire [2:0]  sum;
            wire [16:0] next;
            wire        count_clk;

            assign sum = {2'd0, beats_dropped[0]} + {2'd0, beats_dropped[1]} + {2'd0, beats_dropped[2]} + {2'd0, beats_dropped[3]};
            assign next = {1'b0, count} + {14'd0, sum};

            plh_clock_gate u_gate (
                .clk         (clk),
                .enable      ((beats_dropped != 4'd0) | status_read | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (!reset_n) begin
                    count <= 16'd0;
                end else if (status_read) begin
                    count <= {13'd0, sum};
                end else begin
                    count <= next[16] ? 16'hffff : next[15:0];
                end
            end

            assign beats_dropped_count = count;
        end else begin : g_no_beats
            assign beats_dropped_count = 16'd0;
        end
    endgenerate

    assign status = {events_dropped_count, malformed_count, beats_dropped_count};

endmodule
