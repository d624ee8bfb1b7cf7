module link_tx_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic [1:0]   in_beat,
  input  logic [511:0] rd_data,
  input  logic         replay_valid,
  input  logic [1:0]   replay_beat,
  input  logic         ctrl_valid,
  input  logic [1:0]   ctrl_beat,
  input  logic         ctrl_nak,
  input  logic [7:0]   rx_cum_ack,
  output logic [511:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         evt_nak_sent
);

  logic [511:0] word;
  logic [1:0]   beat;
  logic [511:0] select_data;
  logic         select_valid;
  logic [1:0]   select_beat;
  logic [7:0]   flit_seq;
  logic [15:0]  seed;
  logic [15:0]  partial;
  logic [15:0]  partial_crc;
  logic [15:0]  final_crc;
  logic         tx_valid_q;

  // source of the next beat, at most one valid; control flits start from zero
  always_comb begin
    word = ({512{in_valid}} & in_data) | ({512{replay_valid}} & rd_data);
    if (in_valid) begin
      beat = in_beat;
    end else if (replay_valid) begin
      beat = replay_beat;
    end else begin
      beat = ctrl_beat;
    end
    if (beat == 2'd0) begin
      word[1]     = ctrl_valid && ctrl_nak;
      word[23:16] = rx_cum_ack;
    end
  end

  // select register
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      select_valid <= 1'b0;
      select_beat  <= 2'd0;
      evt_nak_sent <= 1'b0;
    end else begin
      select_valid <= in_valid || replay_valid || ctrl_valid;
      select_beat  <= beat;
      evt_nak_sent <= ctrl_valid && ctrl_nak && ctrl_beat == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    select_data <= word;
  end

  // partial crc of beats 0 and 2
  assign seed = select_beat[1] ? {8'h01, flit_seq} : 16'hFFFF;

  link_crc16 #(
    .BITS (512)
  ) u_crc_first (
    .seed (seed),
    .data (select_data),
    .crc  (partial)
  );

  always_ff @(posedge clk) begin
    if (select_valid && !select_beat[0]) begin
      partial_crc <= partial;
    end
    if (select_valid && select_beat == 2'd0) begin
      flit_seq <= select_data[15:8];
    end
  end

  // crc of beats 1 and 3 into their last two bytes
  link_crc16 #(
    .BITS (496)
  ) u_crc_second (
    .seed (partial_crc),
    .data (select_data[495:0]),
    .crc  (final_crc)
  );

  // phy_tx_valid falls in the cycle after phy_link_up falls: the link state,
  // registered at its pin, holds the valid register's output there
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= select_valid;
    end
  end

  assign phy_tx_valid = tx_valid_q && link_active;

  always_ff @(posedge clk) begin
    if (select_beat[0]) begin
      phy_tx_data <= {final_crc, select_data[495:0]};
    end else begin
      phy_tx_data <= select_data;
    end
  end

endmodule
