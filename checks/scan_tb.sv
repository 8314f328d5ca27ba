`timescale 1ns/1ps

module scan_tb;

    `include "chains.svh"

    localparam int LONGEST = max_length();
    localparam int FLUSH = LONGEST + 8;
    localparam int WALK = LONGEST + 8 + 3 * CHAINS;
    localparam int CYCLES = FLUSH + WALK + LONGEST;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    int errors [CHAINS];
    int first_error [CHAINS];

    // shift clock of 25 MHz
    always #20 clk = ~clk;

`ifdef LEVEL_TOP
    plh_top dut (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .ch0_valid(1'b0), .ch0_sym(32'd0), .ch0_tag(3'd0), .ch0_ready(),
        .ch1_valid(1'b0), .ch1_sym(32'd0), .ch1_tag(3'd0), .ch1_ready(),
        .ch2_valid(1'b0), .ch2_sym(32'd0), .ch2_tag(3'd0), .ch2_ready(),
        .ch3_valid(1'b0), .ch3_sym(32'd0), .ch3_tag(3'd0), .ch3_ready(),
        .host_in_valid(1'b0), .host_in_data(32'd0), .host_in_last(1'b0), .host_in_ready(),
        .host_out_ready(1'b1), .host_out_valid(), .host_out_data(), .host_out_last()
    );
`else
    plh_lane dut (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .in_valid(1'b0), .in_sym(32'd0), .in_tag(3'd0), .in_time(32'd0),
        .cfg_valid(1'b0), .cfg_write(1'b0), .cfg_addr(4'd0), .cfg_wdata(5'd0), .cfg_rvalid(), .cfg_rdata(),
        .hdr_valid(), .hdr_tag(), .hdr_code(), .hdr_time(), .hdr_offset(), .hdr_signal(), .hdr_noise(),
        .hdr_state(), .hdr_expected(), .hdr_counted()
    );
`endif

    function automatic int max_length();
        int longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (LENGTH[i] > longest) longest = LENGTH[i];
        end
        return longest;
    endfunction

    // 0011 repeated, then a single one among zeros; the pattern of each
    // chain is offset by its index, so that swapped or joined chains show
    function automatic logic pattern(int chain, int n);
        if (n < FLUSH) return ((n + chain) >> 1) & 1;
        return n == FLUSH + 4 + 3 * chain;
    endfunction

    initial begin
        logic expected;
        int failed;

        failed = 0;
        for (int i = 0; i < CHAINS; i++) begin
            errors[i] = 0;
            first_error[i] = -1;
        end

        // sample each scan_out and drive each scan_in at the falling edge
        for (int n = 0; n < CYCLES; n++) begin
            @(negedge clk);
            for (int i = 0; i < CHAINS; i++) begin
                if (n >= LENGTH[i]) begin
                    expected = pattern(i, n - LENGTH[i]) ^ INVERTED[i];
                    if (scan_out[i] !== expected) begin
                        if (errors[i] == 0) begin
                            first_error[i] = n;
                            $display("chain %0d: cycle %0d gave %b, expected %b", i, n, scan_out[i], expected);
                        end
                        errors[i]++;
                    end
                end
                scan_in[i] = pattern(i, n);
            end
        end

        for (int i = 0; i < CHAINS; i++) begin
            if (errors[i] == 0) begin
                $display("scan_in[%0d] to scan_out[%0d]: %0d flops, pass", i, i, LENGTH[i]);
            end else begin
                $display("scan_in[%0d] to scan_out[%0d]: %0d flops, FAIL (%0d bad cycles from cycle %0d)",
                         i, i, LENGTH[i], errors[i], first_error[i]);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d of %0d chains failed after %0d shift cycles", failed, CHAINS, CYCLES);
        end else begin
            $display("all %0d chains pass after %0d shift cycles", CHAINS, CYCLES);
        end
        $finish;
    end

endmodule
