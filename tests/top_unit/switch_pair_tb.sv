`timescale 1ns / 1ps

module switch_pair_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [1:0][511:0] dlv_data;
  logic [1:0]        dlv_valid;
  logic [1:0]        dlv_last;
  logic [1:0]        dlv_half;
  logic [1:0]        dlv_stack;
  logic [1:0][1:0]   dlv_req;
  logic [1:0][1:0]   dlv_grant;
  logic [1:0][511:0] fab_data;
  logic [1:0]        fab_valid;
  logic [1:0]        fab_last;
  logic [1:0]        fab_half;
  logic [1:0]        fab_link;

  top_switch_pair dut (.*);

  // traffic patterns
  localparam int SPLIT    = 0;
  localparam int EXCHANGE = 1;
  localparam int SHARED   = 2;
  localparam int RANDOM   = 3;

  int     pattern;
  int     errors;
  int     halves_made [2];
  int     beats_sent [2];
  int     beats_seen [2];
  int     port_beats [2];
  bit     queue [2][$];
  bit     in_half [2];
  bit     owner [2];
  logic [511:0] expect_data [2];
  logic         expect_valid [2];
  logic         expect_last [2];
  logic         expect_half [2];
  logic         expect_link [2];

  function automatic bit next_stack(int l);
    int flit;
    flit = halves_made[l] / 2;
    case (pattern)
      SPLIT:    return l[0];
      EXCHANGE: return l[0] ^ flit[0];
      SHARED:   return 1'b0;
      default:  return 1'($urandom_range(0, 1));
    endcase
  endfunction

  function automatic logic [511:0] beat_word(int l, int count, bit last);
    return {480'd0, 8'(l), 16'(count), 7'd0, last};
  endfunction

  // link models and reference owners
  always @(posedge clk) begin
    bit          start [2];
    logic [1:0]  req_now [2];
    logic [1:0]  grant_now [2];
    bit          head;

    for (int l = 0; l < 2; l++) begin
      req_now[l]   = dlv_req[l];
      grant_now[l] = dlv_grant[l];
    end

    if (!rst_n) begin
      owner[0] <= 1'b0;
      owner[1] <= 1'b1;
      for (int l = 0; l < 2; l++) begin
        dlv_valid[l] <= 1'b0;
        dlv_req[l]   <= 2'b00;
        in_half[l]    = 1'b0;
        queue[l].delete();
      end
    end else begin
      // grants against the reference
      for (int s = 0; s < 2; s++) begin
        if (grant_now[0][s] !== (owner[s] == 1'b0) || grant_now[1][s] !== (owner[s] == 1'b1)) begin
          $display("grant mismatch at %0t: stack %0d owner %0d grants %b %b", $time, s, owner[s], grant_now[0], grant_now[1]);
          errors++;
        end
      end

      // ports against the beats presented last cycle
      for (int s = 0; s < 2; s++) begin
        if (fab_valid[s] !== expect_valid[s]) begin
          $display("valid mismatch at %0t on stack %0d", $time, s);
          errors++;
        end else if (expect_valid[s] && (fab_data[s] !== expect_data[s] || fab_last[s] !== expect_last[s]
                                          || fab_half[s] !== expect_half[s] || fab_link[s] !== expect_link[s])) begin
          $display("beat mismatch at %0t on stack %0d", $time, s);
          errors++;
        end
        if (fab_valid[s]) begin
          port_beats[s]++;
        end
      end

      // one link per stack in any cycle
      for (int s = 0; s < 2; s++) begin
        if (dlv_valid[0] && dlv_valid[1] && dlv_stack[0] == s[0] && dlv_stack[1] == s[0]) begin
          $display("both links present a beat on stack %0d at %0t", s, $time);
          errors++;
        end
      end

      for (int s = 0; s < 2; s++) begin
        expect_valid[s] = 1'b0;
        for (int l = 0; l < 2; l++) begin
          if (dlv_valid[l] && dlv_stack[l] == s[0]) begin
            expect_valid[s] = 1'b1;
            expect_data[s]  = dlv_data[l];
            expect_last[s]  = dlv_last[l];
            expect_half[s]  = dlv_half[l];
            expect_link[s]  = l[0];
            beats_seen[l]++;
          end
        end
      end

      // next beats
      for (int l = 0; l < 2; l++) begin
        start[l] = 1'b0;
        if (in_half[l]) begin
          dlv_valid[l] <= 1'b1;
          dlv_last[l]  <= 1'b1;
          dlv_data[l]  <= beat_word(l, beats_sent[l], 1'b1);
          beats_sent[l]++;
          in_half[l] = 1'b0;
        end else if (queue[l].size() > 0 && req_now[l][queue[l][0]] && grant_now[l][queue[l][0]]) begin
          head = queue[l].pop_front();
          dlv_valid[l] <= 1'b1;
          dlv_last[l]  <= 1'b0;
          dlv_stack[l] <= head;
          dlv_half[l]  <= 1'(beats_sent[l] / 2);
          dlv_data[l]  <= beat_word(l, beats_sent[l], 1'b0);
          beats_sent[l]++;
          in_half[l] = 1'b1;
          start[l]   = 1'b1;
        end else begin
          dlv_valid[l] <= 1'b0;
        end
      end

      // reference ownership, with this cycle's starts and requests
      for (int s = 0; s < 2; s++) begin
        bit o;
        bit l;
        l = owner[s];
        o = !owner[s];
        if (req_now[o][s] && ((dlv_valid[l] && !dlv_last[l] && dlv_stack[l] == s[0]) || !req_now[l][s])) begin
          owner[s] <= o;
        end
      end

      // new halves and requests
      for (int l = 0; l < 2; l++) begin
        if (pattern != RANDOM || $urandom_range(0, 3) != 0) begin
          while (queue[l].size() < 3) begin
            queue[l].push_back(next_stack(l));
            halves_made[l]++;
          end
        end
        if (queue[l].size() > 0 && (pattern != RANDOM || $urandom_range(0, 7) != 0)) begin
          dlv_req[l] <= queue[l][0] ? 2'b10 : 2'b01;
        end else begin
          dlv_req[l] <= 2'b00;
        end
      end
    end
  end

  task automatic run_pattern(int which, int cycles, int min_beats_link, int min_beats_port);
    rst_n = 1'b0;
    pattern = which;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 2; i++) begin
      halves_made[i] = 0;
      beats_sent[i]  = 0;
      beats_seen[i]  = 0;
      port_beats[i]  = 0;
      expect_valid[i] = 1'b0;
    end
    rst_n = 1'b1;
    repeat (cycles) @(negedge clk);
    $display("pattern %0d: link beats %0d %0d, port beats %0d %0d", which, beats_seen[0], beats_seen[1], port_beats[0], port_beats[1]);
    for (int i = 0; i < 2; i++) begin
      if (beats_seen[i] < min_beats_link || port_beats[i] < min_beats_port) begin
        $display("pattern %0d below rate", which);
        errors++;
      end
    end
  endtask

  // rst_n falls with a first beat or a last beat on port 0; a half whose first
  // beat is on a port still gets its second beat, and nothing else follows
  task automatic reset_during_half(bit on_first);
    bit           cut [2];
    logic [511:0] second_data [2];
    bit           second_half [2];
    bit           second_link [2];
    int           late_beats;
    run_pattern(SPLIT, 40, 36, 36);
    while (!(fab_valid[0] && fab_last[0] == !on_first)) begin
      @(negedge clk);
    end
    for (int s = 0; s < 2; s++) begin
      cut[s] = fab_valid[s] && !fab_last[s];
      for (int l = 0; l < 2; l++) begin
        if (dlv_valid[l] && dlv_stack[l] == s[0]) begin
          second_data[s] = dlv_data[l];
          second_half[s] = dlv_half[l];
          second_link[s] = l[0];
        end
      end
    end
    rst_n = 1'b0;

    @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      if (cut[s] && !(fab_valid[s] === 1'b1 && fab_last[s] === 1'b1 && fab_data[s] === second_data[s]
                       && fab_half[s] === second_half[s] && fab_link[s] === second_link[s])) begin
        $display("second beat missing at %0t on stack %0d after rst_n fell", $time, s);
        errors++;
      end
      if (!cut[s] && fab_valid[s] !== 1'b0) begin
        $display("beat at %0t on stack %0d after rst_n fell between halves", $time, s);
        errors++;
      end
    end
    late_beats = 0;
    repeat (15) begin
      @(negedge clk);
      late_beats += int'(fab_valid[0]) + int'(fab_valid[1]);
    end
    $display("reset on a %0s beat: second beats %0d %0d, later beats %0d", on_first ? "first" : "last",
             cut[0], cut[1], late_beats);
    if (late_beats != 0) begin
      $display("fab_valid high during reset after the cut halves ended");
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    // a link request lags its half by two cycles after reset
    run_pattern(SPLIT, 1000, 996, 996);
    run_pattern(EXCHANGE, 1000, 994, 994);
    run_pattern(SHARED, 1000, 496, 0);
    run_pattern(RANDOM, 20000, 1000, 1000);
    if (port_beats[0] + port_beats[1] == 0) begin
      errors++;
    end
    reset_during_half(1'b1);
    reset_during_half(1'b0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
