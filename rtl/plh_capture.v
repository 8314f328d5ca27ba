module plh_capture #(
    parameter TAG_W = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             beat_valid,
    input  wire [TAG_W-1:0] beat_tag,
    input  wire [31:0]      beat_sym,
    input  wire [15:0]      beat_prev,
    input  wire             candidate_offset,
    input  wire [3:0]       score0_half,
    input  wire [3:0]       score1_half,
    input  wire             search_request,
    input  wire             expected_request,
    input  wire             request_offset,
    input  wire [15:0]      request_x,
    input  wire [4:0]       request_r_i_half,
    input  wire [4:0]       request_r_q_half,
    input  wire [31:0]      request_time,
    input  wire [1:0]       request_state,
    input  wire             request_hit,
    input  wire [2:0]       request_seq,
    output wire             capture_taken,
    output wire [1:0]       drop_count_increment,

    output reg              write_enable,
    output reg  [7:0]       write_addr,
    output reg  [31:0]      write_data,

    output reg              service_start,
    output reg  [2:0]       service_slot,
    output reg  [TAG_W-1:0] service_tag,
    output reg  [2:0]       service_seq,
    output reg  [15:0]      service_x,
    output wire [5:0]       service_r_i,
    output wire [5:0]       service_r_q,
    output reg  [31:0]      service_time,
    output reg              service_offset,
    output reg              service_expected,
    output reg  [1:0]       service_state,
    output reg              service_hit
);

    localparam SLOTS = 8;

    localparam [1:0] FREE      = 2'd0;
    localparam [1:0] CAPTURING = 2'd1;
    localparam [1:0] WAITING   = 2'd2;
    localparam [1:0] SERVING   = 2'd3;

    // starts at least 108 cycles apart, the gap counting from 0 at a start
    localparam [6:0] SPACING = 7'd107;

    integer i;
    integer j;
    genvar  t;

    function integer pair;
        input integer first;
        input integer second;
        begin
            pair = first * (SLOTS - 1) + ((second < first) ? second : second - 1);
        end
    endfunction

    wire [2*SLOTS-1:0]     status;
    wire [TAG_W*SLOTS-1:0] owner;
    wire [5*SLOTS-1:0]     words;
    wire [SLOTS-1:0]       expected;
    wire [SLOTS-1:0]       offset;
    wire [4*SLOTS-1:0]     score;

    wire [3*SLOTS-1:0]     meta_seq;
    wire [16*SLOTS-1:0]    meta_x;
    wire [5*SLOTS-1:0]     meta_r_i;
    wire [5*SLOTS-1:0]     meta_r_q;
    wire [32*SLOTS-1:0]    meta_time;
    wire [2*SLOTS-1:0]     meta_state;
    wire [SLOTS-1:0]       meta_hit;

    // older[pair(i, j)]: slot i completed before slot j, for every i != j
    reg [SLOTS*(SLOTS-1)-1:0] older;
    reg [6:0]             gap;
    reg [SLOTS-1:0]       service_select;

    reg [SLOTS-1:0] is_free;
    reg [SLOTS-1:0] is_capturing;
    reg [SLOTS-1:0] is_waiting;
    reg [SLOTS-1:0] is_serving;
    reg [SLOTS-1:0] match;
    reg [SLOTS-1:0] wins_open;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            is_free[i]      = status[2*i +: 2] == FREE;
            is_capturing[i] = status[2*i +: 2] == CAPTURING;
            is_waiting[i]   = status[2*i +: 2] == WAITING;
            is_serving[i]   = status[2*i +: 2] == SERVING;
            match[i]        = is_capturing[i] & (owner[TAG_W*i +: TAG_W] == beat_tag);
            wins_open[i]    = match[i] & (candidate_offset ? (score1_half > score[4*i +: 4]) : (score0_half > score[4*i +: 4]));
        end
    end

    // service order: a capture waits one cycle after completing before it may start, which places a
    // start seven edges after the last beat
    wire spacing_ok = gap == SPACING;

    reg  [SLOTS-1:0] fresh;
    wire [SLOTS-1:0] ready = is_waiting & ~fresh;

    reg [SLOTS-1:0] oldest;
    reg [SLOTS-1:0] second;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            oldest[i] = ready[i];
            for (j = 0; j < SLOTS; j = j + 1)
                if (j != i)
                    oldest[i] = oldest[i] & (~ready[j] | older[pair(i, j)]);
        end
        for (i = 0; i < SLOTS; i = i + 1) begin
            second[i] = ready[i] & ~oldest[i];
            for (j = 0; j < SLOTS; j = j + 1)
                if (j != i)
                    second[i] = second[i] & (~ready[j] | oldest[j] | older[pair(i, j)]);
        end
    end

    // a slot in service is freed on the edge after the next start may be registered, sparing that start
    reg release_due;

    always @(posedge clk) begin
        if (!rst_n)
            release_due <= 1'b0;
        else
            release_due <= spacing_ok;
    end

    // lowest free slot
    reg [SLOTS-1:0] free_lowest;
    reg             free_seen;

    always @(*) begin
        free_seen = 1'b0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            free_lowest[i] = is_free[i] & ~free_seen;
            free_seen      = free_seen | is_free[i];
        end
    end

    // slot an expected header may take: the searching capture with fewest words, lowest slot on a tie,
    // else the searching candidate that completed last
    reg [SLOTS-1:0] capture_eligible;
    reg [SLOTS-1:0] waiting_eligible;
    reg [SLOTS-1:0] capture_victim;
    reg [SLOTS-1:0] waiting_victim;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            capture_eligible[i] = is_capturing[i] & ~expected[i];
            waiting_eligible[i] = is_waiting[i] & ~expected[i];
        end
        for (i = 0; i < SLOTS; i = i + 1) begin
            capture_victim[i] = capture_eligible[i];
            waiting_victim[i] = waiting_eligible[i];
            for (j = 0; j < SLOTS; j = j + 1) begin
                if (j < i)
                    capture_victim[i] = capture_victim[i] & (~capture_eligible[j] | (words[5*i +: 5] < words[5*j +: 5]));
                if (j > i)
                    capture_victim[i] = capture_victim[i] & (~capture_eligible[j] | (words[5*i +: 5] <= words[5*j +: 5]));
                if (j != i)
                    waiting_victim[i] = waiting_victim[i] & (~waiting_eligible[j] | older[pair(j, i)]);
            end
        end
    end

    wire             any_free   = |is_free;
    wire             any_victim = |capture_eligible | (|waiting_eligible);
    wire [SLOTS-1:0] victim     = (|capture_eligible) ? capture_victim : waiting_victim;

    // actions for the beat
    wire request     = search_request | expected_request;
    wire open        = |match;
    wire restart     = open & (expected_request | (search_request & (|wins_open)));
    wire new_search  = search_request & ~open & any_free;
    wire new_expect  = expected_request & ~open & (any_free | any_victim);
    wire write       = beat_valid & open & ~restart;
    wire drop        = request & (open | ~any_free);

    assign capture_taken = restart | new_search | new_expect;

    wire [SLOTS-1:0] take = restart ? match :
                            (new_search | new_expect) ? (any_free ? free_lowest : victim) :
                            {SLOTS{1'b0}};

    // the beat in this cycle may take the capture about to start, so the next one starts in its place
    wire             head_taken = new_expect & ~any_free & ~(|capture_eligible) & (|(waiting_victim & oldest));
    wire [SLOTS-1:0] starting   = {SLOTS{spacing_ok}} & (head_taken ? second : oldest);
    wire             start_next = |starting;

    // word of the open capture
    reg [4:0] match_words;
    reg       match_offset;
    reg [2:0] match_slot;

    always @(*) begin
        match_words  = 5'd0;
        match_offset = 1'b0;
        match_slot   = 3'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            match_words  = match_words | (words[5*i +: 5] & {5{match[i]}});
            match_offset = match_offset | (offset[i] & match[i]);
            match_slot   = match_slot | (i[2:0] & {3{match[i]}});
        end
    end

    wire             complete     = write & (match_words == 5'd31);
    wire [SLOTS-1:0] completing   = match & {SLOTS{complete}};

    // port A
    always @(posedge clk) begin
        if (!rst_n)
            write_enable <= 1'b0;
        else
            write_enable <= write;
    end

    // address and data change only with a write, since port A does nothing else
    wire write_clk;

    plh_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_addr <= {match_slot, match_words};
        write_data <= match_offset ? {beat_sym[15:0], beat_prev} : beat_sym;
    end

    // a beat loses at most one candidate
    reg dropped;

    always @(posedge clk) begin
        if (!rst_n)
            dropped <= 1'b0;
        else
            dropped <= drop;
    end

    assign drop_count_increment = {1'b0, dropped};

    // slot records
    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : g_slot
            wire state_clk;
            wire record_clk;
            wire state_load = take[t] | (match[t] & write) | starting[t] | (release_due & is_serving[t]) | ~rst_n;

            reg [1:0]       slot_status;
            reg [TAG_W-1:0] slot_owner;
            reg [4:0]       slot_words;
            reg             slot_expected;
            reg             slot_offset;

            reg [3:0]       slot_score;
            reg [2:0]       slot_seq;
            reg [15:0]      slot_x;
            reg [4:0]       slot_r_i;
            reg [4:0]       slot_r_q;
            reg [31:0]      slot_time;
            reg [1:0]       slot_state;
            reg             slot_hit;

            plh_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (state_load),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            plh_clock_gate u_record_gate (
                .clk         (clk),
                .enable      (take[t]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge state_clk) begin
                if (!rst_n) begin
                    slot_status   <= FREE;
                    slot_owner    <= {TAG_W{1'b0}};
                    slot_words    <= 5'd0;
                    slot_expected <= 1'b0;
                    slot_offset   <= 1'b0;
                end
                else if (take[t]) begin
                    slot_status   <= CAPTURING;
                    slot_owner    <= beat_tag;
                    slot_words    <= 5'd0;
                    slot_expected <= expected_request;
                    slot_offset   <= request_offset;
                end
                else if (match[t] & write) begin
                    slot_words <= slot_words + 5'd1;
                    if (complete)
                        slot_status <= WAITING;
                end
                else if (starting[t])
                    slot_status <= SERVING;
                else if (release_due & is_serving[t] & ~(service_start & service_select[t]))
                    slot_status <= FREE;
            end

            always @(posedge record_clk) begin
                slot_score <= candidate_offset ? score1_half : score0_half;
                slot_seq   <= request_seq;
                slot_x     <= request_x;
                slot_r_i   <= request_r_i_half;
                slot_r_q   <= request_r_q_half;
                slot_time  <= request_time;
                slot_state <= request_state;
                slot_hit   <= request_hit;
            end

            assign status[2*t +: 2]        = slot_status;
            assign owner[TAG_W*t +: TAG_W] = slot_owner;
            assign words[5*t +: 5]         = slot_words;
            assign expected[t]             = slot_expected;
            assign offset[t]               = slot_offset;
            assign score[4*t +: 4]         = slot_score;
            assign meta_seq[3*t +: 3]      = slot_seq;
            assign meta_x[16*t +: 16]      = slot_x;
            assign meta_r_i[5*t +: 5]      = slot_r_i;
            assign meta_r_q[5*t +: 5]      = slot_r_q;
            assign meta_time[32*t +: 32]   = slot_time;
            assign meta_state[2*t +: 2]    = slot_state;
            assign meta_hit[t]             = slot_hit;
        end
    endgenerate

    // completion order
    wire fresh_clk;
    wire older_clk;

    plh_clock_gate u_fresh_gate (
        .clk         (clk),
        .enable      (complete | (|fresh) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fresh_clk)
    );

    plh_clock_gate u_older_gate (
        .clk         (clk),
        .enable      (complete | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (older_clk)
    );

    always @(posedge fresh_clk) begin
        if (!rst_n)
            fresh <= {SLOTS{1'b0}};
        else
            fresh <= completing;
    end

    always @(posedge older_clk) begin
        if (!rst_n)
            older <= {SLOTS*(SLOTS-1){1'b0}};
        else begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                for (j = 0; j < SLOTS; j = j + 1) begin
                    if (j != i) begin
                        if (completing[j])
                            older[pair(i, j)] <= 1'b1;
                        else if (completing[i])
                            older[pair(i, j)] <= 1'b0;
                    end
                end
            end
        end
    end

    // service start, with the record read from the slot, which cannot change while in service
    wire service_clk;

    plh_clock_gate u_service_gate (
        .clk         (clk),
        .enable      (start_next | service_start | ~spacing_ok | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (service_clk)
    );

    always @(posedge service_clk) begin
        if (!rst_n) begin
            gap            <= SPACING;
            service_start  <= 1'b0;
            service_select <= {SLOTS{1'b0}};
        end
        else begin
            service_start <= start_next;
            if (start_next) begin
                gap            <= 7'd0;
                service_select <= starting;
            end
            else if (!spacing_ok)
                gap <= gap + 7'd1;
        end
    end

    reg [4:0] service_r_half_i;
    reg [4:0] service_r_half_q;

    assign service_r_i = {service_r_half_i, 1'b1};
    assign service_r_q = {service_r_half_q, 1'b1};

    always @(*) begin
        service_slot     = 3'd0;
        service_tag      = {TAG_W{1'b0}};
        service_seq      = 3'd0;
        service_x        = 16'd0;
        service_r_half_i = 5'd0;
        service_r_half_q = 5'd0;
        service_time     = 32'd0;
        service_offset   = 1'b0;
        service_expected = 1'b0;
        service_state    = 2'd0;
        service_hit      = 1'b0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            service_slot     = service_slot | (i[2:0] & {3{service_select[i]}});
            service_tag      = service_tag | (owner[TAG_W*i +: TAG_W] & {TAG_W{service_select[i]}});
            service_seq      = service_seq | (meta_seq[3*i +: 3] & {3{service_select[i]}});
            service_x        = service_x | (meta_x[16*i +: 16] & {16{service_select[i]}});
            service_r_half_i = service_r_half_i | (meta_r_i[5*i +: 5] & {5{service_select[i]}});
            service_r_half_q = service_r_half_q | (meta_r_q[5*i +: 5] & {5{service_select[i]}});
            service_time     = service_time | (meta_time[32*i +: 32] & {32{service_select[i]}});
            service_offset   = service_offset | (offset[i] & service_select[i]);
            service_expected = service_expected | (expected[i] & service_select[i]);
            service_state    = service_state | (meta_state[2*i +: 2] & {2{service_select[i]}});
            service_hit      = service_hit | (meta_hit[i] & service_select[i]);
        end
    end

endmodule
