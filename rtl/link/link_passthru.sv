module link_passthru (
  input  logic         clk,
  input  logic [287:0] rdret_in,
  output logic [287:0] rdret_out
);

  always_ff @(posedge clk) begin
    rdret_out <= rdret_in;
  end

endmodule
