module reset_pair(clk, rst_n, d, dlv_data, valid, ready);
  input clk;
  input rst_n;
  input [1:0] d;
  output [1:0] dlv_data;
  output valid;
  output ready;
  wire valid_d;
  wire ready_d;

  NAND2xp5_ASAP7_75t_R valid_gate (.A(rst_n), .B(d[0]), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_d), .QN(valid));
  NAND2xp5_ASAP7_75t_SL ready_gate (.A(rst_n), .B(d[1]), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready_d), .QN(ready));
  DFFHQNx1_ASAP7_75t_R data0_reg (.CLK(clk), .D(d[0]), .QN(dlv_data[0]));
  DFFHQNx1_ASAP7_75t_R data1_reg (.CLK(clk), .D(d[1]), .QN(dlv_data[1]));
endmodule
