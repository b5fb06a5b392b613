// A three-pin lane netlist, written for the view check's fault case.
module xtc_lane (core_clk,
    bc_valid,
    rt_valid);
 input core_clk;
 input bc_valid;
 output rt_valid;
endmodule
