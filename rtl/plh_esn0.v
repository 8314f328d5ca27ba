module plh_esn0 (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               estimate_start,
    input  wire [31:0]        slot_word,
    input  wire [14:0]        peak_i,
    input  wire [14:0]        peak_q,
    input  wire [4:0]         peak_index,
    input  wire               peak_pilots,

    output reg                noise_valid,
    output wire [11:0]        noise_energy
);

    localparam [63:0] SCRAMBLE = 64'h719D83C953422DFA;

    // phases after estimate_start
    localparam [5:0] FIRST_WORD_PHASE = 6'd2;
    localparam [5:0] LAST_WORD_PHASE  = 6'd34;
    localparam [5:0] EVENT_PHASE      = 6'd43;

    reg  [5:0] phase;
    wire       estimator_clk;

    // sequencer
    always @(posedge clk) begin
        if (!rst_n)
            phase <= 6'd0;
        else if (estimate_start)
            phase <= 6'd1;
        else if (phase == EVENT_PHASE)
            phase <= 6'd0;
        else if (phase != 6'd0)
            phase <= phase + 6'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            noise_valid <= 1'b0;
        else
            noise_valid <= phase == EVENT_PHASE;
    end

    plh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (estimate_start || (phase != 6'd0 && phase <= LAST_WORD_PHASE)),
        .test_enable (scan_en),
        .gated_clk   (estimator_clk)
    );

    // remodulation error 64 y - G (1 - 2 c)
    // The error is formed on the raw symbol, with the descrambling sign moved onto the
    // remodulated term. b6 enters both G and c and cancels. Neither changes |e|.
    function [15:0] error_part;
        input [7:0]  sample;
        input [14:0] peak;
        input        negate;
        reg   [15:0] scaled;
        reg   [15:0] term;
        begin
            scaled = {{2{sample[7]}}, sample, 6'd0};
            term = {peak[14], peak} ^ {16{negate}};
            error_part = scaled + term + negate;
        end
    endfunction

    wire [4:0] word = phase[4:0];
    wire       basis = ^(peak_index & word);
    wire       odd_sign = SCRAMBLE[63 - 2 * word] ^ basis;
    wire       even_sign = SCRAMBLE[62 - 2 * word] ^ basis ^ peak_pilots;

    // order: odd i, odd q, even q, even i
    reg  [63:0] error;

    always @(posedge estimator_clk) begin
        error[15:0] <= error_part(slot_word[7:0], peak_i, !odd_sign);
        error[31:16] <= error_part(slot_word[15:8], peak_q, !odd_sign);
        error[47:32] <= error_part(slot_word[31:24], peak_i, !even_sign);
        error[63:48] <= error_part(slot_word[23:16], peak_q, even_sign);
    end

    // squares, split at bit 8 of each part
    reg  [12:0]        high_square   [0:3];
    reg  signed [14:0] cross_product [0:3];
    reg  [15:0]        low_square    [0:3];

    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : square
            wire signed [7:0] high = error[16 * part + 8 +: 8];
            wire signed [8:0] low = {1'b0, error[16 * part +: 8]};

            always @(posedge estimator_clk) begin
                high_square[part] <= high * high;
                cross_product[part] <= high * low;
                low_square[part] <= error[16 * part +: 8] * error[16 * part +: 8];
            end
        end
    endgenerate

    function [29:0] symbol_energy;
        input [12:0] high_first;
        input [14:0] cross_first;
        input [15:0] low_first;
        input [12:0] high_second;
        input [14:0] cross_second;
        input [15:0] low_second;
        begin
            symbol_energy = {1'b0, high_first, 16'd0} + {{6{cross_first[14]}}, cross_first, 9'd0} + {14'd0, low_first}
                          + {1'b0, high_second, 16'd0} + {{6{cross_second[14]}}, cross_second, 9'd0} + {14'd0, low_second};
        end
    endfunction

    reg  [29:0] odd_energy;
    reg  [29:0] even_energy;

    always @(posedge estimator_clk) begin
        odd_energy <= symbol_energy(high_square[0], cross_product[0], low_square[0],
                                    high_square[1], cross_product[1], low_square[1]);
        even_energy <= symbol_energy(high_square[2], cross_product[2], low_square[2],
                                     high_square[3], cross_product[3], low_square[3]);
    end

    // The noise sum equals 4096 sum |y|^2 - 64 |G|^2, and |G|^2 is at least the mean of the
    // 64 energies, which is sum |y|^2. So it is at most 4032 x 2^21 and never saturates.
    // After the last word the clock gate holds it.
    reg  [32:0] noise_sum;
    reg         first_word;

    always @(posedge estimator_clk) begin
        first_word <= phase == FIRST_WORD_PHASE;
    end

    always @(posedge estimator_clk) begin
        if (first_word)
            noise_sum <= {3'd0, odd_energy} + {3'd0, even_energy};
        else
            noise_sum <= noise_sum + {3'd0, odd_energy} + {3'd0, even_energy};
    end

    assign noise_energy = noise_sum[32:21];

endmodule
