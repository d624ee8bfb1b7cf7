module part(clk, d, q);
  input clk;
  input d;
  output q;
  wire c1;
  wire c2;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R cb1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R cb2 (.A(c1), .Y(c2));
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(c2), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(c2), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R i1 (.A(n2), .Y(q));
endmodule
