module d2d_link #(
  parameter int RETRY_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_link_up,
  output logic [511:0] phy_tx_data,
  output logic         phy_tx_valid,

  input  logic [511:0] txl_data,
  input  logic         txl_valid,
  input  logic         txl_first,
  output logic         txl_ready,

  output logic [511:0] dlv_data,
  output logic         dlv_valid,
  output logic         dlv_last,
  output logic         dlv_half,
  output logic         dlv_stack,
  output logic [1:0]   dlv_req,
  input  logic [1:0]   dlv_grant,

  input  logic         cfg_enable,
  input  logic [7:0]   cfg_ack_interval,
  input  logic [15:0]  cfg_replay_timeout,

  output logic         evt_crc_error,
  output logic         evt_nak_sent,
  output logic         evt_replay,
  output logic         status_active,
  output logic         status_wait,

  input  logic         mbist_cmd_valid,
  input  logic         mbist_cmd_we,
  input  logic [7:0]   mbist_cmd_addr,
  input  logic         mbist_cmd_inv,
  input  logic         mbist_cmd_checker,
  output logic [3:0]   mbist_fail,

  // chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         mbist_mode,
  output logic [7:0]   scan_out,

  input  logic [287:0] rdret_in,
  output logic [287:0] rdret_out
);

  logic         link_up_q;
  logic         enable_q;
  logic         held_off;
  logic         link_active;
  logic [7:0]   ack_interval_q;
  logic [15:0]  replay_timeout_q;

  logic [511:0] beat_data;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [511:0] first_data;
  logic         stage;
  logic         stage_half;
  logic         half_stack;
  logic         half_release;
  logic         push;
  logic         room;

  logic         rx_ack_valid;
  logic [7:0]   rx_ack;
  logic         rx_nak_valid;
  logic         rx_nak_request;
  logic         rx_ack_force;
  logic [7:0]   rx_cum_ack;
  logic         rx_wait;
  logic         rx_crc_error;

  logic [7:0]   next_seq;
  logic         start_allowed;
  logic         flit_start;
  logic         flit_open;
  logic [511:0] in_data;
  logic         in_valid;
  logic [1:0]   in_beat;

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [511:0] rd_data;
  logic         ctrl_valid;
  logic [1:0]   ctrl_beat;
  logic         ctrl_nak;
  logic         replay_valid;
  logic [1:0]   replay_beat;

  // link state
  // phy_link_up is registered beside its pin, and the quasi-static conditions
  // beside it; the link is active in the cycle after all of them held, as when
  // one register sampled them. A link held off by ENABLE or mbist_mode while
  // phy_link_up stayed high waits for a retrain, since the far end went on
  // with its own session.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      enable_q  <= 1'b0;
      held_off  <= 1'b0;
    end else begin
      link_up_q <= phy_link_up;
      enable_q  <= cfg_enable && !mbist_mode;
      held_off  <= link_up_q && (held_off || !enable_q);
    end
  end

  assign link_active = link_up_q && enable_q && !held_off;

  // the configuration fields meet the retry controller's comparators from
  // registers beside their pins; they change only by register writes
  always_ff @(posedge clk) begin
    ack_interval_q   <= cfg_ack_interval;
    replay_timeout_q <= cfg_replay_timeout;
  end

  assign status_active = link_active;
  assign status_wait   = rx_wait;
  assign evt_crc_error = rx_crc_error;
  assign scan_out      = 8'd0;

  // receive
  // the beat of the first cycle of link-up is registered with it, and the
  // registered pair qualifies it one stage later, so it is still taken
  link_rx_beat u_rx_beat (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_active  (link_active),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .beat_data    (beat_data),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .first_data   (first_data)
  );

  link_rx_check u_rx_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_active    (link_active),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .room           (room),
    .stage          (stage),
    .stage_half     (stage_half),
    .half_stack     (half_stack),
    .half_release   (half_release),
    .push           (push),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack         (rx_ack),
    .rx_nak_valid   (rx_nak_valid),
    .rx_nak_request (rx_nak_request),
    .rx_ack_force   (rx_ack_force),
    .rx_cum_ack     (rx_cum_ack),
    .rx_wait        (rx_wait),
    .rx_crc_error   (rx_crc_error)
  );

  link_rx_deliver u_rx_deliver (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_active  (link_active),
    .first_data   (first_data),
    .beat_data    (beat_data),
    .stage        (stage),
    .stage_half   (stage_half),
    .half_stack   (half_stack),
    .half_release (half_release),
    .push         (push),
    .room         (room),
    .dlv_data     (dlv_data),
    .dlv_valid    (dlv_valid),
    .dlv_last     (dlv_last),
    .dlv_half     (dlv_half),
    .dlv_stack    (dlv_stack),
    .dlv_req      (dlv_req),
    .dlv_grant    (dlv_grant)
  );

  // transmit
  link_tx_ingress u_tx_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_active   (link_active),
    .txl_data      (txl_data),
    .txl_valid     (txl_valid),
    .txl_first     (txl_first),
    .txl_ready     (txl_ready),
    .next_seq      (next_seq),
    .start_allowed (start_allowed),
    .flit_start    (flit_start),
    .flit_open     (flit_open),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_beat       (in_beat)
  );

  link_retry_ctrl #(
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_retry_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_active        (link_active),
    .cfg_ack_interval   (ack_interval_q),
    .cfg_replay_timeout (replay_timeout_q),
    .rx_ack_valid       (rx_ack_valid),
    .rx_ack             (rx_ack),
    .rx_nak_valid       (rx_nak_valid),
    .rx_nak_request     (rx_nak_request),
    .rx_ack_force       (rx_ack_force),
    .rx_cum_ack         (rx_cum_ack),
    .flit_start         (flit_start),
    .flit_open          (flit_open),
    .in_valid           (in_valid),
    .in_beat            (in_beat),
    .next_seq           (next_seq),
    .start_allowed      (start_allowed),
    .mem_ce             (mem_ce),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .ctrl_valid         (ctrl_valid),
    .ctrl_beat          (ctrl_beat),
    .ctrl_nak           (ctrl_nak),
    .replay_valid       (replay_valid),
    .replay_beat        (replay_beat),
    .evt_replay         (evt_replay)
  );

  link_retry_buffer u_retry_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .mem_ce            (mem_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (in_data),
    .rd_data           (rd_data),
    .mbist_mode        (mbist_mode),
    .mbist_cmd_valid   (mbist_cmd_valid),
    .mbist_cmd_we      (mbist_cmd_we),
    .mbist_cmd_addr    (mbist_cmd_addr),
    .mbist_cmd_inv     (mbist_cmd_inv),
    .mbist_cmd_checker (mbist_cmd_checker),
    .mbist_fail        (mbist_fail)
  );

  link_tx_egress u_tx_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_active  (link_active),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_beat      (in_beat),
    .rd_data      (rd_data),
    .replay_valid (replay_valid),
    .replay_beat  (replay_beat),
    .ctrl_valid   (ctrl_valid),
    .ctrl_beat    (ctrl_beat),
    .ctrl_nak     (ctrl_nak),
    .rx_cum_ack   (rx_cum_ack),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .evt_nak_sent (evt_nak_sent)
  );

  // read-return bus stage
  link_passthru u_passthru (
    .clk       (clk),
    .rdret_in  (rdret_in),
    .rdret_out (rdret_out)
  );

endmodule
