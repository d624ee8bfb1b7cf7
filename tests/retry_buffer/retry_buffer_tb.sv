module retry_buffer_tb;

  logic         clk;
  logic         rst_n;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [511:0] mem_wdata;
  logic [511:0] rd_data;
  logic         mbist_mode;
  logic         mbist_cmd_valid;
  logic         mbist_cmd_we;
  logic [7:0]   mbist_cmd_addr;
  logic         mbist_cmd_inv;
  logic         mbist_cmd_checker;
  logic [3:0]   mbist_fail;

  // the instance name carries u_link0 so that the model's fault plusargs find it
  link_retry_buffer u_link0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .mem_ce            (mem_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .rd_data           (rd_data),
    .mbist_mode        (mbist_mode),
    .mbist_cmd_valid   (mbist_cmd_valid),
    .mbist_cmd_we      (mbist_cmd_we),
    .mbist_cmd_addr    (mbist_cmd_addr),
    .mbist_cmd_inv     (mbist_cmd_inv),
    .mbist_cmd_checker (mbist_cmd_checker),
    .mbist_fail        (mbist_fail)
  );

  // clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888888;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #20000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // fault taken from the same plusargs as the macro model
  bit   fault_here;
  int   fault_macro;
  int   fault_addr;
  int   fault_bit;
  logic fault_value;
  bit   expect_fault;

  initial begin
    int link;
    fault_here = 1'b0;
    expect_fault = $test$plusargs("expect_fault");
    if ($value$plusargs("mbist_fault_link=%d", link)
        && $value$plusargs("mbist_fault_macro=%d", fault_macro)
        && $value$plusargs("mbist_fault_addr=%d", fault_addr)
        && $value$plusargs("mbist_fault_bit=%d", fault_bit)
        && $value$plusargs("mbist_fault_value=%d", fault_value)) begin
      fault_here = (link == 0);
    end
  end

  // reference store and expected outputs, by cycle
  logic [511:0] model_mem [256];
  bit           model_known [256];
  logic [511:0] expect_data [int];
  logic [3:0]   expect_fail [int];

  int cycle;
  bit checking;
  int errors;
  int reads_checked;
  int fail_cycles_seen;
  int fail_cycles_expected;

  function automatic logic [511:0] background(logic [7:0] addr, logic inv, logic checkerboard);
    logic [511:0] word;
    for (int i = 0; i < 512; i++) begin
      word[i] = checkerboard ? (((i + int'(addr)) % 2 == 1) ^ inv) : inv;
    end
    return word;
  endfunction

  function automatic logic [511:0] stored_word(logic [7:0] addr);
    logic [511:0] word;
    word = model_mem[addr];
    if (fault_here && int'(addr) == fault_addr) begin
      word[128 * fault_macro + fault_bit] = fault_value;
    end
    return word;
  endfunction

  function automatic logic [3:0] macro_mismatch(logic [511:0] got, logic [511:0] want);
    logic [3:0] result;
    for (int k = 0; k < 4; k++) begin
      result[k] = (got[128 * k +: 128] !== want[128 * k +: 128]);
    end
    return result;
  endfunction

  // outputs are sampled on the falling edge, inputs change right after
  task automatic next_cycle();
    logic [3:0] want_fail;
    @(negedge clk);
    cycle++;
    if (expect_data.exists(cycle)) begin
      reads_checked++;
      if (rd_data !== expect_data[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: rd_data %h, expected %h", cycle, rd_data, expect_data[cycle]);
        end
      end
      expect_data.delete(cycle);
    end
    want_fail = expect_fail.exists(cycle) ? expect_fail[cycle] : 4'b0000;
    if (checking) begin
      if (mbist_fail !== want_fail) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: mbist_fail %b, expected %b", cycle, mbist_fail, want_fail);
        end
      end
      if (mbist_fail != 4'b0000) begin
        fail_cycles_seen++;
      end
      if (want_fail != 4'b0000) begin
        fail_cycles_expected++;
      end
    end
    expect_fail.delete(cycle);
  endtask

  task automatic drive_idle();
    mem_ce            = 1'b0;
    mem_we            = 1'b0;
    mem_addr          = 8'($urandom);
    mem_wdata         = {16{$urandom}};
    mbist_cmd_valid   = 1'b0;
    mbist_cmd_we      = 1'b0;
    mbist_cmd_addr    = 8'($urandom);
    mbist_cmd_inv     = 1'($urandom);
    mbist_cmd_checker = 1'($urandom);
  endtask

  task automatic idle(int cycles);
    drive_idle();
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic write_word(logic [7:0] addr, logic [511:0] data);
    drive_idle();
    mem_ce    = 1'b1;
    mem_we    = 1'b1;
    mem_addr  = addr;
    mem_wdata = data;
    model_mem[addr] = data;
    model_known[addr] = 1'b1;
    next_cycle();
  endtask

  task automatic read_word(logic [7:0] addr);
    drive_idle();
    mem_ce   = 1'b1;
    mem_we   = 1'b0;
    mem_addr = addr;
    if (model_known[addr]) begin
      expect_data[cycle + 3] = stored_word(addr);
    end
    next_cycle();
  endtask

  task automatic mbist_op(logic write, logic [7:0] addr, logic inv, logic checkerboard);
    logic [511:0] pattern;
    drive_idle();
    mbist_cmd_valid   = 1'b1;
    mbist_cmd_we      = write;
    mbist_cmd_addr    = addr;
    mbist_cmd_inv     = inv;
    mbist_cmd_checker = checkerboard;
    pattern = background(addr, inv, checkerboard);
    if (write) begin
      model_mem[addr] = pattern;
      model_known[addr] = 1'b1;
    end else begin
      expect_data[cycle + 3] = stored_word(addr);
      expect_fail[cycle + 4] = macro_mismatch(stored_word(addr), pattern);
    end
    next_cycle();
  endtask

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  // march C- over one background
  task automatic march(logic checkerboard);
    for (int a = 0; a < 256; a++) begin
      mbist_op(1'b1, 8'(a), 1'b0, checkerboard);
    end
    for (int a = 0; a < 256; a++) begin
      mbist_op(1'b0, 8'(a), 1'b0, checkerboard);
      mbist_op(1'b1, 8'(a), 1'b1, checkerboard);
    end
    for (int a = 0; a < 256; a++) begin
      mbist_op(1'b0, 8'(a), 1'b1, checkerboard);
      mbist_op(1'b1, 8'(a), 1'b0, checkerboard);
    end
    for (int a = 255; a >= 0; a--) begin
      mbist_op(1'b0, 8'(a), 1'b0, checkerboard);
      mbist_op(1'b1, 8'(a), 1'b1, checkerboard);
    end
    for (int a = 255; a >= 0; a--) begin
      mbist_op(1'b0, 8'(a), 1'b1, checkerboard);
      mbist_op(1'b1, 8'(a), 1'b0, checkerboard);
    end
    for (int a = 0; a < 256; a++) begin
      mbist_op(1'b0, 8'(a), 1'b0, checkerboard);
    end
  endtask

  initial begin
    logic [511:0] first;
    logic [511:0] word;
    int           directed_fails;
    int           march_fails;

    cycle = 0;
    checking = 1'b0;
    errors = 0;
    reads_checked = 0;
    fail_cycles_seen = 0;
    fail_cycles_expected = 0;
    for (int a = 0; a < 256; a++) begin
      model_known[a] = 1'b0;
    end

    // reset
    rst_n = 1'b0;
    mbist_mode = 1'b0;
    drive_idle();
    next_cycle();
    checking = 1'b1;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // ce and we are held low in reset, even with a request on the pins
    first = random_word();
    write_word(8'd5, first);
    idle(1);
    rst_n = 1'b0;
    drive_idle();
    mem_ce = 1'b1;
    mem_we = 1'b1;
    mem_addr = 8'd5;
    mem_wdata = ~first;
    repeat (3) begin
      next_cycle();
    end
    mbist_mode = 1'b1;
    drive_idle();
    mbist_cmd_valid = 1'b1;
    mbist_cmd_we = 1'b0;
    mbist_cmd_addr = 8'd5;
    next_cycle();
    mbist_mode = 1'b0;
    rst_n = 1'b1;
    idle(1);
    read_word(8'd5);
    idle(4);

    // every word written, then read back to back
    for (int a = 0; a < 256; a++) begin
      write_word(8'(a), random_word());
    end
    for (int a = 0; a < 256; a++) begin
      read_word(8'(a));
    end
    idle(4);

    // random mix of reads, writes and idle cycles
    for (int n = 0; n < 2000; n++) begin
      case ($urandom_range(2))
        0: write_word(8'($urandom), random_word());
        1: read_word(8'($urandom));
        default: idle(1);
      endcase
    end
    idle(4);

    // test commands are ignored outside memory-test mode
    word = model_mem[9];
    drive_idle();
    mbist_cmd_valid = 1'b1;
    mbist_cmd_we = 1'b1;
    mbist_cmd_addr = 8'd9;
    mbist_cmd_inv = 1'b0;
    mbist_cmd_checker = 1'b0;
    next_cycle();
    drive_idle();
    mbist_cmd_valid = 1'b1;
    mbist_cmd_we = 1'b0;
    mbist_cmd_addr = 8'd9;
    mbist_cmd_inv = ~word[0];
    mbist_cmd_checker = 1'b0;
    next_cycle();
    idle(2);
    read_word(8'd9);
    idle(4);

    // functional requests are ignored in memory-test mode
    mbist_mode = 1'b1;
    drive_idle();
    mem_ce = 1'b1;
    mem_we = 1'b1;
    mem_addr = 8'd9;
    mem_wdata = ~word;
    next_cycle();
    idle(2);
    mbist_mode = 1'b0;
    idle(1);
    read_word(8'd9);
    idle(4);

    // one flipped bit per macro, then test reads of the solid background
    for (int k = 0; k < 4; k++) begin
      word = background(8'(16 + k), 1'b0, 1'b0);
      word[128 * k + $urandom_range(127)] = 1'b1;
      write_word(8'(16 + k), word);
    end
    write_word(8'd20, background(8'd20, 1'b0, 1'b1));
    idle(1);
    mbist_mode = 1'b1;
    directed_fails = fail_cycles_expected;
    for (int k = 0; k < 4; k++) begin
      mbist_op(1'b0, 8'(16 + k), 1'b0, 1'b0);
    end
    mbist_op(1'b0, 8'd20, 1'b0, 1'b1);
    mbist_op(1'b0, 8'd20, 1'b1, 1'b1);
    mbist_op(1'b0, 8'd20, 1'b0, 1'b0);
    mbist_op(1'b1, 8'd21, 1'b1, 1'b0);
    mbist_op(1'b0, 8'd21, 1'b0, 1'b0);
    idle(5);
    directed_fails = fail_cycles_expected - directed_fails;

    // a reset in the compare cycle takes back the fail that is due
    mbist_op(1'b0, 8'd21, 1'b0, 1'b0);
    expect_fail.delete(cycle + 3);
    idle(2);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // march on both backgrounds
    march_fails = fail_cycles_expected;
    march(1'b0);
    march(1'b1);
    idle(6);
    march_fails = fail_cycles_expected - march_fails;
    mbist_mode = 1'b0;

    $display("reads checked %0d, cycles with mbist_fail %0d (expected %0d)",
             reads_checked, fail_cycles_seen, fail_cycles_expected);
    $display("directed test reads failing %0d, march reads failing %0d, fault in this instance %0d",
             directed_fails, march_fails, fault_here);
    if (expect_data.num() != 0) begin
      $display("%0d expected reads never came due", expect_data.num());
      errors++;
    end
    if (directed_fails < 4 || reads_checked < 3000) begin
      $display("too few checks ran");
      errors++;
    end
    if (expect_fault && (!fault_here || march_fails == 0)) begin
      $display("a stuck bit was expected in u_link0 but the march found none");
      errors++;
    end
    if (!expect_fault && march_fails != 0) begin
      $display("the march found a stuck bit that the run did not ask for");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
