// the top testbench and its design at 8 carriers, for make check-carriers;
// sign-off builds the testbench without this file, at the design's default
module plh_top_tb_at_8;
    defparam plh_top_tb.CARRIERS = 8;
    defparam plh_top_tb.dut.CARRIERS = 8;
endmodule
