module top_mbist #(
  // op register to the fail bits of that op at this block's input
  parameter int FAIL_LATENCY = 8,
  parameter int CYCLE_BITS   = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_mode,

  // held until start_taken has been high at a clk_axi edge
  input  logic                  start_request,
  output logic                  start_taken,

  output logic                  cmd_valid,
  output logic                  cmd_we,
  output logic [7:0]            cmd_addr,
  output logic                  cmd_inv,
  output logic                  cmd_checker,

  // bit 4n+k is macro k of link n
  input  logic [31:0]           fail_in,

  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [4:0]            fail_macro,
  output logic [7:0]            fail_addr,
  output logic [CYCLE_BITS-1:0] cycles
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // start on the request's rising edge, seen only out of reset: a request
  // made while rst_n holds this block stays until it leaves reset
  logic start_seen;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_request;
    end
  end

  assign start       = start_request & !start_seen & mbist_mode & !busy;
  assign start_taken = start_seen;

  // march position
  // elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0
  logic       running;
  logic       background;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;

  logic       paired;
  logic       descending;
  logic       address_done;
  logic       element_done;

  always_comb begin
    paired       = (element != 3'd0) && (element != LAST_ELEMENT);
    descending   = (element == 3'd3) || (element == 3'd4);
    address_done = !paired || second;
    element_done = address_done && (count == 8'hFF);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      count      <= 8'd0;
      second     <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      background <= 1'b0;
      element    <= 3'd0;
      count      <= 8'd0;
      second     <= 1'b0;
    end else if (!mbist_mode) begin
      running <= 1'b0;
    end else if (running) begin
      second <= paired && !second;
      if (address_done) begin
        count <= count + 8'd1;
      end
      if (element_done) begin
        if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
        end else if (!background) begin
          background <= 1'b1;
          element    <= 3'd0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= running && mbist_mode;
    end
  end

  always_ff @(posedge clk) begin
    cmd_we      <= paired ? second : (element == 3'd0);
    cmd_addr    <= descending ? ~count : count;
    cmd_checker <= background;
    if (element == 3'd1 || element == 3'd3) begin
      cmd_inv <= second;
    end else if (element == 3'd2 || element == 3'd4) begin
      cmd_inv <= !second;
    end else begin
      cmd_inv <= 1'b0;
    end
  end

  // ops in flight toward their fail bits
  logic [FAIL_LATENCY-1:0]      flight_valid;
  logic [FAIL_LATENCY-1:0]      flight_read;
  logic [FAIL_LATENCY-1:0][7:0] flight_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FAIL_LATENCY-2:0], cmd_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_read <= {flight_read[FAIL_LATENCY-2:0], !cmd_we};
    flight_addr <= {flight_addr[FAIL_LATENCY-2:0], cmd_addr};
  end

  // lowest failing macro
  logic       check;
  logic       mismatch;
  logic [4:0] first_macro;

  always_comb begin
    check       = busy && flight_valid[FAIL_LATENCY-1] && flight_read[FAIL_LATENCY-1];
    mismatch    = check && (fail_in != 32'd0);
    first_macro = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (fail_in[i]) begin
        first_macro = i[4:0];
      end
    end
  end

  // status
  logic finished;

  assign finished = !running && !cmd_valid && (flight_valid[FAIL_LATENCY-2:0] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_macro <= 5'd0;
      fail_addr  <= 8'd0;
      cycles     <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_macro <= 5'd0;
      fail_addr  <= 8'd0;
      cycles     <= CYCLE_BITS'(1);
    end else if (busy) begin
      cycles <= cycles + CYCLE_BITS'(1);
      if (mismatch && !fail) begin
        fail       <= 1'b1;
        fail_macro <= first_macro;
        fail_addr  <= flight_addr[FAIL_LATENCY-1];
      end
      // a march cut short by leaving memory-test mode ends without DONE
      if (!mbist_mode) begin
        busy <= 1'b0;
      end else if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
