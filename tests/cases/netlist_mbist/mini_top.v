module mini_top(clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wd;
  output [127:0] rd;
  wire gated_clk;
  wire one;

  TIEHIx1_ASAP7_75t_R one_cell (.H(one));
  ICGx2_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(one), .SE(1'b0), .GCLK(gated_clk));
  mini_link u_link1 (.clk(gated_clk), .ce(ce), .we(we), .addr(addr), .wd(wd), .rd(rd));
endmodule
