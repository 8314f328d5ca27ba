module plh_census_bank (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        update_valid,
    input  wire [8:0]  update_addr,
    input  wire [11:0] update_signal,
    input  wire [11:0] update_noise,
    input  wire        host_request,
    input  wire [8:0]  host_addr,
    input  wire        host_clear,
    output reg         host_result,
    output wire [63:0] host_data
);

    reg         update_pending;
    reg         host_pending;
    reg         read_cycle;
    reg         wait_cycle;
    reg         write_cycle;
    reg         serving_host;
    reg  [63:0] entry;
    reg  [8:0]  entry_addr;
    reg  [11:0] signal_add;
    reg  [11:0] noise_add;

    wire        engine_free;
    wire        start_update;
    wire        start_host;
    wire        update_enable;
    wire        capture_clk;
    wire        update_clk;
    wire [19:0] count;
    wire [21:0] signal_sum;
    wire [21:0] noise_sum;
    wire [22:0] signal_next;
    wire [22:0] noise_next;
    wire [19:0] count_next;
    wire        saturate;
    wire [63:0] updated;
    wire        sram_enable;
    wire        sram_write;
    wire [8:0]  sram_addr;
    wire [63:0] sram_wdata;
    wire [63:0] sram_rdata;

    // request scheduling: one access at a time, a waiting update first
    assign engine_free = ~read_cycle & ~wait_cycle;
    assign start_update = update_pending & engine_free;
    assign start_host = host_pending & engine_free & ~update_pending;

    always @(posedge clk) begin
        if (!reset_n) begin
            update_pending <= 1'b0;
            host_pending <= 1'b0;
            read_cycle <= 1'b0;
            wait_cycle <= 1'b0;
            write_cycle <= 1'b0;
            serving_host <= 1'b0;
            host_result <= 1'b0;
        end else begin
            update_pending <= update_valid | (update_pending & ~start_update);
            host_pending <= host_request | (host_pending & ~start_host);
            read_cycle <= start_update | start_host;
            wait_cycle <= read_cycle;
            write_cycle <= wait_cycle & (~serving_host | host_clear);
            host_result <= wait_cycle & serving_host;
            if (start_update | start_host) begin
                serving_host <= start_host;
            end
        end
    end

    // read data register at the macro pins
    plh_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (wait_cycle),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        entry <= sram_rdata;
    end

    assign host_data = entry;

    // update operands; the address doubles as the clear counter
    assign update_enable = ~reset_n | clear | update_valid;

    plh_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_enable),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk) begin
        if (!reset_n) begin
            entry_addr <= 9'd0;
        end else if (clear) begin
            entry_addr <= entry_addr + 9'd1;
        end else begin
            entry_addr <= update_addr;
        end
        signal_add <= update_signal;
        noise_add <= update_noise;
    end

    // read-modify-write, saturating the entry as a whole
    assign count = entry[19:0];
    assign signal_sum = entry[41:20];
    assign noise_sum = entry[63:42];
    assign signal_next = {1'b0, signal_sum} + {11'd0, signal_add};
    assign noise_next = {1'b0, noise_sum} + {11'd0, noise_add};
    assign count_next = count + 20'd1;
    assign saturate = (&count[19:1]) | signal_next[22] | noise_next[22];
    assign updated = saturate ? {noise_sum, signal_sum, 20'hfffff} : {noise_next[21:0], signal_next[21:0], count_next};

    // macro port
    assign sram_enable = read_cycle | write_cycle | clear;
    assign sram_write = write_cycle | clear;
    assign sram_addr = serving_host ? host_addr : entry_addr;
    assign sram_wdata = (serving_host | clear) ? 64'd0 : updated;

    plh_sram_census u_sram (
        .clk   (clk),
        .enable(sram_enable),
        .write (sram_write),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

endmodule
