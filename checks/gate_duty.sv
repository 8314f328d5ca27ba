`timescale 1ns/1ps

// Counter of a clock gate's enabled cycles, bound to every clock gate of
// the design. GATE_DUTY_RESET names the testbench's reset, and only edges
// that sample it high count.
module plh_gate_duty (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    longint edges = 0;
    longint enabled = 0;
    longint unknown = 0;

    always @(posedge clk) begin
        if (`GATE_DUTY_RESET === 1'b1) begin
            edges++;
            if (enable === 1'b1 || test_enable === 1'b1)
                enabled++;
            else if (enable !== 1'b0 || test_enable !== 1'b0)
                unknown++;
        end
    end

    final
        $display("gate duty %m: enabled %0d unknown %0d edges %0d", enabled, unknown, edges);

endmodule

// marks each lane, whose gates the specification names below the lane
module plh_gate_duty_block #(
    parameter string LEVEL = ""
);

    final
        $display("gate duty block %s %m", LEVEL);

endmodule

bind plh_clock_gate plh_gate_duty u_duty (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
);

bind plh_lane plh_gate_duty_block #(.LEVEL("lane")) u_duty_block ();
