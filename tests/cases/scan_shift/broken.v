module scan_pair(clk, rst_n, scan_en, test_mode, d, scan_in, scan_out, q);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire a_q;
  wire b_q;
  wire c_q;
  wire e_q;
  wire f_q;
  wire g_q;

  SDFHx1_ASAP7_75t_R a_reg (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));
  SDFHx1_ASAP7_75t_L b_reg (.CLK(clk), .D(a_q), .SE(scan_en), .SI(a_q), .QN(b_q));
  SDFHx2_ASAP7_75t_SL c_reg (.CLK(clk), .D(b_q), .SE(scan_en), .SI(b_q), .QN(c_q));
  BUFx2_ASAP7_75t_R scan_out0_buffer (.A(c_q), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_core.count_q[0]$_DFF_P_  (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(scan_in[1]), .QN(e_q));
  SDFHx1_ASAP7_75t_R f_reg (.CLK(clk), .D(e_q), .SE(scan_en), .SI(1'b0), .QN(f_q));
  SDFHx1_ASAP7_75t_R g_reg (.CLK(clk), .D(f_q), .SE(scan_en), .SI(f_q), .QN(g_q));
  assign scan_out[1] = g_q;
  AND2x2_ASAP7_75t_R q_gate (.A(c_q), .B(g_q), .Y(q));
endmodule
