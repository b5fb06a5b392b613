module xtc_lane (core_clk);
  input core_clk;
  sg13g2_buf_4 u_buf (.A(core_clk)
