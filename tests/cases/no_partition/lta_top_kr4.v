// Derivative top stand-in that places no partition
module lta_top_kr4 (clk_core, d, q, top_q);
  input clk_core;
  input d;
  output [1:0] q;
  output top_q;
  wire clk_root;

  BUFx4_ASAP7_75t_R u_root (.A(clk_core), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R u_top_reg (.CLK(clk_root), .D(d), .QN(top_q));
  DFFHQNx1_ASAP7_75t_R u_quad0 (.CLK(clk_root), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_quad1 (.CLK(clk_root), .D(d), .QN(q[1]));
endmodule
