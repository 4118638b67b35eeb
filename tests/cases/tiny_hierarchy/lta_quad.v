// Partition stand-in with two registers
module lta_quad (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire clk_leaf;
  wire first_q;
  wire second_d;

  BUFx4_ASAP7_75t_R u_clock (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_leaf), .D(d), .QN(first_q));
  INVx1_ASAP7_75t_R u_invert (.A(first_q), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_leaf), .D(second_d), .QN(q));
endmodule
