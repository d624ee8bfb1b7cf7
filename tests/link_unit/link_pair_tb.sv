module link_pair_tb;

  localparam int LINKS = 4;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // links 0 and 1 form pair a, 2 and 3 pair b; link k talks to link k ^ 2
  logic [LINKS-1:0][511:0] phy_tx_data;
  logic [LINKS-1:0]        phy_tx_valid;
  logic [LINKS-1:0][511:0] phy_rx_data;
  logic [LINKS-1:0]        phy_rx_valid;
  logic [LINKS-1:0]        link_up;
  logic [LINKS-1:0][511:0] txl_data;
  logic [LINKS-1:0]        txl_valid;
  logic [LINKS-1:0]        txl_first;
  logic [LINKS-1:0]        txl_ready;
  logic [LINKS-1:0][511:0] dlv_data;
  logic [LINKS-1:0]        dlv_valid;
  logic [LINKS-1:0]        dlv_last;
  logic [LINKS-1:0]        dlv_half;
  logic [LINKS-1:0]        dlv_stack;
  logic [LINKS-1:0][1:0]   dlv_req;
  logic [LINKS-1:0][1:0]   dlv_grant;
  logic [LINKS-1:0]        evt_crc_error;
  logic [LINKS-1:0]        evt_nak_sent;
  logic [LINKS-1:0]        evt_replay;
  logic [LINKS-1:0]        status_active;
  logic [LINKS-1:0]        status_wait;
  logic [LINKS-1:0][7:0]   ack_interval;
  logic [LINKS-1:0][15:0]  replay_timeout;
  logic [LINKS-1:0][287:0] rdret_out;
  logic [LINKS-1:0][3:0]   mbist_fail;
  logic [LINKS-1:0][7:0]   scan_out;

  logic [3:0][511:0] fab_data;
  logic [3:0]        fab_valid;
  logic [3:0]        fab_last;
  logic [3:0]        fab_half;
  logic [3:0]        fab_link;

  for (genvar k = 0; k < LINKS; k++) begin : gen_link
    d2d_link u_link (
      .clk                (clk),
      .rst_n              (rst_n),
      .phy_rx_data        (phy_rx_data[k]),
      .phy_rx_valid       (phy_rx_valid[k]),
      .phy_link_up        (link_up[k]),
      .phy_tx_data        (phy_tx_data[k]),
      .phy_tx_valid       (phy_tx_valid[k]),
      .txl_data           (txl_data[k]),
      .txl_valid          (txl_valid[k]),
      .txl_first          (txl_first[k]),
      .txl_ready          (txl_ready[k]),
      .dlv_data           (dlv_data[k]),
      .dlv_valid          (dlv_valid[k]),
      .dlv_last           (dlv_last[k]),
      .dlv_half           (dlv_half[k]),
      .dlv_stack          (dlv_stack[k]),
      .dlv_req            (dlv_req[k]),
      .dlv_grant          (dlv_grant[k]),
      .cfg_enable         (1'b1),
      .cfg_ack_interval   (ack_interval[k]),
      .cfg_replay_timeout (replay_timeout[k]),
      .evt_crc_error      (evt_crc_error[k]),
      .evt_nak_sent       (evt_nak_sent[k]),
      .evt_replay         (evt_replay[k]),
      .status_active      (status_active[k]),
      .status_wait        (status_wait[k]),
      .mbist_cmd_valid    (1'b0),
      .mbist_cmd_we       (1'b0),
      .mbist_cmd_addr     (8'd0),
      .mbist_cmd_inv      (1'b0),
      .mbist_cmd_checker  (1'b0),
      .mbist_fail         (mbist_fail[k]),
      .scan_in            (8'd0),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .mbist_mode         (1'b0),
      .scan_out           (scan_out[k]),
      .rdret_in           (288'd0),
      .rdret_out          (rdret_out[k])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : gen_pair
    top_switch_pair u_switch (
      .clk       (clk),
      .rst_n     (rst_n),
      .dlv_data  (dlv_data[2*p+1:2*p]),
      .dlv_valid (dlv_valid[2*p+1:2*p]),
      .dlv_last  (dlv_last[2*p+1:2*p]),
      .dlv_half  (dlv_half[2*p+1:2*p]),
      .dlv_stack (dlv_stack[2*p+1:2*p]),
      .dlv_req   (dlv_req[2*p+1:2*p]),
      .dlv_grant (dlv_grant[2*p+1:2*p]),
      .fab_data  (fab_data[2*p+1:2*p]),
      .fab_valid (fab_valid[2*p+1:2*p]),
      .fab_last  (fab_last[2*p+1:2*p]),
      .fab_half  (fab_half[2*p+1:2*p]),
      .fab_link  (fab_link[2*p+1:2*p])
    );
  end

  // settings
  int  mode;          // 0 parked, 1 exchanging, 2 one stack, 3 random stacks
  int  offer_pct;
  int  error_per_mille;
  int  flits;
  int  cycle;
  int  failures;
  logic [LINKS-1:0] corrupt_next;
  logic [LINKS-1:0] sending;

  function automatic logic stack_of(int k, int n);
    case (mode)
      0: return k[0];
      1: return n[0] ^ k[0];
      2: return 1'b0;
      default: return (((n * 7 + k * 3) >> 1) & 1) != 0;
    endcase
  endfunction

  function automatic logic [511:0] payload(int k, int n, int b);
    logic [511:0] word;
    for (int w = 0; w < 16; w++) begin
      word[32*w +: 32] = 32'h9E3779B9 * (k * 4096 + n * 64 + b * 16 + w + 1) ^ 32'h5A5A1234;
    end
    return word;
  endfunction

  function automatic logic [511:0] expected_beat(int k, int n, int b);
    logic [511:0] word;
    word = payload(k, n, b);
    if (b == 0) begin
      word[0]     = 1'b1;
      word[1]     = 1'b0;
      word[2]     = stack_of(k, n);
      word[15:8]  = n[7:0];
    end
    return word;
  endfunction

  function automatic logic [511:0] compare_mask(int b);
    logic [511:0] mask;
    mask = '1;
    if (b == 0) begin
      mask[23:16] = 8'd0;
    end
    if (b[0]) begin
      mask[511:496] = 16'd0;
    end
    return mask;
  endfunction

  // channel: link k receives what link k ^ 2 sends
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      phy_rx_valid[k] = phy_tx_valid[k ^ 2];
    end
  end

  logic [LINKS-1:0][511:0] flip;

  always @(negedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      flip[k] = '0;
      if (phy_tx_valid[k ^ 2] && (corrupt_next[k] || (error_per_mille > 0 && $urandom_range(999) < error_per_mille))) begin
        flip[k][$urandom_range(511)] = 1'b1;
        corrupt_next[k] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      phy_rx_data[k] = phy_tx_data[k ^ 2] ^ flip[k];
    end
  end

  // transmit layers
  int sent [LINKS];
  int beat [LINKS];

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (rst_n && txl_valid[k] && txl_ready[k]) begin
        if (beat[k] == 3) begin
          beat[k] = 0;
          sent[k] = sent[k] + 1;
        end else begin
          beat[k] = beat[k] + 1;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      txl_valid[k] = sending[k] && sent[k] < flits && ($urandom_range(99) < offer_pct);
      txl_first[k] = beat[k] == 0;
      txl_data[k]  = payload(k, sent[k], beat[k]);
      if (beat[k] == 0) begin
        txl_data[k][2] = stack_of(k, sent[k]);
      end
    end
  end

  // fabric checker, halves of each link in order
  int got [LINKS];
  int got_half [LINKS];
  int pending_link [4];
  int delivered_beats [LINKS];
  logic [3:0] in_half;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (fab_valid[s]) begin
          int dest;
          int src;
          int b;
          dest = (s / 2) * 2 + int'(fab_link[s]);
          src  = dest ^ 2;
          b    = got_half[dest] * 2 + int'(fab_last[s]);
          delivered_beats[dest]++;
          if (fab_last[s] != in_half[s]) begin
            $display("BENCH FAIL cycle %0d port %0d last out of step", cycle, s);
            failures++;
          end
          if (fab_half[s] != got_half[dest][0] || (s % 2) != int'(stack_of(src, got[dest]))) begin
            $display("BENCH FAIL cycle %0d link %0d flit %0d half %0d on port %0d half flag %0d",
                     cycle, dest, got[dest], got_half[dest], s, fab_half[s]);
            failures++;
          end
          if (((fab_data[s] ^ expected_beat(src, got[dest], b)) & compare_mask(b)) != '0) begin
            $display("BENCH FAIL cycle %0d link %0d flit %0d beat %0d data", cycle, dest, got[dest], b);
            failures++;
          end
          in_half[s] = !fab_last[s];
          if (fab_last[s]) begin
            if (got_half[dest] == 1) begin
              got_half[dest] = 0;
              got[dest]++;
            end else begin
              got_half[dest] = 1;
            end
          end
        end
      end
    end
  end

  // events
  int crc_errors [LINKS];
  int naks [LINKS];
  int replays [LINKS];

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (rst_n) begin
        crc_errors[k] += int'(evt_crc_error[k]);
        naks[k]       += int'(evt_nak_sent[k]);
        replays[k]    += int'(evt_replay[k]);
      end
    end
  end

  bit trace;

  always @(negedge clk) begin
    if (trace) begin
      $display("c%0d tx0 %b rx2 %b/%0d s2 %b push %b req %b gr %b dlv %b/%b fab %b | rx0 %b %b nakv %b ce %b tag %b e0 %b tx0 %b rdy %b",
               cycle, phy_tx_valid[0], phy_rx_valid[2], gen_link[2].u_link.beat_index,
               gen_link[2].u_link.u_rx_check.check_valid, gen_link[2].u_link.push, dlv_req[2], dlv_grant[2],
               dlv_valid[2], dlv_last[2], fab_valid[2],
               phy_rx_valid[0], phy_rx_data[0][1:0], gen_link[0].u_link.rx_nak_valid,
               gen_link[0].u_link.mem_ce, gen_link[0].u_link.u_retry_ctrl.tag_valid,
               gen_link[0].u_link.u_tx_egress.select_valid, phy_tx_valid[0], txl_ready[0]);
    end
  end

  // cycle stamps, taken from the values of the cycle that ends at this edge
  int rx_count [LINKS];
  logic [LINKS-1:0][1:0] rx_head;
  int half0_end [LINKS];
  int nak_end [LINKS];
  int ctrl_end [LINKS];
  int accept_first [LINKS];
  int tx_first [LINKS];
  int tx_after_nak [LINKS];
  int ready_rise [LINKS];
  int fab_first [LINKS];
  logic [LINKS-1:0] ready_before;

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!rst_n) begin
        rx_count[k] = 0;
        accept_first[k] = -1;
        tx_first[k] = -1;
        fab_first[k] = -1;
        tx_after_nak[k] = -1;
        half0_end[k] = -1;
        nak_end[k] = -1;
        ctrl_end[k] = -1;
        ready_rise[k] = -1;
      end else begin
        if (phy_rx_valid[k]) begin
          if (rx_count[k] % 4 == 0) begin
            rx_head[k] = phy_rx_data[k][1:0];
          end
          if (rx_count[k] % 4 == 1) begin
            if (rx_head[k] == 2'b01) half0_end[k] = cycle;
            if (rx_head[k] == 2'b10) begin
              nak_end[k] = cycle;
              tx_after_nak[k] = -1;
            end
            if (rx_head[k][0] == 1'b0) ctrl_end[k] = cycle;
          end
          rx_count[k]++;
        end
        if (txl_valid[k] && txl_ready[k] && accept_first[k] < 0) accept_first[k] = cycle;
        if (phy_tx_valid[k] && tx_first[k] < 0) tx_first[k] = cycle;
        if (phy_tx_valid[k] && nak_end[k] >= 0 && tx_after_nak[k] < 0) tx_after_nak[k] = cycle;
        if (txl_ready[k] && !ready_before[k]) ready_rise[k] = cycle;
      end
      ready_before[k] = txl_ready[k];
    end
    for (int s = 0; s < 4; s++) begin
      if (rst_n && fab_valid[s] && !fab_last[s] && fab_first[(s / 2) * 2 + int'(fab_link[s])] < 0) begin
        fab_first[(s / 2) * 2 + int'(fab_link[s])] = cycle;
      end
    end
    cycle++;
  end

  task automatic reset_all();
    rst_n = 1'b0;
    sending = '0;
    corrupt_next = '0;
    for (int k = 0; k < LINKS; k++) begin
      sent[k] = 0;
      beat[k] = 0;
      got[k] = 0;
      got_half[k] = 0;
      crc_errors[k] = 0;
      naks[k] = 0;
      replays[k] = 0;
      delivered_beats[k] = 0;
      ack_interval[k] = 8'd8;
      replay_timeout[k] = 16'h400;
    end
    in_half = '0;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_equal(string what, int seen, int wanted);
    if (seen != wanted) begin
      $display("BENCH FAIL %s: %0d, expected %0d", what, seen, wanted);
      failures++;
    end else begin
      $display("%s: %0d", what, seen);
    end
  endtask

  // latency checks on link 0 toward link 2
  task automatic latency_test();
    int mark;
    mode = 0;
    offer_pct = 100;
    error_per_mille = 0;
    flits = 1;
    reset_all();
    sending[0] = 1'b1;
    repeat (40) @(posedge clk);
    expect_equal("txl to phy_tx cycles", tx_first[0] - accept_first[0], 3);
    expect_equal("rx release cycles", fab_first[2] - half0_end[2], 5);
    expect_equal("flits delivered", got[2], 1);

    // corrupted flit: nak from link 2 and replay by link 0
    flits = 2;
    corrupt_next[2] = 1'b1;
    repeat (60) @(posedge clk);
    expect_equal("nak to replay cycles", tx_after_nak[0] - nak_end[0], 8);
    expect_equal("flits delivered after replay", got[2], 2);
    expect_equal("crc errors at link 2", crc_errors[2], 1);
    expect_equal("naks sent by link 2", naks[2], 1);
    expect_equal("replays by link 0", replays[0], 1);

    // lost nak, covered by the replay timer
    replay_timeout[0] = 16'd100;
    flits = 3;
    corrupt_next[2] = 1'b1;
    wait (phy_tx_valid[2] && phy_tx_data[2][1:0] == 2'b10);
    corrupt_next[0] = 1'b1;
    repeat (200) @(posedge clk);
    expect_equal("flits delivered after timer replay", got[2], 3);
    expect_equal("replays by link 0 with timer", replays[0], 2);
    expect_equal("crc errors at link 0", crc_errors[0], 1);
    replay_timeout[0] = 16'h400;

    // full window, opened by an ack control flit
    ack_interval[2] = 8'd255;
    flits = 200;
    repeat (100) @(posedge clk);
    wait (!txl_ready[0]);
    mark = cycle;
    @(posedge clk);
    expect_equal("outstanding at full window", int'(gen_link[0].u_link.u_retry_ctrl.outstanding), 64);
    wait (ready_rise[0] > mark);
    repeat (2) @(posedge clk);
    expect_equal("ack to ready cycles", ready_rise[0] - ctrl_end[0], 5);
  endtask

  task automatic traffic_test(int test_mode, int offer, int errors, int count, int min_rate);
    int start_cycle;
    int done_cycle;
    mode = test_mode;
    offer_pct = offer;
    error_per_mille = errors;
    flits = count;
    reset_all();
    sending = '1;
    start_cycle = cycle;
    for (int i = 0; i < count * 200 + 5000; i++) begin
      @(posedge clk);
      if (got[0] == count && got[1] == count && got[2] == count && got[3] == count) begin
        break;
      end
    end
    done_cycle = cycle;
    error_per_mille = 0;
    for (int k = 0; k < LINKS; k++) begin
      expect_equal($sformatf("link %0d flits delivered", k), got[k], count);
      $display("link %0d crc errors %0d naks %0d replays %0d", k, crc_errors[k], naks[k], replays[k]);
    end
    $display("cycles %0d for %0d flits per link, %0d beats per 100 cycles", done_cycle - start_cycle, count,
             count * 400 / (done_cycle - start_cycle));
    if (min_rate > 0 && count * 400 / (done_cycle - start_cycle) < min_rate) begin
      $display("BENCH FAIL rate below %0d", min_rate);
      failures++;
    end
  endtask

  logic [LINKS-1:0] ctrl_start;

  for (genvar k = 0; k < LINKS; k++) begin : gen_ctrl
    assign ctrl_start[k] = gen_link[k].u_link.ctrl_valid && gen_link[k].u_link.ctrl_beat == 2'd0;
  end

  // ack interval 0 at full rate both ways, no beat on txl may be refused
  // links 2 and 3 start a few cycles after 0 and 1, so the received acks
  // fall at every phase of the transmitted flits
  task automatic ack_test(int count, int offset);
    int first_take [LINKS];
    int last_take [LINKS];
    int taken [LINKS];
    int ctrl_flits [LINKS];
    mode = 0;
    offer_pct = 100;
    error_per_mille = 0;
    flits = count;
    reset_all();
    for (int k = 0; k < LINKS; k++) begin
      ack_interval[k] = 8'd0;
      first_take[k] = -1;
      taken[k] = 0;
      ctrl_flits[k] = 0;
    end
    sending = 4'b0011;
    for (int i = 0; i < count * 8 + 500; i++) begin
      if (i == offset) begin
        sending = '1;
      end
      @(posedge clk);
      for (int k = 0; k < LINKS; k++) begin
        if (txl_valid[k] && txl_ready[k]) begin
          if (first_take[k] < 0) first_take[k] = cycle;
          last_take[k] = cycle;
          taken[k]++;
        end
        if (ctrl_start[k]) begin
          ctrl_flits[k]++;
        end
      end
      if (got[0] == count && got[1] == count && got[2] == count && got[3] == count) begin
        break;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      expect_equal($sformatf("offset %0d link %0d flits delivered", offset, k), got[k], count);
      expect_equal($sformatf("offset %0d link %0d txl beats taken", offset, k), taken[k], 4 * count);
      expect_equal($sformatf("offset %0d link %0d cycles from first to last beat", offset, k),
                   last_take[k] - first_take[k] + 1, 4 * count);
      $display("offset %0d link %0d ack control flits %0d", offset, k, ctrl_flits[k]);
    end
  endtask

  initial begin
    string test;
    link_up = '1;
    failures = 0;
    cycle = 0;
    trace = $test$plusargs("trace");
    flip = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "latency";
    end
    case (test)
      "latency":  latency_test();
      "parked":   traffic_test(0, 100, 0, 600, 95);
      "exchange": traffic_test(1, 100, 0, 600, 95);
      "onestack":   traffic_test(2, 100, 0, 300, 0);
      "errors":   traffic_test(3, 80, 3, 600, 0);
      "random":   traffic_test(3, 60, 0, 600, 0);
      "ackrate": begin
        for (int offset = 0; offset < 4; offset++) begin
          ack_test(300, offset);
        end
      end
      default:    failures++;
    endcase
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
