module plh_station #(
    parameter CARRIERS = 6
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         ready_enable,
    input  wire [31:0]                  time_count,
    input  wire                         ch_valid,
    output reg                          ch_ready,
    input  wire [31:0]                  ch_sym,
    input  wire [$clog2(CARRIERS)-1:0]  ch_tag,
    output reg                          lane_valid,
    output reg  [31:0]                  lane_sym,
    output reg  [$clog2(CARRIERS)-1:0]  lane_tag,
    output reg  [31:0]                  lane_time,
    output wire                         beat_dropped
);

    localparam TAG_W = $clog2(CARRIERS);

    reg              pin_valid;
    reg [31:0]       pin_sym;
    reg [TAG_W-1:0]  pin_tag;

    wire tag_ok;

    // ready and the pin valid take the reset pin itself, so that ready is
    // low from the first reset edge and a beat taken at that edge is lost
    always @(posedge clk) begin
        if (!rst_n) begin
            ch_ready <= 1'b0;
            pin_valid <= 1'b0;
        end else begin
            ch_ready <= ready_enable;
            pin_valid <= ch_valid & ch_ready;
        end
    end

    // pin register
    always @(posedge clk) begin
        pin_sym <= ch_sym;
        pin_tag <= ch_tag;
    end

    // station register and timestamp
    assign tag_ok = ({1'b0, pin_tag} < CARRIERS);

    always @(posedge clk) begin
        lane_valid <= pin_valid & tag_ok;
        lane_sym <= pin_sym;
        lane_tag <= pin_tag;
        lane_time <= time_count;
    end

    // a tag can only be out of range when CARRIERS is not a power of two
    generate
        if (CARRIERS < (1 << TAG_W)) begin : g_drop
            reg dropped;

            always @(posedge clk) begin
                dropped <= pin_valid & ~tag_ok;
            end

            assign beat_dropped = dropped;
        end else begin : g_no_drop
            assign beat_dropped = 1'b0;
        end
    endgenerate

endmodule
