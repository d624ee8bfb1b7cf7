module link_rx_beat (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,
  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,
  output logic [511:0] beat_data,
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [511:0] first_data
);

  logic [1:0] count;

  // beat position within the flit
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      count      <= 2'd0;
    end else begin
      beat_valid <= phy_rx_valid;
      if (phy_rx_valid) begin
        beat_index <= count;
        count      <= count + 2'd1;
      end
    end
  end

  // beat register and first beat of the half
  always_ff @(posedge clk) begin
    beat_data <= phy_rx_data;
    if (beat_valid && !beat_index[0]) begin
      first_data <= beat_data;
    end
  end

endmodule
