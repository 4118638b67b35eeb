// Top stand-in in RVT
module lta_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire clk_root;

  BUFx4_ASAP7_75t_R u_root (.A(clk_core), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk_root), .D(d), .QN(q));
  lta_quad u_quad0 (.clk_core(clk_root));
  lta_quad u_quad1 (.clk_core(clk_root));
  lta_quad u_quad2 (.clk_core(clk_root));
  lta_quad u_quad3 (.clk_core(clk_root));
endmodule
