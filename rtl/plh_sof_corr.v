module plh_sof_corr #(
    parameter OFFSET = 0
) (
    input  wire        clk,
    input  wire [25:0] products,
    input  wire [51:0] signs,
    input  wire [4:0]  threshold,
    output reg  [3:0]  score_half,
    output reg         hit,
    output reg  [4:0]  r_i_half,
    output reg  [4:0]  r_q_half
);

    // first transmitted bit is the msb
    localparam [25:0] SOF = 26'h18D2E82;

    integer k;

    function sof_bit;
        input integer symbol;
        begin
            sof_bit = SOF[26-symbol];
        end
    endfunction

    function [4:0] popcount25;
        input [24:0] bits;
        reg   [15:0] pairs;
        reg   [11:0] sixes;
        reg   [7:0]  twelves;
        integer n;
        begin
            for (n = 0; n < 8; n = n + 1)
                pairs[2*n +: 2] = {1'b0, bits[3*n]} + {1'b0, bits[3*n+1]} + {1'b0, bits[3*n+2]};
            for (n = 0; n < 4; n = n + 1)
                sixes[3*n +: 3] = {1'b0, pairs[4*n +: 2]} + {1'b0, pairs[4*n+2 +: 2]};
            for (n = 0; n < 2; n = n + 1)
                twelves[4*n +: 4] = {1'b0, sixes[6*n +: 3]} + {1'b0, sixes[6*n+3 +: 3]};
            popcount25 = {1'b0, twelves[3:0]} + {1'b0, twelves[7:4]} + {4'd0, bits[24]};
        end
    endfunction

    // mismatches against the known SOF, one bit per SOF symbol 2 to 26
    reg [24:0] im_miss;
    reg [24:0] ri_miss;
    reg [24:0] rq_miss;

    always @(*) begin
        for (k = 2; k <= 26; k = k + 1) begin
            im_miss[k-2] = products[26-k+OFFSET] ^ sof_bit(k) ^ sof_bit(k-1) ^ k[0];
            if (k[0]) begin
                ri_miss[k-2] = signs[2*(26-k+OFFSET)+1] ^ sof_bit(k);
                rq_miss[k-2] = signs[2*(26-k+OFFSET)] ^ sof_bit(k);
            end
            else begin
                ri_miss[k-2] = signs[2*(26-k+OFFSET)] ^ sof_bit(k);
                rq_miss[k-2] = ~(signs[2*(26-k+OFFSET)+1] ^ sof_bit(k));
            end
        end
    end

    wire [4:0] im_count = popcount25(im_miss);
    wire [4:0] ri_count = popcount25(ri_miss);
    wire [4:0] rq_count = popcount25(rq_miss);

    // |25 - 2m| = 2v + 1 with v = (m - 13) xor its sign
    // the score and R are odd, so they leave as (score - 1) / 2 and (R - 1) / 2
    wire [4:0] im_shift = im_count - 5'd13;
    wire [3:0] im_half  = im_shift[3:0] ^ {4{im_shift[4]}};

    always @(posedge clk) begin
        score_half <= im_half;
        hit        <= {im_half, 1'b1} >= threshold;
        r_i_half   <= 5'd12 - ri_count;
        r_q_half   <= 5'd12 - rq_count;
    end

endmodule
