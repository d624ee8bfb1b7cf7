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
  logic [LINKS-1:0]        cfg_enable;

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
      .cfg_enable         (cfg_enable[k]),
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
  int  stack_flip_seq [LINKS];
  int  stack_flip_pct [LINKS];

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

  // flits made by the bench, for a receiver that must only drop them
  function automatic logic [15:0] crc16(logic [15:0] seed, logic [511:0] data, int bits);
    logic [15:0] state;
    logic        feedback;
    state = seed;
    for (int k = 0; k < bits / 8; k++) begin
      for (int j = 7; j >= 0; j--) begin
        feedback = state[15] ^ data[8 * k + j];
        state = {state[14:0], 1'b0} ^ (feedback ? 16'h8BB7 : 16'h0000);
      end
    end
    return state;
  endfunction

  function automatic logic [511:0] made_beat(int k, int n, logic [7:0] seq, int b);
    logic [3:0][511:0] beats;
    for (int i = 0; i < 4; i++) begin
      beats[i] = payload(k, n, i);
    end
    beats[0][0]     = 1'b1;
    beats[0][1]     = 1'b0;
    beats[0][2]     = 1'b0;
    beats[0][15:8]  = seq;
    beats[0][23:16] = 8'hFF;
    beats[1][511:496] = crc16(crc16(16'hFFFF, beats[0], 512), beats[1], 496);
    beats[3][511:496] = crc16(crc16({8'h01, seq}, beats[2], 512), beats[3], 496);
    return beats[b];
  endfunction

  // transmit checker, in every test: after every link clear the valid beats
  // on phy_tx form whole flits from beat 0, each half with its CRC, and the
  // first data flit has SEQ 0, since next_seq is 0 after a link clear (the
  // interface specification, Flit format, CRC, Transmitter and Link clear)
  int tx_count [LINKS];
  int tx_misses [LINKS];
  logic [LINKS-1:0][511:0] tx_head;
  logic [LINKS-1:0][511:0] tx_third;
  logic [LINKS-1:0] tx_data_seen;

  task automatic tx_miss(int k, string what);
    if (tx_misses[k] < 8) begin
      $display("BENCH FAIL cycle %0d link %0d phy_tx beat %0d after the link became active: %s",
               cycle, k, tx_count[k], what);
    end
    tx_misses[k]++;
    failures++;
  endtask

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!rst_n || !status_active[k]) begin
        tx_count[k] = 0;
        tx_data_seen[k] = 1'b0;
      end else if (phy_tx_valid[k]) begin
        case (tx_count[k] % 4)
          0: begin
            tx_head[k] = phy_tx_data[k];
            if (phy_tx_data[k][0] && !tx_data_seen[k]) begin
              tx_data_seen[k] = 1'b1;
              if (phy_tx_data[k][15:8] != 8'd0) begin
                tx_miss(k, $sformatf("first data flit with SEQ %0d", phy_tx_data[k][15:8]));
              end
            end
          end
          1: begin
            if (phy_tx_data[k][511:496] != crc16(crc16(16'hFFFF, tx_head[k], 512), phy_tx_data[k], 496)) begin
              tx_miss(k, "CRC of half 0");
            end
          end
          2: tx_third[k] = phy_tx_data[k];
          default: begin
            if (phy_tx_data[k][511:496] != crc16(crc16({8'h01, tx_head[k][15:8]}, tx_third[k], 512),
                                                 phy_tx_data[k], 496)) begin
              tx_miss(k, "CRC of half 1");
            end
          end
        endcase
        tx_count[k]++;
      end
    end
  end

  logic [LINKS-1:0]        inject_request;
  logic [LINKS-1:0]        inject;
  logic [LINKS-1:0][511:0] inject_data;
  int                      inject_first_seq;
  int                      inject_seqs;
  int                      inject_beats [LINKS];

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (rst_n && inject[k]) begin
        inject_beats[k]++;
      end
    end
  end

  // the request is taken here, so a flit starts with its beat 0
  always @(negedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      inject[k] = inject_request[k];
      if (inject[k]) begin
        int n;
        n = inject_beats[k] / 4;
        inject_data[k] = made_beat(k ^ 2, n, 8'(inject_first_seq + n % inject_seqs), inject_beats[k] % 4);
      end
    end
  end

  // channel: link k receives what link k ^ 2 sends, or the bench's flits
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      phy_rx_valid[k] = inject[k] || phy_tx_valid[k ^ 2];
    end
  end

  logic [LINKS-1:0][511:0] flip;
  int rx_count [LINKS];

  // the stack bit of a data flit flips on the wire, so it names the other
  // stack and fails its crc
  always @(negedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      flip[k] = '0;
      if (phy_tx_valid[k ^ 2] && (corrupt_next[k] || (error_per_mille > 0 && $urandom_range(999) < error_per_mille))) begin
        flip[k][$urandom_range(511)] = 1'b1;
        corrupt_next[k] = 1'b0;
      end
      if (phy_tx_valid[k ^ 2] && rx_count[k] % 4 == 0 && phy_tx_data[k ^ 2][0]) begin
        if (int'(phy_tx_data[k ^ 2][15:8]) == stack_flip_seq[k]) begin
          flip[k][2] = 1'b1;
          stack_flip_seq[k] = -1;
        end else if (stack_flip_pct[k] > 0 && $urandom_range(99) < stack_flip_pct[k]) begin
          flip[k][2] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      phy_rx_data[k] = inject[k] ? inject_data[k] : phy_tx_data[k ^ 2] ^ flip[k];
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
  logic [LINKS-1:0][1:0] rx_head;
  logic [LINKS-1:0][7:0] rx_seq;
  int half0_end [LINKS];
  int seq_end [LINKS][256];
  int fastest [LINKS];
  int slowest [LINKS];
  int stack_requests [LINKS][2];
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
        fastest[k] = 1000;
        slowest[k] = -1;
        stack_requests[k] = '{0, 0};
      end else begin
        if (phy_rx_valid[k]) begin
          if (rx_count[k] % 4 == 0) begin
            rx_head[k] = phy_rx_data[k][1:0];
            rx_seq[k]  = phy_rx_data[k][15:8];
          end
          if (rx_count[k] % 4 == 1) begin
            if (rx_head[k] == 2'b01) begin
              half0_end[k] = cycle;
              seq_end[k][rx_seq[k]] = cycle;
            end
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
        stack_requests[k][0] += int'(dlv_req[k][0]);
        stack_requests[k][1] += int'(dlv_req[k][1]);
      end
      ready_before[k] = txl_ready[k];
    end
    for (int s = 0; s < 4; s++) begin
      if (rst_n && fab_valid[s] && !fab_last[s] && fab_first[(s / 2) * 2 + int'(fab_link[s])] < 0) begin
        fab_first[(s / 2) * 2 + int'(fab_link[s])] = cycle;
      end
      // release time of every half 0, from the last receipt of its seq
      if (rst_n && fab_valid[s] && !fab_last[s] && !fab_half[s]) begin
        int dest;
        int wait_cycles;
        dest = (s / 2) * 2 + int'(fab_link[s]);
        wait_cycles = cycle - seq_end[dest][fab_data[s][15:8]];
        if (wait_cycles < fastest[dest]) fastest[dest] = wait_cycles;
        if (wait_cycles > slowest[dest]) slowest[dest] = wait_cycles;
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
      stack_flip_seq[k] = -1;
      stack_flip_pct[k] = 0;
      inject_beats[k] = 0;
      tx_misses[k] = 0;
    end
    cfg_enable = '1;
    inject_request = '0;
    inject = '0;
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

  task automatic expect_above(string what, int seen, int floor);
    if (seen <= floor) begin
      $display("BENCH FAIL %s: %0d, expected above %0d", what, seen, floor);
      failures++;
    end else begin
      $display("%s: %0d", what, seen);
    end
  endtask

  // link 2 on stack 0 beside link 3, whose halves are never released
  task automatic clean_link_checks(string what, int start_cycle, int done_cycle, int min_rate);
    expect_equal($sformatf("%s link 2 flits delivered", what), got[2], flits);
    expect_equal($sformatf("%s link 2 fastest half 0 release", what), fastest[2], 5);
    expect_equal($sformatf("%s link 2 slowest half 0 release", what), slowest[2], 5);
    expect_equal($sformatf("%s link 2 naks sent", what), naks[2], 0);
    expect_equal($sformatf("%s link 0 replays", what), replays[0], 0);
    expect_equal($sformatf("%s link 3 cycles requesting stack 0", what), stack_requests[3][0], 0);
    if (flits * 400 / (done_cycle - start_cycle) < min_rate) begin
      $display("BENCH FAIL %s link 2 at %0d beats per 100 cycles", what, flits * 400 / (done_cycle - start_cycle));
      failures++;
    end
  endtask

  task automatic run_until_delivered(int links, output int done_cycle);
    done_cycle = -1;
    for (int i = 0; i < flits * 200 + 5000; i++) begin
      @(posedge clk);
      if (got[2] == flits && done_cycle < 0) begin
        done_cycle = cycle;
      end
      if (got[2] == flits && (links == 1 || got[3] == flits)) begin
        break;
      end
    end
  endtask

  // link 3 sees its half 0s with the stack bit flipped on the wire
  task automatic badstack_test();
    int start_cycle;
    int done_cycle;
    mode = 0;
    offer_pct = 100;
    error_per_mille = 0;
    flits = 40;
    reset_all();
    stack_flip_seq[3] = 2;
    sending = 4'b0011;
    start_cycle = cycle;
    run_until_delivered(2, done_cycle);
    clean_link_checks("one flip", start_cycle, done_cycle, 0);
    expect_equal("one flip link 3 flits delivered", got[3], flits);
    expect_equal("one flip link 3 crc errors", crc_errors[3], 1);

    flits = 600;
    reset_all();
    stack_flip_pct[3] = 30;
    sending = 4'b0011;
    start_cycle = cycle;
    run_until_delivered(2, done_cycle);
    stack_flip_pct[3] = 0;
    clean_link_checks("30 percent", start_cycle, done_cycle, 95);
    expect_equal("30 percent link 3 flits delivered", got[3], flits);
    expect_above("30 percent link 3 crc errors", crc_errors[3], 100);
  endtask

  // link 3 receives only flits with good crcs below or above its expected seq
  task automatic dropped_test(bit duplicates);
    int start_cycle;
    int done_cycle;
    mode = 0;
    offer_pct = 100;
    error_per_mille = 0;
    flits = 600;
    reset_all();
    inject_first_seq = duplicates ? 128 : 1;
    inject_seqs = duplicates ? 128 : 127;
    sending = 4'b0001;
    inject_request[3] = 1'b1;
    start_cycle = cycle;
    run_until_delivered(1, done_cycle);
    inject_request[3] = 1'b0;
    clean_link_checks(duplicates ? "duplicates" : "gaps", start_cycle, done_cycle, 95);
    expect_above("flits sent to link 3", inject_beats[3] / 4, 500);
    expect_equal("link 3 flits delivered", got[3], 0);
    expect_equal("link 3 crc errors", crc_errors[3], 0);
    if (duplicates) begin
      expect_equal("link 3 naks sent", naks[3], 0);
    end else begin
      expect_above("link 3 naks sent", naks[3], 0);
    end
  endtask

  // link 0 disabled while its phy stays up and link 2 goes on sending
  task automatic reenable_test();
    int active_cycles;
    int rx_beats;
    int crc_seen;
    int delivered;
    mode = 0;
    offer_pct = 100;
    error_per_mille = 0;
    flits = 1000;
    reset_all();
    sending = 4'b0101;
    repeat (200) @(posedge clk);
    expect_above("link 0 flits delivered before the hold", got[0], 10);
    expect_above("link 2 flits delivered before the hold", got[2], 10);

    @(negedge clk);
    cfg_enable[0] = 1'b0;
    repeat (50) @(posedge clk);
    expect_equal("link 0 active while disabled", int'(status_active[0]), 0);

    @(negedge clk);
    cfg_enable[0] = 1'b1;
    active_cycles = 0;
    rx_beats = 0;
    crc_seen = crc_errors[0];
    delivered = delivered_beats[0];
    repeat (150) begin
      @(posedge clk);
      active_cycles += int'(status_active[0] || txl_ready[0] || phy_tx_valid[0]);
      rx_beats += int'(phy_rx_valid[0]);
    end
    expect_above("link 0 beats arriving after enable", rx_beats, 100);
    expect_equal("link 0 cycles active after enable", active_cycles, 0);
    expect_equal("link 0 crc errors after enable", crc_errors[0] - crc_seen, 0);
    expect_equal("link 0 beats delivered after enable", delivered_beats[0] - delivered, 0);

    // retrain both ends, then a fresh session
    @(negedge clk);
    link_up[0] = 1'b0;
    link_up[2] = 1'b0;
    repeat (8) @(posedge clk);
    for (int k = 0; k < LINKS; k += 2) begin
      sent[k] = 0;
      beat[k] = 0;
      got[k] = 0;
      got_half[k] = 0;
      crc_errors[k] = 0;
      naks[k] = 0;
    end
    flits = 100;
    @(negedge clk);
    link_up[0] = 1'b1;
    link_up[2] = 1'b1;
    for (int i = 0; i < 5000 && !(got[0] == flits && got[2] == flits); i++) begin
      @(posedge clk);
    end
    expect_equal("link 0 active after retrain", int'(status_active[0]), 1);
    expect_equal("link 0 flits delivered after retrain", got[0], flits);
    expect_equal("link 2 flits delivered after retrain", got[2], flits);
    expect_equal("link 0 crc errors after retrain", crc_errors[0], 0);
    expect_equal("link 2 crc errors after retrain", crc_errors[2], 0);
  endtask

  // one-cycle retrain of both ends of links 0 and 2 at full rate both ways,
  // at each phase of the flits in flight; both ends start fresh sessions
  task automatic retrain_test();
    mode = 0;
    offer_pct = 100;
    error_per_mille = 0;
    flits = 1000000;
    reset_all();
    sending = 4'b0101;
    for (int phase = 0; phase < 16; phase++) begin
      repeat (100 + phase) @(posedge clk);
      expect_above($sformatf("phase %0d link 0 flits delivered before the retrain", phase), got[0], 10);
      expect_above($sformatf("phase %0d link 2 flits delivered before the retrain", phase), got[2], 10);
      @(negedge clk);
      link_up[0] = 1'b0;
      link_up[2] = 1'b0;
      @(negedge clk);
      link_up[0] = 1'b1;
      link_up[2] = 1'b1;
      // the cycle after phy_link_up fell; the transmit layers start again at
      // a flit boundary
      expect_equal($sformatf("phase %0d phy_tx_valid of links 0 and 2 after the fall", phase),
                   int'(phy_tx_valid[0] || phy_tx_valid[2]), 0);
      expect_equal($sformatf("phase %0d txl_ready of links 0 and 2 after the fall", phase),
                   int'(txl_ready[0] || txl_ready[2]), 0);
      for (int k = 0; k < LINKS; k += 2) begin
        sent[k] = 0;
        beat[k] = 0;
      end
      // halves whose first beat was delivered get their second beat; the new
      // sessions' first halves come later
      repeat (6) @(negedge clk);
      expect_equal($sformatf("phase %0d fabric beats of links 0 and 2 at the session change", phase),
                   int'(fab_valid[0] || fab_valid[2] || in_half[0] || in_half[2]), 0);
      for (int k = 0; k < LINKS; k += 2) begin
        got[k] = 0;
        got_half[k] = 0;
      end
      expect_equal($sformatf("phase %0d link 0 active after the retrain", phase), int'(status_active[0]), 1);
    end
    flits = 100;
    for (int i = 0; i < 5000 && !(got[0] == flits && got[2] == flits); i++) begin
      @(posedge clk);
    end
    expect_equal("link 0 flits delivered in the last session", got[0], flits);
    expect_equal("link 2 flits delivered in the last session", got[2], flits);
    expect_equal("link 0 crc errors", crc_errors[0], 0);
    expect_equal("link 2 crc errors", crc_errors[2], 0);
    expect_equal("link 0 naks sent", naks[0], 0);
    expect_equal("link 2 naks sent", naks[2], 0);
    expect_equal("link 0 phy_tx misses", tx_misses[0], 0);
    expect_equal("link 2 phy_tx misses", tx_misses[2], 0);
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
      "badstack":   badstack_test();
      "duplicates": dropped_test(1'b1);
      "gaps":       dropped_test(1'b0);
      "reenable":   reenable_test();
      "retrain":    retrain_test();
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
