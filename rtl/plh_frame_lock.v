module plh_frame_lock #(
    parameter CARRIERS = 6,
    parameter TAG_W    = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                beat_valid,
    input  wire [TAG_W-1:0]    beat_tag,
    input  wire [31:0]         beat_sym,
    input  wire [15:0]         beat_prev,
    input  wire [15:1]         beat_pos,
    input  wire [31:0]         beat_time,

    input  wire [3:0]          score0_half,
    input  wire                hit0,
    input  wire [4:0]          r0_i_half,
    input  wire [4:0]          r0_q_half,
    input  wire [3:0]          score1_half,
    input  wire                hit1,
    input  wire [4:0]          r1_i_half,
    input  wire [4:0]          r1_q_half,

    input  wire [2:0]          hit_count,
    input  wire [2:0]          miss_count,

    input  wire                result_valid,
    input  wire [2:0]          result_seq,
    input  wire [15:0]         result_x,
    input  wire                event_valid,
    input  wire [TAG_W-1:0]    event_tag,
    input  wire [6:0]          event_code,
    input  wire [11:0]         event_signal,
    input  wire [11:0]         event_noise,

    output reg                 stage_valid,
    output reg  [TAG_W-1:0]    stage_tag,
    output reg  [31:0]         stage_sym,
    output reg  [15:0]         stage_prev,
    output wire                candidate_offset,
    output wire                search_request,
    output wire                expected_request,
    output wire                request_offset,
    output wire [15:0]         request_x,
    output wire [4:0]          request_r_i_half,
    output wire [4:0]          request_r_q_half,
    output reg  [31:0]         request_time,
    output wire [1:0]          request_state,
    output wire                request_hit,
    output wire [2:0]          request_seq,
    input  wire                capture_taken,

    output wire [CARRIERS-1:0] locked
);

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] VERIFY = 2'd1;
    localparam [1:0] LOCK   = 2'd2;

    // entry {seq, len[15:1], exp_pos, exp_valid, misses, hits, state}, lengths being even
    localparam ENTRY_W = 3 + 15 + 16 + 1 + 3 + 3 + 2;

    integer k;
    genvar t;

    // half the frame length of a PLS code
    function [14:0] half_length;
        input [6:0] code;
        reg   [4:0]  modcod;
        reg   [14:0] bits;
        reg   [14:0] slots;
        begin
            modcod = code[6:2];
            if (modcod <= 5'd11)
                bits = 15'd2;
            else if (modcod <= 5'd17)
                bits = 15'd3;
            else if (modcod <= 5'd23)
                bits = 15'd4;
            else
                bits = 15'd5;
            if (code[1])
                slots = 15'd16200 / (15'd90 * bits);
            else
                slots = 15'd32400 / (15'd45 * bits);   // 64,800 / (90 bits) in 15 bits
            if (modcod == 5'd0)
                half_length = 15'd1665;
            else if (modcod >= 5'd29)
                half_length = 15'd0;
            else
                half_length = 15'd45 * slots + 15'd45 + (code[0] ? 15'd18 * ((slots - 15'd1) / 15'd16) : 15'd0);
        end
    endfunction

    wire [128*15-1:0] length_rom;

    generate
        for (t = 0; t < 128; t = t + 1) begin : g_length
            assign length_rom[t*15 +: 15] = half_length(t[6:0]);
        end
    endgenerate

    // table outputs
    wire [CARRIERS*ENTRY_W-1:0] table_flat;
    wire [CARRIERS*3-1:0]       seq_flat;
    wire [CARRIERS*15-1:0]      len_flat;
    reg  [CARRIERS-1:0]         bumped;

    // beat delay, matched to the correlator depth, with the positions worked out on the way
    // the advanced position takes the length two cycles before the table write, which is safe because
    // a result lands hundreds of cycles before the next header of its carrier
    reg [14:0] len_half;

    always @(*) begin
        len_half = 15'd0;
        for (k = 0; k < CARRIERS; k = k + 1)
            len_half = len_half | (len_flat[k*15 +: 15] & {15{beat_tag == k[TAG_W-1:0]}});
    end

    reg [CARRIERS-1:0] stage_select;
    reg [15:0]         stage_x0;
    reg [15:0]         stage_x1;
    reg [15:0]         stage_advance0;
    reg [15:0]         stage_advance1;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= beat_valid;
    end

    always @(posedge clk) begin
        for (k = 0; k < CARRIERS; k = k + 1)
            stage_select[k] <= beat_tag == k[TAG_W-1:0];
        stage_tag      <= beat_tag;
        stage_sym      <= beat_sym;
        stage_prev     <= beat_prev;
        request_time   <= beat_time;
        stage_x0       <= {beat_pos + 15'd1, 1'b0};
        stage_x1       <= {beat_pos, 1'b1};
        stage_advance0 <= {beat_pos + len_half + 15'd1, 1'b0};
        stage_advance1 <= {beat_pos + len_half, 1'b1};
    end

    // decode results, taken with the header event: length lookup and energy test, then the new
    // expected position and the sequence check, so a result meets the beat sampled two edges before the event
    reg [2:0]  held_seq;
    reg [15:0] held_x;

    wire held_clk;

    plh_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_seq <= result_seq;
        held_x   <= result_x;
    end

    reg                result1_valid;
    reg [TAG_W-1:0]    result1_tag;
    reg [2:0]          result1_seq;
    reg [15:0]         result1_x;
    reg [14:0]         result1_len;
    reg                result1_strong;
    reg                result2_valid;
    reg [CARRIERS-1:0] result2_select;
    reg [15:0]         result2_exp;
    reg [14:0]         result2_len;
    reg                result2_match;
    reg                result2_match_next;

    reg [2:0] result1_table_seq;

    always @(*) begin
        result1_table_seq = 3'd0;
        for (k = 0; k < CARRIERS; k = k + 1)
            result1_table_seq = result1_table_seq | (seq_flat[k*3 +: 3] & {3{result1_tag == k[TAG_W-1:0]}});
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            result1_valid <= 1'b0;
            result2_valid <= 1'b0;
        end
        else begin
            result1_valid <= event_valid;
            result2_valid <= result1_valid & result1_strong & (result1_len != 15'd0);
        end
    end

    // each stage loads only with its valid, since every use of its fields is qualified by that valid
    wire result1_clk;
    wire result2_clk;

    plh_clock_gate u_result1_gate (
        .clk         (clk),
        .enable      (event_valid),
        .test_enable (scan_en),
        .gated_clk   (result1_clk)
    );

    plh_clock_gate u_result2_gate (
        .clk         (clk),
        .enable      (result1_valid),
        .test_enable (scan_en),
        .gated_clk   (result2_clk)
    );

    always @(posedge result1_clk) begin
        result1_tag        <= event_tag;
        result1_seq        <= result_valid ? result_seq : held_seq;
        result1_x          <= result_valid ? result_x : held_x;
        result1_len        <= length_rom[event_code*15 +: 15];
        result1_strong     <= event_signal > event_noise;
    end

    always @(posedge result2_clk) begin
        for (k = 0; k < CARRIERS; k = k + 1)
            result2_select[k] <= result1_tag == k[TAG_W-1:0];
        result2_exp        <= result1_x + {result1_len, 1'b0};
        result2_len        <= result1_len;
        result2_match      <= result1_table_seq == result1_seq;
        result2_match_next <= result1_table_seq + 3'd1 == result1_seq;
    end

    // a take in the cycle before moved the sequence number on after the check
    wire result_bumped = |(bumped & result2_select);
    wire result_apply  = result2_valid & (result_bumped ? result2_match_next : result2_match);
    wire result_merge  = result_apply & (|(result2_select & stage_select));

    // table read for the beat
    reg [ENTRY_W-1:0] current;

    always @(*) begin
        current = {ENTRY_W{1'b0}};
        for (k = 0; k < CARRIERS; k = k + 1)
            current = current | (table_flat[k*ENTRY_W +: ENTRY_W] & {ENTRY_W{stage_select[k]}});
    end

    wire [1:0]  table_state  = current[1:0];
    wire [2:0]  table_hits   = current[4:2];
    wire [2:0]  table_misses = current[7:5];

    // result first when both meet on one carrier
    wire [1:0]  state     = result_merge & (table_state == SEARCH) ? VERIFY : table_state;
    wire [2:0]  hits      = result_merge & (table_state == SEARCH) ? 3'd0 : table_hits;
    wire [2:0]  misses    = result_merge & (table_state == SEARCH) ? 3'd0 : table_misses;
    wire        exp_valid = result_merge | current[8];
    wire [15:0] exp_pos   = result_merge ? result2_exp : current[24:9];
    wire [14:0] len_kept  = result_merge ? result2_len : current[39:25];
    wire [2:0]  seq       = current[42:40];

    // decision
    wire [2:0] hit_limit  = (hit_count == 3'd0) ? 3'd0 : hit_count - 3'd1;
    wire [2:0] miss_limit = (miss_count == 3'd0) ? 3'd0 : miss_count - 3'd1;

    wire at0       = exp_valid & (exp_pos == stage_x0);
    wire at1       = exp_valid & (exp_pos == stage_x1);
    wire at_exp    = stage_valid & (at0 | at1);
    wire hit_exp   = at1 ? hit1 : hit0;
    wire hits_done = hits >= hit_limit;
    wire miss_done = misses >= miss_limit;

    wire verify_hit  = at_exp & (state == VERIFY) & hit_exp;
    wire verify_miss = at_exp & (state == VERIFY) & ~hit_exp;
    wire lock_hit    = at_exp & (state == LOCK) & hit_exp;
    wire lock_miss   = at_exp & (state == LOCK) & ~hit_exp;
    wire lock_lost   = lock_miss & miss_done;
    wire to_search   = verify_miss | lock_lost;

    // the higher score of the two offsets, offset 1 on a tie
    assign candidate_offset = hit1 & (~hit0 | (score1_half >= score0_half));

    assign search_request   = stage_valid & (state == SEARCH) & (hit0 | hit1);
    assign expected_request = verify_hit | lock_hit | (lock_miss & ~miss_done);

    reg [1:0] next_state;
    reg [2:0] next_hits;
    reg [2:0] next_misses;

    always @(*) begin
        next_state  = state;
        next_hits   = hits;
        next_misses = misses;
        if (to_search) begin
            next_state  = SEARCH;
            next_hits   = 3'd0;
            next_misses = 3'd0;
        end
        else if (verify_hit) begin
            next_hits = hits + 3'd1;
            if (hits_done) begin
                next_state  = LOCK;
                next_misses = 3'd0;
            end
        end
        else if (lock_hit)
            next_misses = 3'd0;
        else if (lock_miss)
            next_misses = misses + 3'd1;
    end

    wire        next_exp_valid = exp_valid & ~to_search;
    wire [15:0] next_exp_pos   = expected_request ? (at1 ? stage_advance1 : stage_advance0) : exp_pos;
    wire [2:0]  next_seq       = capture_taken ? seq + 3'd1 : seq;

    wire [ENTRY_W-1:0] beat_entry = {next_seq, len_kept, next_exp_pos, next_exp_valid, next_misses, next_hits, next_state};

    // request fields for the capture
    assign request_offset   = expected_request ? at1 : candidate_offset;
    assign request_x        = expected_request ? exp_pos : (candidate_offset ? stage_x1 : stage_x0);
    assign request_r_i_half = request_offset ? r1_i_half : r0_i_half;
    assign request_r_q_half = request_offset ? r1_q_half : r0_q_half;
    assign request_state    = next_state;
    assign request_hit      = expected_request ? hit_exp : 1'b1;
    assign request_seq      = seq + 3'd1;

    // table write: the beat's carrier takes the merged entry, another carrier the result alone
    wire bumped_clk;

    plh_clock_gate u_bumped_gate (
        .clk         (clk),
        .enable      ((stage_valid & capture_taken) | (|bumped) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bumped_clk)
    );

    always @(posedge bumped_clk) begin
        if (!rst_n)
            bumped <= {CARRIERS{1'b0}};
        else
            bumped <= stage_select & {CARRIERS{stage_valid & capture_taken}};
    end

    generate
        for (t = 0; t < CARRIERS; t = t + 1) begin : g_carrier
            wire gated_clk;
            wire beat_here   = stage_valid & stage_select[t];
            wire result_here = result_apply & result2_select[t];
            reg  [ENTRY_W-1:0] entry;

            wire own_search = entry[1:0] == SEARCH;
            wire [ENTRY_W-1:0] result_entry = {entry[42:40], result2_len, result2_exp, 1'b1,
                                               own_search ? 3'd0 : entry[7:5],
                                               own_search ? 3'd0 : entry[4:2],
                                               own_search ? VERIFY : entry[1:0]};

            plh_clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_here | result_here | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!rst_n)
                    entry <= {ENTRY_W{1'b0}};
                else if (beat_here)
                    entry <= beat_entry;
                else
                    entry <= result_entry;
            end

            assign table_flat[t*ENTRY_W +: ENTRY_W] = entry;
            assign seq_flat[t*3 +: 3]               = entry[42:40];
            assign len_flat[t*15 +: 15]             = entry[39:25];
            assign locked[t]                        = entry[1:0] == LOCK;
        end
    endgenerate

endmodule
