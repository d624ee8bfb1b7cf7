`timescale 1ns / 1ps

module regs_tb;

  logic clk = 1'b0;
  logic clk_axi_en = 1'b0;
  logic scan_en;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // register clock enable, high in every second cycle, changed while clk is low
  always @(negedge clk) begin
    clk_axi_en <= !scan_en && !clk_axi_en;
  end

  logic        clk_axi;
  logic        rst_n_middle;
  logic [3:0]  rst_n_pair;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic [7:0]       cfg_enable;
  logic [7:0][7:0]  cfg_ack_interval;
  logic [7:0][15:0] cfg_replay_timeout;
  logic             mbist_start;
  logic             mbist_start_taken = 1'b0;
  logic [7:0][2:0]  counter_clear;

  logic             mbist_busy = 1'b0;
  logic             mbist_done = 1'b0;
  logic             mbist_fail = 1'b0;
  logic [4:0]       mbist_fail_macro = '0;
  logic [7:0]       mbist_fail_addr = '0;
  logic [12:0]      mbist_cycles = '0;
  logic [7:0]       status_active = '0;
  logic [7:0]       status_wait = '0;

  logic [7:0]       evt_crc_error = '0;
  logic [7:0]       evt_nak_sent = '0;
  logic [7:0]       evt_replay = '0;
  logic [7:0][31:0] crc_errors;
  logic [7:0][31:0] naks_sent;
  logic [7:0][31:0] replays;

  top_clocks u_clocks (
    .clk          (clk),
    .clk_axi_en   (clk_axi_en),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .clk_axi      (clk_axi),
    .rst_n_middle (rst_n_middle),
    .rst_n_pair   (rst_n_pair)
  );

  top_regs #(
    .CYCLE_BITS (13)
  ) dut (
    .clk_axi   (clk_axi),
    .axi_rst_n (axi_rst_n),
    .*
  );

  top_events u_events (
    .clk           (clk),
    .rst_n         (rst_n_middle),
    .evt_crc_error (evt_crc_error),
    .evt_nak_sent  (evt_nak_sent),
    .evt_replay    (evt_replay),
    .clear_request (counter_clear),
    .crc_errors    (crc_errors),
    .naks_sent     (naks_sent),
    .replays       (replays)
  );

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] SCRATCH        = 12'h004;
  localparam logic [11:0] MBIST_CTRL     = 12'h010;
  localparam logic [11:0] MBIST_STATUS   = 12'h014;
  localparam logic [11:0] MBIST_CYCLES   = 12'h018;
  localparam logic [11:0] LINK_CFG       = 12'h100;
  localparam logic [11:0] REPLAY_TIMEOUT = 12'h104;
  localparam logic [11:0] CRC_ERRORS     = 12'h108;
  localparam logic [11:0] NAKS_SENT      = 12'h10C;
  localparam logic [11:0] REPLAYS        = 12'h110;
  localparam logic [11:0] LINK_STATUS    = 12'h114;
  localparam logic [11:0] COUNTER_CLEAR  = 12'h118;

  function automatic logic [11:0] link_reg(logic [11:0] base, int n);
    return base + 12'(32 * n);
  endfunction

  int failures = 0;
  int axi_cycle = 0;
  int mbist_requests = 0;
  int read_latency = -1;
  logic mbist_start_before = 1'b0;

  always @(posedge clk_axi) begin
    axi_cycle++;
    mbist_requests += int'(mbist_start && !mbist_start_before);
    mbist_start_before = mbist_start;
  end

  // sequencer side of the start handshake
  always @(posedge clk) begin
    mbist_start_taken <= rst_n_middle && mbist_start;
  end

  task automatic check(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("BENCH FAIL %s: 0x%08h, expected 0x%08h", what, seen, wanted);
      failures++;
    end else begin
      $display("%s: 0x%08h", what, seen);
    end
  endtask

  // axi handshakes, inputs change just after the edge
  task automatic axi_step();
    @(posedge clk_axi);
    #0.1;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    bit aw_done = 0;
    bit w_done = 0;
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge clk_axi);
      aw_done |= s_axi_awready;
      w_done  |= s_axi_wready;
      #0.1;
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    while (!s_axi_bvalid) axi_step();
    check($sformatf("write 0x%03h response", addr), 32'(s_axi_bresp), 32'd0);
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    int accepted;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do begin
      @(posedge clk_axi);
    end while (!s_axi_arready);
    accepted = axi_cycle;
    #0.1 s_axi_arvalid = 1'b0;
    do begin
      @(posedge clk_axi);
    end while (!s_axi_rvalid);
    read_latency = axi_cycle - accepted;
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) begin
      $display("BENCH FAIL read 0x%03h response %0d", addr, s_axi_rresp);
      failures++;
    end
    #0.1 s_axi_rready = 1'b0;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] wanted);
    logic [31:0] data;
    read_reg(addr, data);
    check($sformatf("read 0x%03h", addr), data, wanted);
  endtask

  // a write and a read accepted in the same cycle, then a read accepted in
  // the cycle in which the write lands
  task automatic write_and_read(logic [11:0] addr, logic [31:0] data, logic [31:0] old_value, logic [31:0] new_value,
                                logic [31:0] later_value);
    logic [31:0] first;
    logic [31:0] second;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) axi_step();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_araddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    @(posedge clk_axi);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      $display("BENCH FAIL write and read of 0x%03h not accepted together", addr);
      failures++;
    end
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) axi_step();
    first = s_axi_rdata;
    axi_step();
    s_axi_rready = 1'b0;
    check($sformatf("read 0x%03h beside its write", addr), first, old_value);
    expect_reg(addr, new_value);
    s_axi_bready = 1'b0;
    if (s_axi_bvalid) axi_step();

    // second case: the read is accepted one cycle after the write
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) axi_step();
    s_axi_wdata   = ~data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    @(posedge clk_axi);
    if (!s_axi_arready) begin
      $display("BENCH FAIL read of 0x%03h after its write not accepted", addr);
      failures++;
    end
    #0.1 s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) axi_step();
    second = s_axi_rdata;
    axi_step();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    check($sformatf("read 0x%03h a cycle after its write", addr), second, later_value);
  endtask

  task automatic pulse_events(int n, int crc, int nak, int replay);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      evt_crc_error[n] = i < crc;
      evt_nak_sent[n]  = i < nak;
      evt_replay[n]    = i < replay;
    end
    @(negedge clk);
    evt_crc_error[n] = 1'b0;
    evt_nak_sent[n]  = 1'b0;
    evt_replay[n]    = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    logic [31:0] data;
    int ready_during_reset;

    if (!$value$plusargs("scan_en=%d", scan_en)) begin
      scan_en = 1'b0;
    end
    $display("scan_en %0d", scan_en);

    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) axi_step();

    // reset values
    expect_reg(ID, 32'hD2D0_0001);
    $display("read latency %0d clk_axi cycles from address to rvalid", read_latency);
    if (read_latency != 3) begin
      $display("BENCH FAIL read latency %0d, expected 3", read_latency);
      failures++;
    end
    expect_reg(SCRATCH, 32'd0);
    expect_reg(MBIST_CTRL, 32'd0);
    expect_reg(MBIST_STATUS, 32'd0);
    expect_reg(MBIST_CYCLES, 32'd0);
    for (int n = 0; n < 8; n++) begin
      expect_reg(link_reg(LINK_CFG, n), 32'h0000_0801);
      expect_reg(link_reg(REPLAY_TIMEOUT, n), 32'h0000_0400);
      expect_reg(link_reg(CRC_ERRORS, n), 32'd0);
      expect_reg(link_reg(NAKS_SENT, n), 32'd0);
      expect_reg(link_reg(REPLAYS, n), 32'd0);
      expect_reg(link_reg(LINK_STATUS, n), 32'd0);
      expect_reg(link_reg(COUNTER_CLEAR, n), 32'd0);
      expect_reg(link_reg(COUNTER_CLEAR, n) + 12'h4, 32'd0);
    end
    expect_reg(12'h008, 32'd0);
    expect_reg(12'h0FC, 32'd0);
    expect_reg(12'h200, 32'd0);
    expect_reg(12'hFFC, 32'd0);
    check("cfg_enable", 32'(cfg_enable), 32'hFF);
    check("cfg_ack_interval link 5", 32'(cfg_ack_interval[5]), 32'h08);
    check("cfg_replay_timeout link 2", 32'(cfg_replay_timeout[2]), 32'h400);

    // levels from the clk side
    mbist_busy = 1'b1;
    mbist_fail = 1'b1;
    mbist_fail_macro = 5'h15;
    mbist_fail_addr = 8'hA7;
    mbist_cycles = 13'h1ABC;
    status_active = 8'b1010_0101;
    status_wait = 8'b0110_0000;
    expect_reg(MBIST_STATUS, 32'h00A7_1505);
    expect_reg(MBIST_CYCLES, 32'h0000_1ABC);
    expect_reg(link_reg(LINK_STATUS, 5), 32'd3);
    expect_reg(link_reg(LINK_STATUS, 6), 32'd2);
    expect_reg(link_reg(LINK_STATUS, 7), 32'd1);

    // scratch with strobes
    write_reg(SCRATCH, 32'hAABB_CCDD, 4'b1111);
    expect_reg(SCRATCH, 32'hAABB_CCDD);
    write_reg(SCRATCH, 32'h1122_3344, 4'b0101);
    expect_reg(SCRATCH, 32'hAA22_CC44);
    write_reg(SCRATCH, 32'h5566_7788, 4'b1000);
    expect_reg(SCRATCH, 32'h5522_CC44);
    write_reg(SCRATCH, 32'hFFFF_FFFF, 4'b0000);
    expect_reg(SCRATCH, 32'h5522_CC44);

    // link configuration with strobes
    write_reg(link_reg(LINK_CFG, 3), 32'hFFFF_5600, 4'b0010);
    expect_reg(link_reg(LINK_CFG, 3), 32'h0000_5601);
    write_reg(link_reg(LINK_CFG, 3), 32'h0000_FF00, 4'b0001);
    expect_reg(link_reg(LINK_CFG, 3), 32'h0000_5600);
    write_reg(link_reg(REPLAY_TIMEOUT, 6), 32'hFFFF_1234, 4'b1111);
    expect_reg(link_reg(REPLAY_TIMEOUT, 6), 32'h0000_1234);
    write_reg(link_reg(REPLAY_TIMEOUT, 6), 32'h0000_9900, 4'b0010);
    expect_reg(link_reg(REPLAY_TIMEOUT, 6), 32'h0000_9934);
    check("cfg_enable", 32'(cfg_enable), 32'hF7);
    check("cfg_ack_interval link 3", 32'(cfg_ack_interval[3]), 32'h56);
    check("cfg_replay_timeout link 6", 32'(cfg_replay_timeout[6]), 32'h9934);
    expect_reg(link_reg(LINK_CFG, 2), 32'h0000_0801);
    expect_reg(link_reg(REPLAY_TIMEOUT, 7), 32'h0000_0400);

    // same-cycle write and read return the old value
    write_and_read(SCRATCH, 32'h0BAD_F00D, 32'h5522_CC44, 32'h0BAD_F00D, 32'hF452_0FF2);
    write_and_read(link_reg(LINK_CFG, 4), 32'h0000_2000, 32'h0000_0801, 32'h0000_2000, 32'h0000_DF01);
    write_and_read(link_reg(REPLAY_TIMEOUT, 1), 32'h0000_0077, 32'h0000_0400, 32'h0000_0077, 32'h0000_FF88);

    // counters
    pulse_events(2, 5, 7, 3);
    pulse_events(7, 40, 1, 0);
    expect_reg(link_reg(CRC_ERRORS, 2), 32'd5);
    expect_reg(link_reg(NAKS_SENT, 2), 32'd7);
    expect_reg(link_reg(REPLAYS, 2), 32'd3);
    expect_reg(link_reg(CRC_ERRORS, 7), 32'd40);
    expect_reg(link_reg(NAKS_SENT, 7), 32'd1);
    expect_reg(link_reg(REPLAYS, 7), 32'd0);
    expect_reg(link_reg(CRC_ERRORS, 3), 32'd0);
    write_reg(link_reg(COUNTER_CLEAR, 2), 32'h0000_0002, 4'b0000);
    repeat (4) @(posedge clk);
    expect_reg(link_reg(CRC_ERRORS, 2), 32'd5);
    expect_reg(link_reg(NAKS_SENT, 2), 32'd0);
    expect_reg(link_reg(REPLAYS, 2), 32'd3);
    expect_reg(link_reg(CRC_ERRORS, 7), 32'd40);
    write_reg(link_reg(COUNTER_CLEAR, 2), 32'h0000_0005, 4'b1111);
    pulse_events(2, 2, 0, 1);
    expect_reg(link_reg(CRC_ERRORS, 2), 32'd2);
    expect_reg(link_reg(REPLAYS, 2), 32'd1);

    // memory-test start, one request per write with bit 0 set
    mbist_requests = 0;
    write_reg(MBIST_CTRL, 32'd1, 4'b0000);
    write_reg(MBIST_CTRL, 32'd0, 4'b1111);
    repeat (3) axi_step();
    check("mbist_start requests", 32'(mbist_requests), 32'd1);
    check("mbist_start after the requests", 32'(mbist_start), 32'd0);

    // a read waiting for rready keeps its data
    s_axi_araddr  = SCRATCH;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_axi);
    end while (!s_axi_arready);
    #0.1 s_axi_arvalid = 1'b0;
    repeat (8) axi_step();
    check("rvalid held", 32'(s_axi_rvalid), 32'd1);
    check("rdata held", s_axi_rdata, 32'hF452_0FF2);
    check("arready while rvalid", 32'(s_axi_arready), 32'd0);
    s_axi_rready = 1'b1;
    axi_step();
    s_axi_rready = 1'b0;

    // register reset
    axi_rst_n = 1'b0;
    ready_during_reset = 0;
    axi_step();
    for (int i = 0; i < 4; i++) begin
      @(posedge clk_axi);
      ready_during_reset += int'(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid);
      #0.1;
    end
    check("ready or valid during reset", 32'(ready_during_reset), 32'd0);
    axi_rst_n = 1'b1;
    axi_step();
    expect_reg(SCRATCH, 32'd0);
    expect_reg(link_reg(LINK_CFG, 3), 32'h0000_0801);
    expect_reg(link_reg(REPLAY_TIMEOUT, 6), 32'h0000_0400);
    expect_reg(link_reg(CRC_ERRORS, 7), 32'd40);
    check("cfg_enable after reset", 32'(cfg_enable), 32'hFF);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
