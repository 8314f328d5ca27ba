module plh_report #(
    parameter CARRIERS = 6
) (
    input  wire                            clk,
    input  wire                            reset_n,
    input  wire                            rst_n,
    input  wire                            scan_en,
    input  wire                            event_enable,
    input  wire [3:0]                      event_valid,
    input  wire [4*$clog2(CARRIERS)-1:0]   event_tag,
    input  wire [27:0]                     event_code,
    input  wire [127:0]                    event_time,
    input  wire [3:0]                      event_offset,
    input  wire [47:0]                     event_signal,
    input  wire [47:0]                     event_noise,
    input  wire [7:0]                      event_state,
    input  wire [3:0]                      event_expected,
    input  wire [3:0]                      event_counted,
    output reg  [2:0]                      events_dropped,
    output wire                            response_busy,
    input  wire                            response_load,
    input  wire                            response_census,
    input  wire                            response_status,
    input  wire [23:0]                     response_header,
    input  wire [63:0]                     response_data,
    output reg                             host_out_valid,
    input  wire                            host_out_ready,
    output reg  [31:0]                     host_out_data,
    output reg                             host_out_last
);

    localparam TAG_W = $clog2(CARRIERS);

    // queue entry: lane, tag, state, counted, expected, offset, code, time, signal, noise
    localparam ENTRY_W = 2 + TAG_W + 2 + 3 + 7 + 32 + 24;
    localparam TIME_LSB = 24;
    localparam CODE_LSB = 56;
    localparam OFFSET_LSB = 63;
    localparam STATE_LSB = 66;
    localparam TAG_LSB = 68;
    localparam LANE_LSB = 68 + TAG_W;

    wire [8*ENTRY_W-1:0] queue;
    reg  [2:0]           read_pointer;
    reg  [2:0]           write_pointer;
    reg  [3:0]           count;
    reg                  response_valid;
    reg                  response_long;
    reg                  response_census_kind;
    reg                  response_status_kind;
    reg  [23:0]          response_header_q;
    reg  [63:0]          response_data_q;
    reg                  source_response;
    reg  [1:0]           word;
    reg  [4*ENTRY_W-1:0] record;
    reg  [11:0]          rank;
    reg  [3:0]           accepted;
    reg  [2:0]           accepted_count;
    reg  [2:0]           arrived_count;
    reg  [7:0]           entry_write;
    reg  [8*ENTRY_W-1:0] entry_data;
    reg  [31:0]          next_data;

    wire [3:0]           arrive;
    wire [3:0]           space;
    wire [ENTRY_W-1:0]   head;
    wire [3:0]           head_tag;
    wire                 advance;
    wire                 boundary;
    wire                 next_valid;
    wire                 next_source_response;
    wire [1:0]           next_word;
    wire                 next_last;
    wire                 pop;
    wire                 response_done;

    integer k;
    integer i;
    integer j;
    genvar  n;

    // arrivals, lower lane first; an event that finds no space is dropped
    assign arrive = event_valid & {4{event_enable}};
    assign space = 4'd8 - count;

    always @* begin
        arrived_count = 3'd0;
        accepted_count = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            record[k*ENTRY_W +: ENTRY_W] = {k[1:0], event_tag[k*TAG_W +: TAG_W], event_state[2*k +: 2], event_counted[k], event_expected[k], event_offset[k], event_code[7*k +: 7], event_time[32*k +: 32], event_signal[12*k +: 12], event_noise[12*k +: 12]};
            rank[3*k +: 3] = arrived_count;
            accepted[k] = arrive[k] & ({1'b0, arrived_count} < space);
            arrived_count = arrived_count + {2'd0, arrive[k]};
            accepted_count = accepted_count + {2'd0, accepted[k]};
        end
    end

    // each entry takes the accepted event whose rank is its distance from the write pointer
    always @* begin
        entry_write = 8'd0;
        entry_data = {8*ENTRY_W{1'b0}};
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                if (accepted[j] & (rank[3*j +: 3] == i[2:0] - write_pointer)) begin
                    entry_write[i] = 1'b1;
                    entry_data[i*ENTRY_W +: ENTRY_W] = entry_data[i*ENTRY_W +: ENTRY_W] | record[j*ENTRY_W +: ENTRY_W];
                end
            end
        end
    end

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire entry_clk;
            reg  [ENTRY_W-1:0] entry;

            plh_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[n]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= entry_data[n*ENTRY_W +: ENTRY_W];

            assign queue[n*ENTRY_W +: ENTRY_W] = entry;
        end
    endgenerate

    assign head = queue[read_pointer*ENTRY_W +: ENTRY_W];
    assign head_tag = {{(4-TAG_W){1'b0}}, head[TAG_LSB +: TAG_W]};

    // packet sequencing; a waiting response goes first at each boundary
    assign advance = ~host_out_valid | host_out_ready;
    assign boundary = ~host_out_valid | host_out_last;
    assign next_source_response = boundary ? response_valid : source_response;
    assign next_valid = ~boundary | response_valid | (count != 4'd0);
    assign next_word = boundary ? 2'd0 : word + 2'd1;
    assign next_last = (next_word == 2'd2) | (next_source_response & ~response_long & (next_word == 2'd1));
    assign pop = advance & next_valid & ~next_source_response & next_last;
    assign response_done = advance & next_valid & next_source_response & next_last;
    assign response_busy = response_valid;

    always @* begin
        case ({next_source_response, next_word})
            3'b000: next_data = {8'h81, head[LANE_LSB +: 2], head_tag, head[STATE_LSB +: 2], head[OFFSET_LSB +: 3], 6'd0, head[CODE_LSB +: 7]};
            3'b001: next_data = head[TIME_LSB +: 32];
            3'b010: next_data = {8'h00, head[23:0]};
            3'b100: next_data = {5'b10000, response_status_kind, ~response_status_kind, response_census_kind, response_header_q};
            3'b101: next_data = response_data_q[63:32];
            default: next_data = response_data_q[31:0];
        endcase
    end

    // the reset pin drops valid at the first reset edge, mid-packet or not
    always @(posedge clk) begin
        if (!rst_n | !reset_n) begin
            host_out_valid <= 1'b0;
        end else if (advance) begin
            host_out_valid <= next_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            host_out_data <= next_data;
            host_out_last <= next_last;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            source_response <= 1'b0;
            word <= 2'd0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            response_valid <= 1'b0;
            events_dropped <= 3'd0;
        end else begin
            if (advance) begin
                source_response <= next_source_response;
                word <= next_word;
            end
            read_pointer <= read_pointer + {2'd0, pop};
            write_pointer <= write_pointer + accepted_count;
            count <= count + {1'b0, accepted_count} - {3'd0, pop};
            response_valid <= response_load | (response_valid & ~response_done);
            events_dropped <= arrived_count - accepted_count;
        end
    end

    // response slot; the header is masked here to the fields its packet carries
    wire response_clk;

    plh_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_long <= response_census | response_status;
        response_census_kind <= response_census;
        response_status_kind <= response_status;
        response_header_q <= {response_header[23:16] & {8{response_census}}, response_header[15:0] & {16{~response_status}}};
        response_data_q <= response_data;
    end

endmodule
