module xtc_top (core_clk, out_valid);
  input core_clk;
  output out_valid;
  sg13g2_dfrbpq_1 out_valid_reg (.CLK(core_clk), .D(out_valid
