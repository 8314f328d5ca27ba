module plh_host_parser #(
    parameter CARRIERS = 6
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ready_enable,
    input  wire         host_in_valid,
    output reg          host_in_ready,
    input  wire [31:0]  host_in_data,
    input  wire         host_in_last,
    output wire         second_word,
    output wire         config_request,
    output wire         config_write,
    output wire [15:0]  config_address,
    input  wire         config_rvalid,
    input  wire [31:0]  config_rdata,
    output wire [7:0]   census_request,
    output wire [8:0]   census_addr,
    output wire         census_clear,
    input  wire [7:0]   census_result,
    input  wire [511:0] census_data,
    input  wire [47:0]  status,
    output wire         malformed,
    input  wire         response_busy,
    output wire         response_load,
    output wire         response_census,
    output wire         response_status,
    output wire         status_read,
    output wire [23:0]  response_header,
    output reg  [63:0]  response_data
);

    localparam [3:0] BANKS_PER_LANE = (CARRIERS + 3) / 4;

    localparam IDLE = 2'd0;
    localparam EXECUTE = 2'd1;
    localparam WAIT_CONFIG = 2'd2;
    localparam WAIT_CENSUS = 2'd3;

    reg [1:0]  state;
    reg [1:0]  state_next;
    reg [1:0]  position;
    reg [31:0] request;
    reg        single;
    reg        double;
    reg [63:0] census_selected;

    wire       take;
    wire [7:0] opcode;
    wire [3:0] tag;
    wire [1:0] lane;
    wire [3:0] bank;
    wire       is_write;
    wire       is_read;
    wire       is_census;
    wire       is_status;
    wire       is_valid;
    wire       executing;
    wire       issue_read;

    integer n;

    // word intake; a word at the first reset edge is not taken
    assign take = host_in_valid & host_in_ready & rst_n;
    assign second_word = take & (position == 2'd1);

    always @(posedge clk) begin
        if (!reset_n) begin
            position <= 2'd0;
        end else if (take & host_in_last) begin
            position <= 2'd0;
        end else if (take & (position != 2'd2)) begin
            position <= position + 2'd1;
        end
    end

    wire request_clk;

    plh_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (take & (position == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request <= host_in_data;
    end

    always @(posedge clk) begin
        if (take & host_in_last) begin
            single <= (position == 2'd0);
            double <= (position == 2'd1);
        end
    end

    // request decode
    assign opcode = request[31:24];
    assign lane = request[13:12];
    assign tag = request[11:8];
    assign bank = {2'b00, lane} * BANKS_PER_LANE + {2'b00, tag[3:2]};
    assign is_write = (opcode == 8'h01) & double;
    assign is_read = (opcode == 8'h02) & single;
    assign is_census = (opcode == 8'h03) & single & ({1'b0, tag} < CARRIERS);
    assign is_status = (opcode == 8'h04) & single;
    assign is_valid = is_write | is_read | is_census | is_status;
    assign executing = (state == EXECUTE);
    assign issue_read = executing & ~response_busy;

    // request state
    always @* begin
        state_next = state;
        case (state)
            IDLE: begin
                if (take & host_in_last) begin
                    state_next = EXECUTE;
                end
            end
            EXECUTE: begin
                if (~is_valid | is_write) begin
                    state_next = IDLE;
                end else if (~response_busy) begin
                    if (is_read) begin
                        state_next = WAIT_CONFIG;
                    end else if (is_census) begin
                        state_next = WAIT_CENSUS;
                    end else begin
                        state_next = IDLE;
                    end
                end
            end
            WAIT_CONFIG: begin
                if (config_rvalid) begin
                    state_next = IDLE;
                end
            end
            default: begin
                if (|census_result) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    // ready is low from the first reset edge and while a request is open
    always @(posedge clk) begin
        if (!rst_n) begin
            host_in_ready <= 1'b0;
        end else begin
            host_in_ready <= ready_enable & (state_next == IDLE);
        end
    end

    // configuration access; opcode 01 writes and 02 reads
    assign config_request = executing & (is_write | (is_read & ~response_busy));
    assign config_write = request[24];
    assign config_address = request[15:0];

    // census access
    assign census_addr = {tag[1:0], request[6:0]};
    assign census_clear = request[16];

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            assign census_request[b] = issue_read & is_census & (bank == b);
        end
    endgenerate

    assign malformed = executing & ~is_valid;

    // response
    assign response_load = (issue_read & is_status) | ((state == WAIT_CONFIG) & config_rvalid) | ((state == WAIT_CENSUS) & (|census_result));
    assign response_census = (state == WAIT_CENSUS);
    assign response_status = executing;
    // the cycle in which the status counters are taken into the response
    assign status_read = issue_read & is_status;
    assign response_header = request[23:0];

    always @* begin
        census_selected = 64'd0;
        for (n = 0; n < 8; n = n + 1) begin
            census_selected = census_selected | (census_data[64*n +: 64] & {64{census_result[n]}});
        end
    end

    always @* begin
        case (state)
            WAIT_CENSUS: response_data = census_selected;
            WAIT_CONFIG: response_data = {config_rdata, 32'd0};
            default: response_data = {status, 16'd0};
        endcase
    end

endmodule
