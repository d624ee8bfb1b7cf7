`timescale 1ns / 1ps

module mbist_start_tb;

  logic clk = 1'b0;
  logic clk_axi_en = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic mbist_mode = 1'b1;

  always #0.5 clk = ~clk;

  always @(negedge clk) begin
    clk_axi_en <= !clk_axi_en;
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
  logic [7:0][2:0]  counter_clear;
  logic [7:0][31:0] crc_errors = '0;
  logic [7:0][31:0] naks_sent = '0;
  logic [7:0][31:0] replays = '0;
  logic [7:0]       status_active = '0;
  logic [7:0]       status_wait = '0;

  logic             mbist_start;
  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_fail;
  logic [4:0]       mbist_fail_macro;
  logic [7:0]       mbist_fail_addr;
  logic [12:0]      mbist_cycles;

  logic             cmd_valid;
  logic             cmd_we;
  logic [7:0]       cmd_addr;
  logic             cmd_inv;
  logic             cmd_checker;
  logic [31:0]      fail_in = '0;

  // start handshake, joined by name
  logic             start_taken;
  logic             mbist_start_taken;

  assign mbist_start_taken = start_taken;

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
  ) u_regs (
    .*
  );

  top_mbist #(
    .FAIL_LATENCY (8),
    .CYCLE_BITS   (13)
  ) u_mbist (
    .rst_n         (rst_n_middle),
    .start_request (mbist_start),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .fail_macro    (mbist_fail_macro),
    .fail_addr     (mbist_fail_addr),
    .cycles        (mbist_cycles),
    .*
  );

  localparam logic [11:0] MBIST_CTRL   = 12'h010;
  localparam logic [11:0] MBIST_STATUS = 12'h014;
  localparam logic [11:0] MBIST_CYCLES = 12'h018;

  int   failures = 0;
  int   cycle = 0;
  int   done_rise = -1;
  logic done_before = 1'b0;

  always @(posedge clk) begin
    if (mbist_done && !done_before && done_rise < 0) begin
      done_rise = cycle;
    end
    done_before = mbist_done;
    cycle++;
  end

  task automatic check(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("BENCH FAIL %s: 0x%08h, expected 0x%08h", what, seen, wanted);
      failures++;
    end else begin
      $display("%s: 0x%08h", what, seen);
    end
  endtask

  task automatic axi_step();
    @(posedge clk_axi);
    #0.1;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    bit aw_done = 0;
    bit w_done = 0;
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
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
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do begin
      @(posedge clk_axi);
    end while (!s_axi_arready);
    #0.1 s_axi_arvalid = 1'b0;
    do begin
      @(posedge clk_axi);
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    #0.1 s_axi_rready = 1'b0;
  endtask

  // BUSY once the reset pipeline has let go, then DONE polled until the limit
  task automatic expect_march(string what, int from_cycle, int limit);
    logic [31:0] status;
    repeat (10) axi_step();
    read_reg(MBIST_STATUS, status);
    check($sformatf("%s status while running", what), status, 32'h1);
    while (!status[1] && cycle - from_cycle < 6000) begin
      repeat (100) axi_step();
      read_reg(MBIST_STATUS, status);
    end
    check($sformatf("%s status at the end", what), status, 32'h2);
    read_reg(MBIST_CYCLES, status);
    check($sformatf("%s cycles", what), status, 32'd5130);
    if (done_rise < 0) begin
      $display("BENCH FAIL %s: no done in 6000 cycles", what);
      failures++;
    end else if (done_rise - from_cycle > limit) begin
      $display("BENCH FAIL %s: done %0d cycles after cycle %0d, limit %0d", what, done_rise - from_cycle, from_cycle, limit);
      failures++;
    end else begin
      $display("%s done %0d cycles after cycle %0d", what, done_rise - from_cycle, from_cycle);
    end
  endtask

  initial begin
    int reset_end;

    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) axi_step();

    // start out of reset
    write_reg(MBIST_CTRL, 32'h1);
    expect_march("start", cycle, 5200);

    // start written while rst_n alone holds the sequencer
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        #0.1 rst_n = 1'b1;
        reset_end = cycle;
        done_rise = -1;
      end
      begin
        wait (!rst_n_middle);
        write_reg(MBIST_CTRL, 32'h1);
        $display("write response %0s rst_n returned", rst_n ? "after" : "before");
      end
    join
    expect_march("start during rst_n", reset_end, 5200);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
