module fanout_tree (
  input in,
  output [15:0] out
);

  wire shared;

  INVx1_ASAP7_75t_R u_driver (.A(in), .Y(shared));

  INVx1_ASAP7_75t_R u_load0 (.A(shared), .Y(out[0]));
  INVx1_ASAP7_75t_R u_load1 (.A(shared), .Y(out[1]));
  INVx1_ASAP7_75t_R u_load2 (.A(shared), .Y(out[2]));
  INVx1_ASAP7_75t_R u_load3 (.A(shared), .Y(out[3]));
  INVx1_ASAP7_75t_R u_load4 (.A(shared), .Y(out[4]));
  INVx1_ASAP7_75t_R u_load5 (.A(shared), .Y(out[5]));
  INVx1_ASAP7_75t_R u_load6 (.A(shared), .Y(out[6]));
  INVx1_ASAP7_75t_R u_load7 (.A(shared), .Y(out[7]));
  INVx1_ASAP7_75t_R u_load8 (.A(shared), .Y(out[8]));
  INVx1_ASAP7_75t_R u_load9 (.A(shared), .Y(out[9]));
  INVx1_ASAP7_75t_R u_load10 (.A(shared), .Y(out[10]));
  INVx1_ASAP7_75t_R u_load11 (.A(shared), .Y(out[11]));
  INVx1_ASAP7_75t_R u_load12 (.A(shared), .Y(out[12]));
  INVx1_ASAP7_75t_R u_load13 (.A(shared), .Y(out[13]));
  INVx1_ASAP7_75t_R u_load14 (.A(shared), .Y(out[14]));
  INVx1_ASAP7_75t_R u_load15 (.A(shared), .Y(out[15]));

endmodule
