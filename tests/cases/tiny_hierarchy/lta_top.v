// Top stand-in whose fourth partition is clocked late
module lta_top (clk_core, d, q, top_q);
  input clk_core;
  input d;
  output [3:0] q;
  output top_q;
  wire clk_root;
  wire late0;
  wire late1;
  wire late2;
  wire late3;
  wire late4;
  wire late5;

  BUFx4_ASAP7_75t_R u_root (.A(clk_core), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R u_top_reg (.CLK(clk_root), .D(d), .QN(top_q));
  lta_quad u_quad0 (.clk_core(clk_root), .d(d), .q(q[0]));
  lta_quad u_quad1 (.clk_core(clk_root), .d(d), .q(q[1]));
  lta_quad u_quad2 (.clk_core(clk_root), .d(d), .q(q[2]));
  BUFx2_ASAP7_75t_R u_late0 (.A(clk_root), .Y(late0));
  BUFx2_ASAP7_75t_R u_late1 (.A(late0), .Y(late1));
  BUFx2_ASAP7_75t_R u_late2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R u_late3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R u_late4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R u_late5 (.A(late4), .Y(late5));
  lta_quad u_quad3 (.clk_core(late5), .d(d), .q(q[3]));
endmodule
