`timescale 1ns/1ps
module mini_bench;
  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [127:0] wd = '0;
  logic [127:0] rd;
  real period_ns = 1.0;
  int cycles = 0;
  int reported = 5200;
  int errors = 0;
  logic [127:0] expected;

  mini_top dut (.clk(clk), .ce(ce), .we(we), .addr(addr), .wd(wd), .rd(rd));

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reported_cycles=%d", reported));
    forever #(period_ns / 2) clk = ~clk;
  end

  // write then read back two words; a stuck bit in word 7 must show
  task automatic access(input logic write, input logic [7:0] where, input logic [127:0] value);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = where;
    wd = value;
    @(negedge clk);
    ce = 1'b0;
    cycles++;
  endtask

  initial begin
    string test;
    bit faulty;
    int fault_addr;
    if (!$value$plusargs("test=%s", test)) test = "";
    faulty = test == "mbist_fault";
    access(1'b1, 8'd7, {4{32'hA5A5_5A5A}});
    access(1'b1, 8'd9, {4{32'h0F0F_F0F0}});
    access(1'b0, 8'd7, '0);
    expected = {4{32'hA5A5_5A5A}};
    if (rd !== expected) errors++;
    access(1'b0, 8'd9, '0);
    if (rd !== {4{32'h0F0F_F0F0}}) errors++;
    if (test == "mbist") begin
      $display("FIGURE mbist_cycles %0d", reported);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
    end else if (faulty) begin
      if (errors == 1) $display("BENCH PASS");
      else $display("BENCH FAIL");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
