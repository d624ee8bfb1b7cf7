module top(clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  part u_link0 (.clk(clk), .d(d), .q(a));
  part u_link1 (.clk(clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(b), .QN(q));
endmodule
