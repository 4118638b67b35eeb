// Derivative top stand-in with 12 chains of two scan flops, chain 9 holding a third
module lta_top_kr4 (clk_core, rst_core_n, clk_reg, rst_reg_n, lane_valid, lane_data, evt_valid, evt_data, evt_ready,
                    reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_reg;
  input rst_reg_n;
  input [7:0] lane_valid;
  input [511:0] lane_data;
  output evt_valid;
  output [127:0] evt_data;
  input evt_ready;
  input reg_req;
  input reg_we;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire [11:0] middle;
  wire [11:0] last;
  wire extra;

  genvar chain;
  generate
    for (chain = 0; chain < 12; chain = chain + 1) begin : g_chain
      if (chain == 11) begin : g_reg
        SDFHx1_ASAP7_75t_R u_first (.CLK(clk_reg), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(middle[chain]));
        SDFHx1_ASAP7_75t_R u_second (.CLK(clk_reg), .D(1'b0), .SE(scan_en), .SI(middle[chain]), .QN(last[chain]));
      end else begin : g_core
        SDFHx1_ASAP7_75t_R u_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(middle[chain]));
        SDFHx1_ASAP7_75t_R u_second (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(middle[chain]), .QN(last[chain]));
      end
    end
  endgenerate

  SDFHx1_ASAP7_75t_R u_extra (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(last[9]), .QN(extra));

  assign scan_out = {last[11:10], extra, last[8:0]};
  assign evt_valid = 1'b0;
  assign evt_data = 128'd0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;
endmodule
