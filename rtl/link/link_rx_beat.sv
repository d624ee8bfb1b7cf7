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

  logic       rx_valid_q;
  logic [1:0] count;

  // phy_rx_valid is registered beside its pin, in the cycle in which the beat
  // register takes the beat, and qualifies the beat there with the registered
  // link state: a beat is valid if the link was up in the cycle it arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= phy_rx_valid;
    end
  end

  assign beat_valid = rx_valid_q && link_active;
  assign beat_index = count;

  // position of the registered beat within the flit
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      count <= 2'd0;
    end else if (rx_valid_q) begin
      count <= count + 2'd1;
    end
  end

  // beat register, every cycle with no enable, and first beat of the half
  always_ff @(posedge clk) begin
    beat_data <= phy_rx_data;
    if (beat_valid && !beat_index[0]) begin
      first_data <= beat_data;
    end
  end

endmodule
