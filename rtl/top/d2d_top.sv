module d2d_top (
  input  logic         clk,
  input  logic         clk_axi_en,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  input  logic [511:0] phy0_rx_data,
  input  logic         phy0_rx_valid,
  input  logic         phy0_link_up,
  output logic [511:0] phy0_tx_data,
  output logic         phy0_tx_valid,
  input  logic [511:0] txl0_data,
  input  logic         txl0_valid,
  input  logic         txl0_first,
  output logic         txl0_ready,
  output logic [511:0] fab0_data,
  output logic         fab0_valid,
  output logic         fab0_last,
  output logic         fab0_half,
  output logic         fab0_link,

  input  logic [511:0] phy1_rx_data,
  input  logic         phy1_rx_valid,
  input  logic         phy1_link_up,
  output logic [511:0] phy1_tx_data,
  output logic         phy1_tx_valid,
  input  logic [511:0] txl1_data,
  input  logic         txl1_valid,
  input  logic         txl1_first,
  output logic         txl1_ready,
  output logic [511:0] fab1_data,
  output logic         fab1_valid,
  output logic         fab1_last,
  output logic         fab1_half,
  output logic         fab1_link,

  input  logic [511:0] phy2_rx_data,
  input  logic         phy2_rx_valid,
  input  logic         phy2_link_up,
  output logic [511:0] phy2_tx_data,
  output logic         phy2_tx_valid,
  input  logic [511:0] txl2_data,
  input  logic         txl2_valid,
  input  logic         txl2_first,
  output logic         txl2_ready,
  output logic [511:0] fab2_data,
  output logic         fab2_valid,
  output logic         fab2_last,
  output logic         fab2_half,
  output logic         fab2_link,

  input  logic [511:0] phy3_rx_data,
  input  logic         phy3_rx_valid,
  input  logic         phy3_link_up,
  output logic [511:0] phy3_tx_data,
  output logic         phy3_tx_valid,
  input  logic [511:0] txl3_data,
  input  logic         txl3_valid,
  input  logic         txl3_first,
  output logic         txl3_ready,
  output logic [511:0] fab3_data,
  output logic         fab3_valid,
  output logic         fab3_last,
  output logic         fab3_half,
  output logic         fab3_link,

  input  logic [511:0] phy4_rx_data,
  input  logic         phy4_rx_valid,
  input  logic         phy4_link_up,
  output logic [511:0] phy4_tx_data,
  output logic         phy4_tx_valid,
  input  logic [511:0] txl4_data,
  input  logic         txl4_valid,
  input  logic         txl4_first,
  output logic         txl4_ready,
  output logic [511:0] fab4_data,
  output logic         fab4_valid,
  output logic         fab4_last,
  output logic         fab4_half,
  output logic         fab4_link,

  input  logic [511:0] phy5_rx_data,
  input  logic         phy5_rx_valid,
  input  logic         phy5_link_up,
  output logic [511:0] phy5_tx_data,
  output logic         phy5_tx_valid,
  input  logic [511:0] txl5_data,
  input  logic         txl5_valid,
  input  logic         txl5_first,
  output logic         txl5_ready,
  output logic [511:0] fab5_data,
  output logic         fab5_valid,
  output logic         fab5_last,
  output logic         fab5_half,
  output logic         fab5_link,

  input  logic [511:0] phy6_rx_data,
  input  logic         phy6_rx_valid,
  input  logic         phy6_link_up,
  output logic [511:0] phy6_tx_data,
  output logic         phy6_tx_valid,
  input  logic [511:0] txl6_data,
  input  logic         txl6_valid,
  input  logic         txl6_first,
  output logic         txl6_ready,
  output logic [511:0] fab6_data,
  output logic         fab6_valid,
  output logic         fab6_last,
  output logic         fab6_half,
  output logic         fab6_link,

  input  logic [511:0] phy7_rx_data,
  input  logic         phy7_rx_valid,
  input  logic         phy7_link_up,
  output logic [511:0] phy7_tx_data,
  output logic         phy7_tx_valid,
  input  logic [511:0] txl7_data,
  input  logic         txl7_valid,
  input  logic         txl7_first,
  output logic         txl7_ready,
  output logic [511:0] fab7_data,
  output logic         fab7_valid,
  output logic         fab7_last,
  output logic         fab7_half,
  output logic         fab7_link,

  input  logic [287:0] rdret_in,
  output logic [287:0] rdret_out,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  // clocks and resets
  logic       clk_axi;
  logic       rst_n_middle;
  logic [3:0] rst_n_pair;

  top_clocks u_clocks (
    .clk          (clk),
    .clk_axi_en   (clk_axi_en),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .clk_axi      (clk_axi),
    .rst_n_middle (rst_n_middle),
    .rst_n_pair   (rst_n_pair)
  );

  // register block
  logic [7:0]       cfg_enable;
  logic [7:0][7:0]  cfg_ack_interval;
  logic [7:0][15:0] cfg_replay_timeout;
  logic             mbist_start;
  logic             mbist_start_taken;
  logic [7:0][2:0]  counter_clear;

  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_fail;
  logic [4:0]       mbist_fail_macro;
  logic [7:0]       mbist_fail_addr;
  logic [12:0]      mbist_cycles;

  logic [7:0][31:0] crc_errors;
  logic [7:0][31:0] naks_sent;
  logic [7:0][31:0] replays;

  logic [7:0]       status_active;
  logic [7:0]       status_wait;

  top_regs #(
    .CYCLE_BITS (13)
  ) u_regs (
    .clk_axi            (clk_axi),
    .axi_rst_n          (axi_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .cfg_enable         (cfg_enable),
    .cfg_ack_interval   (cfg_ack_interval),
    .cfg_replay_timeout (cfg_replay_timeout),
    .mbist_start        (mbist_start),
    .mbist_start_taken  (mbist_start_taken),
    .counter_clear      (counter_clear),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_fail_macro   (mbist_fail_macro),
    .mbist_fail_addr    (mbist_fail_addr),
    .mbist_cycles       (mbist_cycles),
    .crc_errors         (crc_errors),
    .naks_sent          (naks_sent),
    .replays            (replays),
    .status_active      (status_active),
    .status_wait        (status_wait)
  );

  // memory test sequencer
  logic        cmd_valid;
  logic        cmd_we;
  logic [7:0]  cmd_addr;
  logic        cmd_inv;
  logic        cmd_checker;
  logic [31:0] fail_middle;

  top_mbist #(
    .FAIL_LATENCY (8),
    .CYCLE_BITS   (13)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_n_middle),
    .mbist_mode    (mbist_mode),
    .start_request (mbist_start),
    .start_taken   (mbist_start_taken),
    .cmd_valid     (cmd_valid),
    .cmd_we        (cmd_we),
    .cmd_addr      (cmd_addr),
    .cmd_inv       (cmd_inv),
    .cmd_checker   (cmd_checker),
    .fail_in       (fail_middle),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .fail_macro    (mbist_fail_macro),
    .fail_addr     (mbist_fail_addr),
    .cycles        (mbist_cycles)
  );

  // event counters
  logic [7:0] crc_error_middle;
  logic [7:0] nak_sent_middle;
  logic [7:0] replay_middle;

  top_events u_events (
    .clk           (clk),
    .rst_n         (rst_n_middle),
    .evt_crc_error (crc_error_middle),
    .evt_nak_sent  (nak_sent_middle),
    .evt_replay    (replay_middle),
    .clear_request (counter_clear),
    .crc_errors    (crc_errors),
    .naks_sent     (naks_sent),
    .replays       (replays)
  );

  // row pipelines
  // each direction has one stage in the middle and one at every pair. The
  // configuration leaves clk_axi registers as levels and needs no crossing.
  logic [7:0][24:0] outbound_cfg;
  logic [11:0]      outbound_cmd;
  logic [7:0][24:0] middle_cfg;
  logic [11:0]      middle_cmd;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      outbound_cfg[n] = {cfg_replay_timeout[n], cfg_ack_interval[n], cfg_enable[n]};
    end
  end

  assign outbound_cmd = {cmd_checker, cmd_inv, cmd_addr, cmd_we, cmd_valid};

  top_row_pipe #(
    .WIDTH (212)
  ) u_middle_outbound (
    .clk (clk),
    .d   ({outbound_cmd, outbound_cfg}),
    .q   ({middle_cmd, middle_cfg})
  );

  logic [7:0][24:0] link_cfg;
  logic [3:0][11:0] pair_cmd;
  logic [7:0][8:0]  inbound_link;
  logic [7:0][8:0]  inbound_pair;
  logic [7:0][8:0]  inbound_middle;

  for (genvar p = 0; p < 4; p++) begin : gen_row
    top_row_pipe #(
      .WIDTH (62)
    ) u_pair_outbound (
      .clk (clk),
      .d   ({middle_cmd, middle_cfg[2*p+1], middle_cfg[2*p]}),
      .q   ({pair_cmd[p], link_cfg[2*p+1], link_cfg[2*p]})
    );

    top_row_pipe #(
      .WIDTH (18)
    ) u_pair_inbound (
      .clk (clk),
      .d   ({inbound_link[2*p+1], inbound_link[2*p]}),
      .q   ({inbound_pair[2*p+1], inbound_pair[2*p]})
    );
  end

  top_row_pipe #(
    .WIDTH (72)
  ) u_middle_inbound (
    .clk (clk),
    .d   (inbound_pair),
    .q   (inbound_middle)
  );

  // link side of the pipelines
  logic [7:0]       link_enable;
  logic [7:0][7:0]  link_ack_interval;
  logic [7:0][15:0] link_replay_timeout;
  logic [3:0]       pair_cmd_valid;
  logic [3:0]       pair_cmd_we;
  logic [3:0][7:0]  pair_cmd_addr;
  logic [3:0]       pair_cmd_inv;
  logic [3:0]       pair_cmd_checker;

  logic [7:0]       link_crc_error;
  logic [7:0]       link_nak_sent;
  logic [7:0]       link_replay;
  logic [7:0]       link_active;
  logic [7:0]       link_wait;
  logic [7:0][3:0]  link_mbist_fail;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      {link_replay_timeout[n], link_ack_interval[n], link_enable[n]} = link_cfg[n];
      inbound_link[n] = {link_mbist_fail[n], link_wait[n], link_active[n], link_replay[n], link_nak_sent[n], link_crc_error[n]};
    end
    for (int p = 0; p < 4; p++) begin
      {pair_cmd_checker[p], pair_cmd_inv[p], pair_cmd_addr[p], pair_cmd_we[p], pair_cmd_valid[p]} = pair_cmd[p];
    end
  end

  // middle side of the pipelines
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      {fail_middle[4*n +: 4], status_wait[n], status_active[n], replay_middle[n], nak_sent_middle[n], crc_error_middle[n]} = inbound_middle[n];
    end
  end

  // delivery switch
  logic [7:0][511:0] dlv_data;
  logic [7:0]        dlv_valid;
  logic [7:0]        dlv_last;
  logic [7:0]        dlv_half;
  logic [7:0]        dlv_stack;
  logic [7:0][1:0]   dlv_req;
  logic [7:0][1:0]   dlv_grant;

  logic [7:0][511:0] fab_data;
  logic [7:0]        fab_valid;
  logic [7:0]        fab_last;
  logic [7:0]        fab_half;
  logic [7:0]        fab_link;

  top_switch u_switch (
    .clk        (clk),
    .rst_n_pair (rst_n_pair),
    .dlv_data   (dlv_data),
    .dlv_valid  (dlv_valid),
    .dlv_last   (dlv_last),
    .dlv_half   (dlv_half),
    .dlv_stack  (dlv_stack),
    .dlv_req    (dlv_req),
    .dlv_grant  (dlv_grant),
    .fab_data   (fab_data),
    .fab_valid  (fab_valid),
    .fab_last   (fab_last),
    .fab_half   (fab_half),
    .fab_link   (fab_link)
  );

  // fabric ports
  assign {fab7_data, fab6_data, fab5_data, fab4_data, fab3_data, fab2_data, fab1_data, fab0_data} = fab_data;
  assign {fab7_valid, fab6_valid, fab5_valid, fab4_valid, fab3_valid, fab2_valid, fab1_valid, fab0_valid} = fab_valid;
  assign {fab7_last, fab6_last, fab5_last, fab4_last, fab3_last, fab2_last, fab1_last, fab0_last} = fab_last;
  assign {fab7_half, fab6_half, fab5_half, fab4_half, fab3_half, fab2_half, fab1_half, fab0_half} = fab_half;
  assign {fab7_link, fab6_link, fab5_link, fab4_link, fab3_link, fab2_link, fab1_link, fab0_link} = fab_link;

  // the flow stitches the top's own chains
  assign scan_out[71:64] = 8'd0;

  // links, west to east
  logic [6:0][287:0] rdret_chain;

  d2d_link u_link0 (
    .clk                (clk),
    .rst_n              (rst_n_pair[0]),
    .phy_rx_data        (phy0_rx_data),
    .phy_rx_valid       (phy0_rx_valid),
    .phy_link_up        (phy0_link_up),
    .phy_tx_data        (phy0_tx_data),
    .phy_tx_valid       (phy0_tx_valid),
    .txl_data           (txl0_data),
    .txl_valid          (txl0_valid),
    .txl_first          (txl0_first),
    .txl_ready          (txl0_ready),
    .dlv_data           (dlv_data[0]),
    .dlv_valid          (dlv_valid[0]),
    .dlv_last           (dlv_last[0]),
    .dlv_half           (dlv_half[0]),
    .dlv_stack          (dlv_stack[0]),
    .dlv_req            (dlv_req[0]),
    .dlv_grant          (dlv_grant[0]),
    .cfg_enable         (link_enable[0]),
    .cfg_ack_interval   (link_ack_interval[0]),
    .cfg_replay_timeout (link_replay_timeout[0]),
    .evt_crc_error      (link_crc_error[0]),
    .evt_nak_sent       (link_nak_sent[0]),
    .evt_replay         (link_replay[0]),
    .status_active      (link_active[0]),
    .status_wait        (link_wait[0]),
    .mbist_cmd_valid    (pair_cmd_valid[0]),
    .mbist_cmd_we       (pair_cmd_we[0]),
    .mbist_cmd_addr     (pair_cmd_addr[0]),
    .mbist_cmd_inv      (pair_cmd_inv[0]),
    .mbist_cmd_checker  (pair_cmd_checker[0]),
    .mbist_fail         (link_mbist_fail[0]),
    .scan_in            (scan_in[7:0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[7:0]),
    .rdret_in           (rdret_in),
    .rdret_out          (rdret_chain[0])
  );

  d2d_link u_link1 (
    .clk                (clk),
    .rst_n              (rst_n_pair[0]),
    .phy_rx_data        (phy1_rx_data),
    .phy_rx_valid       (phy1_rx_valid),
    .phy_link_up        (phy1_link_up),
    .phy_tx_data        (phy1_tx_data),
    .phy_tx_valid       (phy1_tx_valid),
    .txl_data           (txl1_data),
    .txl_valid          (txl1_valid),
    .txl_first          (txl1_first),
    .txl_ready          (txl1_ready),
    .dlv_data           (dlv_data[1]),
    .dlv_valid          (dlv_valid[1]),
    .dlv_last           (dlv_last[1]),
    .dlv_half           (dlv_half[1]),
    .dlv_stack          (dlv_stack[1]),
    .dlv_req            (dlv_req[1]),
    .dlv_grant          (dlv_grant[1]),
    .cfg_enable         (link_enable[1]),
    .cfg_ack_interval   (link_ack_interval[1]),
    .cfg_replay_timeout (link_replay_timeout[1]),
    .evt_crc_error      (link_crc_error[1]),
    .evt_nak_sent       (link_nak_sent[1]),
    .evt_replay         (link_replay[1]),
    .status_active      (link_active[1]),
    .status_wait        (link_wait[1]),
    .mbist_cmd_valid    (pair_cmd_valid[0]),
    .mbist_cmd_we       (pair_cmd_we[0]),
    .mbist_cmd_addr     (pair_cmd_addr[0]),
    .mbist_cmd_inv      (pair_cmd_inv[0]),
    .mbist_cmd_checker  (pair_cmd_checker[0]),
    .mbist_fail         (link_mbist_fail[1]),
    .scan_in            (scan_in[15:8]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[15:8]),
    .rdret_in           (rdret_chain[0]),
    .rdret_out          (rdret_chain[1])
  );

  d2d_link u_link2 (
    .clk                (clk),
    .rst_n              (rst_n_pair[1]),
    .phy_rx_data        (phy2_rx_data),
    .phy_rx_valid       (phy2_rx_valid),
    .phy_link_up        (phy2_link_up),
    .phy_tx_data        (phy2_tx_data),
    .phy_tx_valid       (phy2_tx_valid),
    .txl_data           (txl2_data),
    .txl_valid          (txl2_valid),
    .txl_first          (txl2_first),
    .txl_ready          (txl2_ready),
    .dlv_data           (dlv_data[2]),
    .dlv_valid          (dlv_valid[2]),
    .dlv_last           (dlv_last[2]),
    .dlv_half           (dlv_half[2]),
    .dlv_stack          (dlv_stack[2]),
    .dlv_req            (dlv_req[2]),
    .dlv_grant          (dlv_grant[2]),
    .cfg_enable         (link_enable[2]),
    .cfg_ack_interval   (link_ack_interval[2]),
    .cfg_replay_timeout (link_replay_timeout[2]),
    .evt_crc_error      (link_crc_error[2]),
    .evt_nak_sent       (link_nak_sent[2]),
    .evt_replay         (link_replay[2]),
    .status_active      (link_active[2]),
    .status_wait        (link_wait[2]),
    .mbist_cmd_valid    (pair_cmd_valid[1]),
    .mbist_cmd_we       (pair_cmd_we[1]),
    .mbist_cmd_addr     (pair_cmd_addr[1]),
    .mbist_cmd_inv      (pair_cmd_inv[1]),
    .mbist_cmd_checker  (pair_cmd_checker[1]),
    .mbist_fail         (link_mbist_fail[2]),
    .scan_in            (scan_in[23:16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[23:16]),
    .rdret_in           (rdret_chain[1]),
    .rdret_out          (rdret_chain[2])
  );

  d2d_link u_link3 (
    .clk                (clk),
    .rst_n              (rst_n_pair[1]),
    .phy_rx_data        (phy3_rx_data),
    .phy_rx_valid       (phy3_rx_valid),
    .phy_link_up        (phy3_link_up),
    .phy_tx_data        (phy3_tx_data),
    .phy_tx_valid       (phy3_tx_valid),
    .txl_data           (txl3_data),
    .txl_valid          (txl3_valid),
    .txl_first          (txl3_first),
    .txl_ready          (txl3_ready),
    .dlv_data           (dlv_data[3]),
    .dlv_valid          (dlv_valid[3]),
    .dlv_last           (dlv_last[3]),
    .dlv_half           (dlv_half[3]),
    .dlv_stack          (dlv_stack[3]),
    .dlv_req            (dlv_req[3]),
    .dlv_grant          (dlv_grant[3]),
    .cfg_enable         (link_enable[3]),
    .cfg_ack_interval   (link_ack_interval[3]),
    .cfg_replay_timeout (link_replay_timeout[3]),
    .evt_crc_error      (link_crc_error[3]),
    .evt_nak_sent       (link_nak_sent[3]),
    .evt_replay         (link_replay[3]),
    .status_active      (link_active[3]),
    .status_wait        (link_wait[3]),
    .mbist_cmd_valid    (pair_cmd_valid[1]),
    .mbist_cmd_we       (pair_cmd_we[1]),
    .mbist_cmd_addr     (pair_cmd_addr[1]),
    .mbist_cmd_inv      (pair_cmd_inv[1]),
    .mbist_cmd_checker  (pair_cmd_checker[1]),
    .mbist_fail         (link_mbist_fail[3]),
    .scan_in            (scan_in[31:24]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[31:24]),
    .rdret_in           (rdret_chain[2]),
    .rdret_out          (rdret_chain[3])
  );

  d2d_link u_link4 (
    .clk                (clk),
    .rst_n              (rst_n_pair[2]),
    .phy_rx_data        (phy4_rx_data),
    .phy_rx_valid       (phy4_rx_valid),
    .phy_link_up        (phy4_link_up),
    .phy_tx_data        (phy4_tx_data),
    .phy_tx_valid       (phy4_tx_valid),
    .txl_data           (txl4_data),
    .txl_valid          (txl4_valid),
    .txl_first          (txl4_first),
    .txl_ready          (txl4_ready),
    .dlv_data           (dlv_data[4]),
    .dlv_valid          (dlv_valid[4]),
    .dlv_last           (dlv_last[4]),
    .dlv_half           (dlv_half[4]),
    .dlv_stack          (dlv_stack[4]),
    .dlv_req            (dlv_req[4]),
    .dlv_grant          (dlv_grant[4]),
    .cfg_enable         (link_enable[4]),
    .cfg_ack_interval   (link_ack_interval[4]),
    .cfg_replay_timeout (link_replay_timeout[4]),
    .evt_crc_error      (link_crc_error[4]),
    .evt_nak_sent       (link_nak_sent[4]),
    .evt_replay         (link_replay[4]),
    .status_active      (link_active[4]),
    .status_wait        (link_wait[4]),
    .mbist_cmd_valid    (pair_cmd_valid[2]),
    .mbist_cmd_we       (pair_cmd_we[2]),
    .mbist_cmd_addr     (pair_cmd_addr[2]),
    .mbist_cmd_inv      (pair_cmd_inv[2]),
    .mbist_cmd_checker  (pair_cmd_checker[2]),
    .mbist_fail         (link_mbist_fail[4]),
    .scan_in            (scan_in[39:32]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[39:32]),
    .rdret_in           (rdret_chain[3]),
    .rdret_out          (rdret_chain[4])
  );

  d2d_link u_link5 (
    .clk                (clk),
    .rst_n              (rst_n_pair[2]),
    .phy_rx_data        (phy5_rx_data),
    .phy_rx_valid       (phy5_rx_valid),
    .phy_link_up        (phy5_link_up),
    .phy_tx_data        (phy5_tx_data),
    .phy_tx_valid       (phy5_tx_valid),
    .txl_data           (txl5_data),
    .txl_valid          (txl5_valid),
    .txl_first          (txl5_first),
    .txl_ready          (txl5_ready),
    .dlv_data           (dlv_data[5]),
    .dlv_valid          (dlv_valid[5]),
    .dlv_last           (dlv_last[5]),
    .dlv_half           (dlv_half[5]),
    .dlv_stack          (dlv_stack[5]),
    .dlv_req            (dlv_req[5]),
    .dlv_grant          (dlv_grant[5]),
    .cfg_enable         (link_enable[5]),
    .cfg_ack_interval   (link_ack_interval[5]),
    .cfg_replay_timeout (link_replay_timeout[5]),
    .evt_crc_error      (link_crc_error[5]),
    .evt_nak_sent       (link_nak_sent[5]),
    .evt_replay         (link_replay[5]),
    .status_active      (link_active[5]),
    .status_wait        (link_wait[5]),
    .mbist_cmd_valid    (pair_cmd_valid[2]),
    .mbist_cmd_we       (pair_cmd_we[2]),
    .mbist_cmd_addr     (pair_cmd_addr[2]),
    .mbist_cmd_inv      (pair_cmd_inv[2]),
    .mbist_cmd_checker  (pair_cmd_checker[2]),
    .mbist_fail         (link_mbist_fail[5]),
    .scan_in            (scan_in[47:40]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[47:40]),
    .rdret_in           (rdret_chain[4]),
    .rdret_out          (rdret_chain[5])
  );

  d2d_link u_link6 (
    .clk                (clk),
    .rst_n              (rst_n_pair[3]),
    .phy_rx_data        (phy6_rx_data),
    .phy_rx_valid       (phy6_rx_valid),
    .phy_link_up        (phy6_link_up),
    .phy_tx_data        (phy6_tx_data),
    .phy_tx_valid       (phy6_tx_valid),
    .txl_data           (txl6_data),
    .txl_valid          (txl6_valid),
    .txl_first          (txl6_first),
    .txl_ready          (txl6_ready),
    .dlv_data           (dlv_data[6]),
    .dlv_valid          (dlv_valid[6]),
    .dlv_last           (dlv_last[6]),
    .dlv_half           (dlv_half[6]),
    .dlv_stack          (dlv_stack[6]),
    .dlv_req            (dlv_req[6]),
    .dlv_grant          (dlv_grant[6]),
    .cfg_enable         (link_enable[6]),
    .cfg_ack_interval   (link_ack_interval[6]),
    .cfg_replay_timeout (link_replay_timeout[6]),
    .evt_crc_error      (link_crc_error[6]),
    .evt_nak_sent       (link_nak_sent[6]),
    .evt_replay         (link_replay[6]),
    .status_active      (link_active[6]),
    .status_wait        (link_wait[6]),
    .mbist_cmd_valid    (pair_cmd_valid[3]),
    .mbist_cmd_we       (pair_cmd_we[3]),
    .mbist_cmd_addr     (pair_cmd_addr[3]),
    .mbist_cmd_inv      (pair_cmd_inv[3]),
    .mbist_cmd_checker  (pair_cmd_checker[3]),
    .mbist_fail         (link_mbist_fail[6]),
    .scan_in            (scan_in[55:48]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[55:48]),
    .rdret_in           (rdret_chain[5]),
    .rdret_out          (rdret_chain[6])
  );

  d2d_link u_link7 (
    .clk                (clk),
    .rst_n              (rst_n_pair[3]),
    .phy_rx_data        (phy7_rx_data),
    .phy_rx_valid       (phy7_rx_valid),
    .phy_link_up        (phy7_link_up),
    .phy_tx_data        (phy7_tx_data),
    .phy_tx_valid       (phy7_tx_valid),
    .txl_data           (txl7_data),
    .txl_valid          (txl7_valid),
    .txl_first          (txl7_first),
    .txl_ready          (txl7_ready),
    .dlv_data           (dlv_data[7]),
    .dlv_valid          (dlv_valid[7]),
    .dlv_last           (dlv_last[7]),
    .dlv_half           (dlv_half[7]),
    .dlv_stack          (dlv_stack[7]),
    .dlv_req            (dlv_req[7]),
    .dlv_grant          (dlv_grant[7]),
    .cfg_enable         (link_enable[7]),
    .cfg_ack_interval   (link_ack_interval[7]),
    .cfg_replay_timeout (link_replay_timeout[7]),
    .evt_crc_error      (link_crc_error[7]),
    .evt_nak_sent       (link_nak_sent[7]),
    .evt_replay         (link_replay[7]),
    .status_active      (link_active[7]),
    .status_wait        (link_wait[7]),
    .mbist_cmd_valid    (pair_cmd_valid[3]),
    .mbist_cmd_we       (pair_cmd_we[3]),
    .mbist_cmd_addr     (pair_cmd_addr[3]),
    .mbist_cmd_inv      (pair_cmd_inv[3]),
    .mbist_cmd_checker  (pair_cmd_checker[3]),
    .mbist_fail         (link_mbist_fail[7]),
    .scan_in            (scan_in[63:56]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_out           (scan_out[63:56]),
    .rdret_in           (rdret_chain[6]),
    .rdret_out          (rdret_out)
  );

endmodule
