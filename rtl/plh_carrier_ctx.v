module plh_carrier_ctx #(
    parameter CARRIERS = 6,
    parameter TAG_W    = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             beat_valid,
    input  wire [TAG_W-1:0] beat_tag,
    input  wire [31:0]      beat_sym,
    input  wire [31:0]      beat_time,
    output reg              ctx_valid,
    output reg  [TAG_W-1:0] ctx_tag,
    output reg  [31:0]      ctx_sym,
    output reg  [15:0]      ctx_prev,
    output reg  [15:1]      ctx_pos,
    output reg  [31:0]      ctx_time,
    output reg  [25:0]      ctx_products,
    output reg  [51:0]      ctx_signs
);

    // window entry {pos[15:1], signs, products}, pos being always even
    localparam ENTRY_W = 15 + 52 + 26;

    integer k;
    genvar t;

    // carrier select
    reg [CARRIERS-1:0] select;

    always @(*) begin
        for (k = 0; k < CARRIERS; k = k + 1)
            select[k] = beat_valid & (beat_tag == k[TAG_W-1:0]);
    end

    // stage a: previous symbol table
    wire [CARRIERS*16-1:0] prev_flat;
    reg  [15:0]            prev_read;

    always @(*) begin
        prev_read = 16'd0;
        for (k = 0; k < CARRIERS; k = k + 1)
            prev_read = prev_read | (prev_flat[16*k +: 16] & {16{select[k]}});
    end

    wire [15:0] next_prev = {16{rst_n}} & beat_sym[31:16];

    generate
        for (t = 0; t < CARRIERS; t = t + 1) begin : g_prev
            wire gated_clk;
            reg  [15:0] prev;

            plh_clock_gate u_gate (
                .clk         (clk),
                .enable      (select[t] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                prev <= next_prev;

            assign prev_flat[16*t +: 16] = prev;
        end
    endgenerate

    reg                stage_valid;
    reg [CARRIERS-1:0] stage_select;
    reg [TAG_W-1:0]    stage_tag;
    reg [31:0]         stage_sym;
    reg [31:0]         stage_time;
    reg [15:0]         stage_prev;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            stage_select <= {CARRIERS{1'b0}};
        end
        else begin
            stage_valid  <= beat_valid;
            stage_select <= select;
        end
    end

    always @(posedge clk) begin
        stage_tag      <= beat_tag;
        stage_sym      <= beat_sym;
        stage_time     <= beat_time;
        stage_prev     <= prev_read;
    end

    // stage b: products and window table
    // the products are formed a cycle after the previous symbol is read, so neither table loop holds a multiplier
    wire signed [7:0] i0     = stage_sym[7:0];
    wire signed [7:0] q0     = stage_sym[15:8];
    wire signed [7:0] i1     = stage_sym[23:16];
    wire signed [7:0] q1     = stage_sym[31:24];
    wire signed [7:0] prev_i = stage_prev[7:0];
    wire signed [7:0] prev_q = stage_prev[15:8];

    // imaginary parts only
    wire signed [15:0] im0_a = q0 * prev_i;
    wire signed [15:0] im0_b = i0 * prev_q;
    wire signed [16:0] im0   = {im0_a[15], im0_a} - {im0_b[15], im0_b};

    wire signed [15:0] im1_a = q1 * i0;
    wire signed [15:0] im1_b = i1 * q0;
    wire signed [16:0] im1   = {im1_a[15], im1_a} - {im1_b[15], im1_b};

    wire [CARRIERS*ENTRY_W-1:0] table_flat;
    reg  [ENTRY_W-1:0]          current;

    always @(*) begin
        current = {ENTRY_W{1'b0}};
        for (k = 0; k < CARRIERS; k = k + 1)
            current = current | (table_flat[k*ENTRY_W +: ENTRY_W] & {ENTRY_W{stage_select[k]}});
    end

    wire [23:0] kept_products = current[23:0];
    wire [47:0] kept_signs    = current[73:26];
    wire [14:0] current_pos   = current[92:78];

    // window shift, symbol 1 newest
    wire [25:0] next_products = {kept_products, im0 < 17'sd0, im1 < 17'sd0};
    wire [51:0] next_signs    = {kept_signs, i0[7], q0[7], i1[7], q1[7]};
    wire [14:0] next_pos      = current_pos + 15'd1;

    wire [ENTRY_W-1:0] next_entry = {ENTRY_W{rst_n}} & {next_pos, next_signs, next_products};

    generate
        for (t = 0; t < CARRIERS; t = t + 1) begin : g_window
            wire gated_clk;
            reg  [ENTRY_W-1:0] entry;

            plh_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_select[t] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                entry <= next_entry;

            assign table_flat[t*ENTRY_W +: ENTRY_W] = entry;
        end
    endgenerate

    // snapshot for the correlators
    always @(posedge clk) begin
        if (!rst_n)
            ctx_valid <= 1'b0;
        else
            ctx_valid <= stage_valid;
    end

    always @(posedge clk) begin
        ctx_tag      <= stage_tag;
        ctx_sym      <= stage_sym;
        ctx_prev     <= stage_prev;
        ctx_pos      <= current_pos;
        ctx_time     <= stage_time;
        ctx_products <= next_products;
        ctx_signs    <= next_signs;
    end

endmodule
