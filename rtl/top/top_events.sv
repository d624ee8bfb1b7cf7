module top_events (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       evt_crc_error,
  input  logic [7:0]       evt_nak_sent,
  input  logic [7:0]       evt_replay,

  // bit 0 CRC_ERRORS, bit 1 NAKS_SENT, bit 2 REPLAYS, each held for one clk_axi cycle
  input  logic [7:0][2:0]  clear_request,

  output logic [7:0][31:0] crc_errors,
  output logic [7:0][31:0] naks_sent,
  output logic [7:0][31:0] replays
);

  // clear once per register write
  // the request stays high for two clk cycles when the register clock is
  // divided, so only its rising edge clears.
  logic [7:0][2:0] clear_seen;
  logic [7:0][2:0] clear;

  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  assign clear = clear_request & ~clear_seen;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      naks_sent  <= '0;
      replays    <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (clear[n][0]) begin
          crc_errors[n] <= '0;
        end else if (evt_crc_error[n]) begin
          crc_errors[n] <= crc_errors[n] + 32'd1;
        end

        if (clear[n][1]) begin
          naks_sent[n] <= '0;
        end else if (evt_nak_sent[n]) begin
          naks_sent[n] <= naks_sent[n] + 32'd1;
        end

        if (clear[n][2]) begin
          replays[n] <= '0;
        end else if (evt_replay[n]) begin
          replays[n] <= replays[n] + 32'd1;
        end
      end
    end
  end

endmodule
