// Partition stand-in with two of three cells in SLVT
module lta_quad (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire clk_leaf;
  wire inverted;

  BUFx4_ASAP7_75t_SL u_clock (.A(clk_core), .Y(clk_leaf));
  INVx1_ASAP7_75t_SL u_invert (.A(d), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk_leaf), .D(inverted), .QN(q));
endmodule
