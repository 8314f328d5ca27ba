module plh_rm_decoder #(
    parameter CARRIERS = 6
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,

    input  wire                          service_start,
    input  wire [2:0]                    service_slot,
    input  wire [$clog2(CARRIERS)-1:0]   service_tag,
    input  wire [2:0]                    service_seq,
    input  wire [15:0]                   service_x,
    input  wire [5:0]                    service_r_i,
    input  wire [5:0]                    service_r_q,
    input  wire [31:0]                   service_time,
    input  wire                          service_offset,
    input  wire                          service_expected,
    input  wire [1:0]                    service_state,
    input  wire                          service_hit,

    output reg                           read_enable,
    output reg  [7:0]                    read_addr,
    input  wire [31:0]                   read_data,

    output reg                           result_valid,
    output reg  [$clog2(CARRIERS)-1:0]   result_tag,
    output reg  [2:0]                    result_seq,
    output reg  [15:0]                   result_x,
    output reg  [6:0]                    result_code,

    output reg  [31:0]                   slot_word,
    output reg                           estimate_start,
    output reg  [14:0]                   peak_i,
    output reg  [14:0]                   peak_q,
    output reg  [4:0]                    peak_index,
    output reg                           peak_pilots,

    output reg  [31:0]                   event_time,
    output reg                           event_offset,
    output reg                           event_expected,
    output reg  [1:0]                    event_state,
    output reg                           event_hit,
    output reg  [11:0]                   signal_energy
);

    localparam [63:0] SCRAMBLE = 64'h719D83C953422DFA;

    // steps after service_start, as seen by the datapath
    localparam [6:0] PAIR_STEP     = 7'd3;
    localparam [6:0] PEAK_STEP     = 7'd42;
    localparam [6:0] PASS2_STEP    = 7'd72;
    localparam [6:0] DECIDE_STEP   = 7'd74;
    localparam [6:0] ALIGN_STEP    = 7'd75;
    localparam [6:0] CODE_STEP     = 7'd80;
    localparam [6:0] LAST_STEP     = 7'd104;

    reg  [6:0]  step;
    wire        decoder_clk;
    reg  [5:0]  reference_i;
    reg  [5:0]  reference_q;

    // sequencer
    always @(posedge clk) begin
        if (!rst_n)
            step <= 7'd0;
        else if (service_start)
            step <= 7'd1;
        else if (step == LAST_STEP)
            step <= 7'd0;
        else if (step != 7'd0)
            step <= step + 7'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else if (service_start || step == PASS2_STEP)
            read_enable <= 1'b1;
        else if (read_addr[4:0] == 5'd31)
            read_enable <= 1'b0;
    end

    always @(posedge clk) begin
        if (service_start)
            read_addr <= {service_slot, 5'd0};
        else if (read_enable)
            read_addr[4:0] <= read_addr[4:0] + 5'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            estimate_start <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            estimate_start <= step == DECIDE_STEP;
            result_valid <= step == CODE_STEP;
        end
    end

    // sram read data, no logic in front
    always @(posedge clk) begin
        slot_word <= read_data;
    end

    // the datapath clock also runs for the service_start edge
    plh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (service_start || (step != 7'd0 && step <= CODE_STEP)),
        .test_enable (scan_en),
        .gated_clk   (decoder_clk)
    );

    // slot metadata
    always @(posedge decoder_clk) begin
        if (service_start) begin
            result_tag <= service_tag;
            result_seq <= service_seq;
            result_x <= service_x;
            reference_i <= service_r_i;
            reference_q <= service_r_q;
            event_time <= service_time;
            event_offset <= service_offset;
            event_expected <= service_expected;
            event_state <= service_state;
            event_hit <= service_hit;
        end else if (step >= ALIGN_STEP) begin
            reference_i <= reference_i << 1;
            reference_q <= reference_q << 1;
        end
    end

    // descramble, derotate, pair sums and differences
    function [9:0] pair_sum;
        input [7:0] first;
        input       first_negate;
        input [7:0] second;
        input       second_negate;
        reg   [9:0] first_term;
        reg   [9:0] second_term;
        begin
            first_term = {{2{first[7]}}, first} ^ {10{first_negate}};
            second_term = {{2{second[7]}}, second} ^ {10{second_negate}};
            pair_sum = first_term + second_term + first_negate + second_negate;
        end
    endfunction

    // scrambling bits of the word that reaches the pair stage at the next edge
    wire [4:0] next_word = step[4:0] + 5'd1 - PAIR_STEP[4:0];
    reg        odd_negate;
    reg        even_negate;

    always @(posedge decoder_clk) begin
        odd_negate <= SCRAMBLE[63 - 2 * next_word];
        even_negate <= SCRAMBLE[62 - 2 * next_word];
    end

    wire [7:0] odd_i = slot_word[7:0];
    wire [7:0] odd_q = slot_word[15:8];
    wire [7:0] even_i = slot_word[23:16];
    wire [7:0] even_q = slot_word[31:24];

    // order: sum i, sum q, difference i, difference q
    reg  [39:0] pair;

    always @(posedge decoder_clk) begin
        pair[9:0] <= pair_sum(odd_i, odd_negate, even_q, even_negate);
        pair[19:10] <= pair_sum(odd_q, odd_negate, even_i, !even_negate);
        pair[29:20] <= pair_sum(odd_i, odd_negate, even_q, !even_negate);
        pair[39:30] <= pair_sum(odd_q, odd_negate, even_i, even_negate);
    end

    // fast hadamard transforms, single-path delay feedback
    // chain element k is the input of butterfly stage k, element 5 the spectrum in natural order
    reg  [4:0]   butterfly;
    wire [299:0] chain;

    genvar stage;
    genvar channel;

    generate
        for (stage = 0; stage < 5; stage = stage + 1) begin : control
            localparam [31:0] FIRST = 36 - (32 >> stage) + stage;
            localparam [4:0]  HALF = 5'd16 >> stage;
            wire [4:0] next_position = step[4:0] + 5'd1 - FIRST[4:0];

            always @(posedge decoder_clk) begin
                butterfly[stage] <= |(next_position & HALF);
            end
        end

        for (channel = 0; channel < 4; channel = channel + 1) begin : transform
            assign chain[75 * channel +: 10] = pair[10 * channel +: 10];

            for (stage = 0; stage < 5; stage = stage + 1) begin : butterfly_stage
                localparam SPAN = 16 >> stage;
                localparam IN_W = 10 + stage;
                localparam OUT_W = 11 + stage;
                localparam IN_AT = 75 * channel + 10 * stage + stage * (stage - 1) / 2;
                localparam OUT_AT = IN_AT + IN_W;

                wire signed [IN_W-1:0]  sample = chain[IN_AT +: IN_W];
                reg  signed [OUT_W-1:0] line [0:SPAN-1];
                wire signed [OUT_W-1:0] oldest = line[SPAN-1];
                reg  signed [OUT_W-1:0] result;
                integer tap;

                always @(posedge decoder_clk) begin
                    if (butterfly[stage]) begin
                        result <= oldest + sample;
                        line[0] <= oldest - sample;
                    end else begin
                        result <= oldest;
                        line[0] <= {sample[IN_W-1], sample};
                    end
                    for (tap = 1; tap < SPAN; tap = tap + 1)
                        line[tap] <= line[tap - 1];
                end

                assign chain[OUT_AT +: OUT_W] = result;
            end
        end
    endgenerate

    // squared magnitudes, split at bit 7 of each part
    reg  [12:0]        high_square   [0:3];
    reg  signed [13:0] cross_product [0:3];
    reg  [13:0]        low_square    [0:3];
    reg  [59:0]        spectrum_delay;
    reg  [59:0]        spectrum_aligned;

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : square
            wire signed [14:0] value = chain[75 * channel + 60 +: 15];
            wire signed [7:0]  high = value[14:7];
            wire signed [7:0]  low = {1'b0, value[6:0]};

            always @(posedge decoder_clk) begin
                high_square[channel] <= high * high;
                cross_product[channel] <= high * low;
                low_square[channel] <= value[6:0] * value[6:0];
            end
        end
    endgenerate

    // Every energy stays below 2^27. Reaching it needs 128 in every part, which only a slot of
    // all -128 gives, and its peak is far lower. So 27 bits hold it and the signal never saturates.
    function [26:0] magnitude;
        input [12:0] high_i;
        input [13:0] cross_i;
        input [13:0] low_i;
        input [12:0] high_q;
        input [13:0] cross_q;
        input [13:0] low_q;
        begin
            magnitude = {high_i, 14'd0} + {{5{cross_i[13]}}, cross_i, 8'd0} + {13'd0, low_i}
                      + {high_q, 14'd0} + {{5{cross_q[13]}}, cross_q, 8'd0} + {13'd0, low_q};
        end
    endfunction

    reg  [26:0] sum_energy;
    reg  [26:0] difference_energy;

    always @(posedge decoder_clk) begin
        sum_energy <= magnitude(high_square[0], cross_product[0], low_square[0],
                                high_square[1], cross_product[1], low_square[1]);
        difference_energy <= magnitude(high_square[2], cross_product[2], low_square[2],
                                       high_square[3], cross_product[3], low_square[3]);
    end

    // transform values, delayed to meet their energies
    always @(posedge decoder_clk) begin
        spectrum_delay <= {chain[285 +: 15], chain[210 +: 15], chain[135 +: 15], chain[60 +: 15]};
        spectrum_aligned <= spectrum_delay;
    end

    // peak search, the lowest index wins a tie
    reg  [26:0] sum_best;
    reg  [4:0]  sum_best_index;
    reg  [29:0] sum_peak;
    reg  [26:0] difference_best;
    reg  [4:0]  difference_best_index;
    reg  [29:0] difference_peak;
    wire [4:0]  spectrum_index = step[4:0] - PEAK_STEP[4:0];
    wire        first_index = step == PEAK_STEP;

    always @(posedge decoder_clk) begin
        if (first_index || sum_energy > sum_best) begin
            sum_best <= sum_energy;
            sum_best_index <= spectrum_index;
            sum_peak <= spectrum_aligned[29:0];
        end
        if (first_index || difference_energy > difference_best) begin
            difference_best <= difference_energy;
            difference_best_index <= spectrum_index;
            difference_peak <= spectrum_aligned[59:30];
        end
    end

    // b7, peak and signal energy
    wire        pilots = difference_best > sum_best;

    always @(posedge decoder_clk) begin
        if (step == DECIDE_STEP) begin
            peak_pilots <= pilots;
            peak_index <= pilots ? difference_best_index : sum_best_index;
            peak_i <= pilots ? difference_peak[14:0] : sum_peak[14:0];
            peak_q <= pilots ? difference_peak[29:15] : sum_peak[29:15];
            signal_energy <= pilots ? difference_best[26:15] : sum_best[26:15];
        end
    end

    // b6 from the sign of the peak against the phase reference, one reference bit a step,
    // most significant (negative weight) first
    reg         first_bit;
    wire [15:0] partial = (reference_i[5] ? {peak_i[14], peak_i} : 16'd0)
                        + (reference_q[5] ? {peak_q[14], peak_q} : 16'd0);
    wire [20:0] partial_wide = {{5{partial[15]}}, partial};
    reg  [19:0] alignment;
    wire [20:0] alignment_next = first_bit ? 21'd0 - partial_wide : {alignment, 1'b0} + partial_wide;

    always @(posedge decoder_clk) begin
        first_bit <= step == ALIGN_STEP - 7'd1;
        alignment <= alignment_next[19:0];
    end

    always @(posedge decoder_clk) begin
        if (step == CODE_STEP)
            result_code <= {peak_index[0], peak_index[1], peak_index[2], peak_index[3], peak_index[4],
                            alignment_next[20], peak_pilots};
    end

endmodule
