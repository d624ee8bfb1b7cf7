module reset_pair_rtl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] d,
  output logic [1:0] dlv_data,
  output logic       valid,
  output logic [1:0] status
);

  always_ff @(posedge clk) begin
    dlv_data <= d;
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= d[0];
    end
  end

  // status bit 1 keeps its own value, so it never leaves X
  always_ff @(posedge clk) begin
    status[0] <= rst_n & d[1];
    status[1] <= status[1];
  end

endmodule
