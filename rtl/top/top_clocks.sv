module top_clocks (
  input  logic       clk,
  input  logic       clk_axi_en,
  input  logic       scan_en,
  input  logic       rst_n,
  output logic       clk_axi,
  output logic       rst_n_middle,
  output logic [3:0] rst_n_pair
);

  // Register clock gate. scan_en opens it for shifting; in capture it follows
  // clk_axi_en as in functional use, so the register block is captured at its
  // own rate, half the clk rate.
  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (clk_axi_en),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // reset pipeline, four stages
  // the last two stages are copied for the middle and for each pair so
  // that the long run across the row is cut in half.
  logic [1:0] rst_n_early;
  logic [4:0] rst_n_late;
  logic [4:0] rst_n_final;

  always_ff @(posedge clk) begin
    rst_n_early <= {rst_n_early[0], rst_n};
    rst_n_late  <= {5{rst_n_early[1]}};
    rst_n_final <= rst_n_late;
  end

  assign rst_n_pair   = rst_n_final[3:0];
  assign rst_n_middle = rst_n_final[4];

endmodule
