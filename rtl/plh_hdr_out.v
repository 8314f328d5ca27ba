module plh_hdr_out #(
    parameter CARRIERS = 6
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,

    input  wire                          result_valid,
    input  wire [$clog2(CARRIERS)-1:0]   result_tag,
    input  wire [6:0]                    result_code,
    input  wire [31:0]                   event_time,
    input  wire                          event_offset,
    input  wire                          event_expected,
    input  wire [1:0]                    event_state,
    input  wire                          event_hit,
    input  wire [11:0]                   signal_energy,

    input  wire                          noise_valid,
    input  wire [11:0]                   noise_energy,

    output reg                           hdr_valid,
    output reg  [$clog2(CARRIERS)-1:0]   hdr_tag,
    output reg  [6:0]                    hdr_code,
    output reg  [31:0]                   hdr_time,
    output reg                           hdr_offset,
    output reg  [11:0]                   hdr_signal,
    output reg  [11:0]                   hdr_noise,
    output reg  [1:0]                    hdr_state,
    output reg                           hdr_expected,
    output reg                           hdr_counted,
    output wire                          event_pulse
);

    localparam [1:0] LOCK = 2'd2;

    // fields are loaded with the decode result and stay until the next one
    wire result_clk;
    wire noise_clk;

    plh_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    plh_clock_gate u_noise_gate (
        .clk         (clk),
        .enable      (noise_valid),
        .test_enable (scan_en),
        .gated_clk   (noise_clk)
    );

    always @(posedge result_clk) begin
        hdr_tag <= result_tag;
        hdr_code <= result_code;
        hdr_time <= event_time;
        hdr_offset <= event_offset;
        hdr_signal <= signal_energy;
        hdr_state <= event_state;
        hdr_expected <= event_expected;
        hdr_counted <= event_expected && event_hit && event_state == LOCK;
    end

    always @(posedge noise_clk)
        hdr_noise <= noise_energy;

    always @(posedge clk) begin
        if (!rst_n)
            hdr_valid <= 1'b0;
        else
            hdr_valid <= noise_valid;
    end

    assign event_pulse = hdr_valid;

endmodule
