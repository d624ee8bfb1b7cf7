module link_rx_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,
  input  logic [511:0] beat_data,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic         room,
  output logic         stage,
  output logic         stage_half,
  output logic         half_stack,
  output logic         half_release,
  output logic         push,
  output logic         rx_ack_valid,
  output logic [7:0]   rx_ack,
  output logic         rx_nak_valid,
  output logic         rx_nak_request,
  output logic         rx_ack_force,
  output logic [7:0]   rx_cum_ack,
  output logic         rx_wait,
  output logic         rx_crc_error
);

  logic        header_kind;
  logic        header_nak;
  logic        header_stack;
  logic [7:0]  header_seq;
  logic [7:0]  header_ack;
  logic [15:0] seed;
  logic [15:0] partial;
  logic [15:0] partial_crc;
  logic [15:0] final_crc;
  logic        stage_pass;
  logic        check_valid;
  logic        check_half;
  logic        check_pass;
  logic        check_second;
  logic        expect_half;
  logic [7:0]  distance;
  logic        expected;
  logic        duplicate;
  logic        first_half;
  logic        second_half;
  logic        ack_taken;
  logic        data_taken;
  logic        fresh_first;
  logic        fresh_second;
  logic        release_first;
  logic        release_second;
  logic        crc_error;
  logic        lost;

  // header of the flit in the beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_kind  <= 1'b0;
      header_nak   <= 1'b0;
      header_stack <= 1'b0;
      header_seq   <= 8'd0;
      header_ack   <= 8'd0;
    end else if (beat_valid && beat_index == 2'd0) begin
      header_kind  <= beat_data[0];
      header_nak   <= beat_data[1];
      header_stack <= beat_data[2];
      header_seq   <= beat_data[15:8];
      header_ack   <= beat_data[23:16];
    end
  end

  // crc of the first beat of a half
  assign seed = beat_index[1] ? {8'h01, header_seq} : 16'hFFFF;

  link_crc16 #(
    .BITS (512)
  ) u_crc_first (
    .seed (seed),
    .data (beat_data),
    .crc  (partial)
  );

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0]) begin
      partial_crc <= partial;
    end
  end

  // crc of the second beat, compared with the crc field
  link_crc16 #(
    .BITS (496)
  ) u_crc_second (
    .seed (partial_crc),
    .data (beat_data[495:0]),
    .crc  (final_crc)
  );

  assign stage      = beat_valid && beat_index[0];
  assign stage_half = beat_index[1];
  assign half_stack = header_stack;

  assign stage_pass = final_crc == beat_data[511:496];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      check_valid <= 1'b0;
      check_half  <= 1'b0;
      check_pass  <= 1'b0;
    end else begin
      check_valid <= stage;
      check_half  <= beat_index[1];
      check_pass  <= stage_pass;
    end
  end

  // decision on a checked half
  assign distance       = header_seq + ~rx_cum_ack;
  assign expected       = distance == 8'd0;
  assign duplicate      = distance[7];
  assign first_half     = check_valid && !check_half;
  assign second_half    = check_valid && check_half && check_second;
  assign ack_taken      = first_half && check_pass;
  assign data_taken     = ack_taken && header_kind;
  assign fresh_first    = data_taken && expected && !expect_half;
  assign fresh_second   = second_half && check_pass;
  assign release_first  = fresh_first && room;
  assign release_second = fresh_second && room;
  assign push           = release_first || release_second;
  assign crc_error      = (first_half || second_half) && !check_pass;

  assign lost = crc_error
             || (data_taken && !expected && !duplicate)
             || ((fresh_first || fresh_second) && !room);

  // a half in the crc stage that the check cycle will release if its slots
  // are free: the crc, the class and the state that decide it are all known
  // here, so the port is asked for only for a half that reaches the fifo
  assign half_release = stage && header_kind && stage_pass
                     && (beat_index[1] ? check_second : (expected && !expect_half));

  // receiver state
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      rx_cum_ack     <= 8'hFF;
      expect_half    <= 1'b0;
      check_second   <= 1'b0;
      rx_wait        <= 1'b0;
      rx_ack_valid   <= 1'b0;
      rx_ack         <= 8'd0;
      rx_nak_valid   <= 1'b0;
      rx_nak_request <= 1'b0;
      rx_ack_force   <= 1'b0;
      rx_crc_error   <= 1'b0;
    end else begin
      rx_ack_valid   <= ack_taken;
      rx_ack         <= header_ack;
      rx_nak_valid   <= ack_taken && !header_kind && header_nak;
      rx_nak_request <= lost && !rx_wait;
      rx_ack_force   <= data_taken && duplicate;
      rx_crc_error   <= crc_error;

      if (push) begin
        rx_wait <= 1'b0;
      end else if (lost) begin
        rx_wait <= 1'b1;
      end

      // half 1 is checked only after its half 0 passed as the expected flit
      if (first_half) begin
        check_second <= data_taken && expected && (expect_half || room);
      end else if (check_valid) begin
        check_second <= 1'b0;
      end

      if (release_first) begin
        expect_half <= 1'b1;
      end else if (release_second) begin
        expect_half <= 1'b0;
        rx_cum_ack  <= rx_cum_ack + 8'd1;
      end
    end
  end

endmodule
