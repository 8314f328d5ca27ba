`timescale 1ns/1ps

// Checker of the census memory pin rule, bound to every census macro of the
// top testbench's design. Sign-off's bench may not reach inside the design,
// so this file is compiled with the bench only by the project's own check.
module plh_census_pin_check (
    input wire        clk,
    input wire        men,
    input wire        wen,
    input wire        ren,
    input wire [8:0]  addr,
    input wire [63:0] din
);

    localparam longint CLEAR_FIRST = 8;
    localparam longint CLEAR_LAST = 519;

    string      where;
    bit         armed = 1'b0;
    int         reset_edges = 0;
    longint     edge_index = 0;
    bit         read_before [2] = '{1'b0, 1'b0};
    logic [8:0] read_addr_before [2];

    initial begin
        where = $sformatf("%m");
        $display("census pin check on %s", where);
    end

    function automatic void fault(string rule);
        string at;
        at = reset_edges > 0 ? $sformatf("reset edge %0d", reset_edges) : $sformatf("edge %0d", edge_index);
        $error("census memory %s at %s: %s (men %b wen %b ren %b addr %0d)", where, at, rule, men, wen, ren, addr);
    endfunction

    // edges count from the end of the last reset, as in the bench; the
    // engine is reset at the third reset edge, so the rule holds from the
    // fourth on
    always @(posedge clk) begin
        bit write;
        write = men && wen;
        if (!plh_top_tb.rst_n) begin
            reset_edges++;
            if (reset_edges == 4)
                armed = 1'b1;
        end else begin
            edge_index = reset_edges > 0 ? 0 : edge_index + 1;
            reset_edges = 0;
        end

        if (armed) begin
            if (wen && ren)
                fault("read enable high during a write");
            if (!wen && !ren)
                fault("read enable low outside a write");
            if (wen && !men)
                fault("write enable high without memory enable");
            if (reset_edges > 3 || (reset_edges == 0 && edge_index < CLEAR_FIRST)) begin
                if (men)
                    fault("access during reset or before the clear");
            end else if (reset_edges == 0 && edge_index <= CLEAR_LAST) begin
                if (!write || addr != 9'(edge_index - CLEAR_FIRST) || din != '0)
                    fault($sformatf("clear must write 0 to entry %0d", edge_index - CLEAR_FIRST));
            end else if (edge_index > CLEAR_LAST) begin
                if (read_before[0] && men)
                    fault("access in the read data cycle");
                if (read_before[1] && men && !(write && addr == read_addr_before[1]))
                    fault($sformatf("access two edges after a read of entry %0d other than a write to it",
                                    read_addr_before[1]));
                if (write && !read_before[1])
                    fault("write without a read two edges before");
            end
        end

        read_before[1] = read_before[0];
        read_addr_before[1] = read_addr_before[0];
        read_before[0] = men && ren && !wen;
        read_addr_before[0] = addr;
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist plh_census_pin_check u_pin_check (
    .clk  (A_CLK),
    .men  (A_MEN),
    .wen  (A_WEN),
    .ren  (A_REN),
    .addr (A_ADDR),
    .din  (A_DIN)
);
