module mini_link(clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wd;
  output [127:0] rd;

  fakeram_256x128 \u_retry.u_ram0  (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd), .rd_out(rd));
endmodule
