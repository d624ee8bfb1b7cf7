// The retry controller as frozen at commit 722c379, before its boundary
// choice was split by flit_start: the reference of tests/retry_choice.
module link_retry_ctrl #(
  parameter int RETRY_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_active,
  input  logic [7:0]  cfg_ack_interval,
  input  logic [15:0] cfg_replay_timeout,
  input  logic        rx_ack_valid,
  input  logic [7:0]  rx_ack,
  input  logic        rx_nak_valid,
  input  logic        rx_nak_request,
  input  logic        rx_ack_force,
  input  logic [7:0]  rx_cum_ack,
  input  logic        flit_start,
  input  logic        flit_open,
  input  logic        in_valid,
  input  logic [1:0]  in_beat,
  output logic [7:0]  next_seq,
  output logic        start_allowed,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic        ctrl_valid,
  output logic [1:0]  ctrl_beat,
  output logic        ctrl_nak,
  output logic        replay_valid,
  output logic [1:0]  replay_beat,
  output logic        evt_replay
);

  localparam int         SEQ_BITS = $clog2(RETRY_DEPTH);
  localparam logic [7:0] DEPTH    = RETRY_DEPTH[7:0];

  logic [7:0]      acked;
  logic [7:0]      outstanding;
  logic [7:0]      distance;
  logic            nak_inside;
  logic            retire;
  logic            nak_replay;

  logic [15:0]     timer;
  logic            timing;
  logic            timeout;

  logic            nak_due;
  logic [7:0]      ack_sent;
  logic            ack_forced;
  logic [7:0]      ack_age;
  logic            ack_pending;
  logic            ack_due;
  logic            flit_sent;

  logic            ctrl_busy;
  logic [1:0]      ctrl_count;
  logic            ctrl_is_nak;

  logic            replay_req;
  logic            replay_on;
  logic            replay_busy;
  logic [1:0]      replay_count;
  logic [7:0]      replay_seq;
  logic [7:0]      replay_pos;
  logic [7:0]      first_seq;
  logic            has_work;
  logic            restart;

  logic [2:0]      tag_valid;
  logic [2:0][1:0] tag_beat;

  logic            boundary;
  logic            idle;
  logic            read_gap;
  logic            issue_gap;
  logic            replay_wanted;
  logic            start_nak;
  logic            start_ack;
  logic            replay_try;
  logic            replay_start;
  logic            fetch;
  logic [SEQ_BITS-1:0] write_seq;
  logic [SEQ_BITS-1:0] fetch_seq;
  logic [1:0]      fetch_beat;
  logic            ctrl_now;
  logic [1:0]      ctrl_now_beat;

  logic            nak_due_next;
  logic            replay_req_next;
  logic            replay_on_next;
  logic            replay_busy_next;
  logic            ctrl_busy_next;
  logic [7:0]      next_outstanding;

  // window
  assign outstanding = next_seq - acked - 8'd1;
  assign distance    = rx_ack - acked;
  assign nak_inside  = distance <= outstanding;
  assign retire      = rx_ack_valid && nak_inside && distance != 8'd0;
  assign nak_replay  = rx_nak_valid && nak_inside && distance != outstanding;

  // replay timer
  assign timing  = outstanding != 8'd0 && !replay_on && !replay_req;
  assign timeout = timing && cfg_replay_timeout != 16'd0 && timer >= cfg_replay_timeout;

  // pending ack, cleared by every flit that reaches the egress
  assign flit_sent   = (in_valid && in_beat == 2'd0)
                    || (ctrl_valid && ctrl_beat == 2'd0)
                    || (replay_valid && replay_beat == 2'd0);
  assign ack_pending = ack_sent != rx_cum_ack || ack_forced;
  assign ack_due     = ack_pending && (ack_forced || ack_age >= cfg_ack_interval);

  // flit boundary
  // a replay read waits until the cycle after the last new beat's write, and
  // a new or control beat waits two cycles after the last read, so the
  // sources never meet at the egress
  assign boundary  = !flit_open && !ctrl_busy && !replay_busy;
  assign idle      = link_active && boundary && !flit_start;
  assign read_gap  = !in_valid && !ctrl_valid;
  assign issue_gap = !tag_valid[0] && !tag_valid[1];

  assign replay_wanted = replay_req || nak_replay || replay_on;
  assign start_nak     = idle && nak_due && issue_gap;
  assign replay_try    = idle && !nak_due && replay_wanted && read_gap;
  assign start_ack     = idle && !nak_due && !replay_wanted && ack_due && issue_gap;
  assign restart       = nak_replay || replay_req;

  // next flit to replay, skipping flits retired meanwhile
  assign replay_pos = replay_seq - acked;

  always_comb begin
    if (nak_replay) begin
      first_seq = rx_ack + 8'd1;
      has_work  = 1'b1;
    end else if (replay_req || replay_pos > outstanding) begin
      first_seq = acked + 8'd1;
      has_work  = outstanding != 8'd0;
    end else begin
      first_seq = replay_seq + 8'd1;
      has_work  = replay_pos != outstanding;
    end
  end

  assign replay_start = replay_try && has_work;
  assign fetch        = replay_start || replay_busy;
  assign fetch_seq    = replay_start ? first_seq[SEQ_BITS-1:0] : replay_seq[SEQ_BITS-1:0];
  assign fetch_beat   = replay_start ? 2'd0 : replay_count;

  assign ctrl_now      = start_nak || start_ack || ctrl_busy;
  assign ctrl_now_beat = ctrl_busy ? ctrl_count : 2'd0;

  // retry buffer port
  // new beats belong to the flit opened last, next_seq - 1
  assign write_seq = next_seq[SEQ_BITS-1:0] - {{(SEQ_BITS-1){1'b0}}, 1'b1};

  always_comb begin
    mem_ce   = link_active && (in_valid || fetch);
    mem_we   = in_valid;
    mem_addr = 8'd0;
    if (in_valid) begin
      mem_addr[SEQ_BITS+1:0] = {write_seq, in_beat};
    end else begin
      mem_addr[SEQ_BITS+1:0] = {fetch_seq, fetch_beat};
    end
  end

  // state after this cycle, for the ready of the next
  assign nak_due_next     = !start_nak && (nak_due || rx_nak_request);
  assign replay_req_next  = !replay_try && (replay_req || nak_replay || timeout);
  assign replay_on_next   = replay_try ? has_work : replay_on;
  assign replay_busy_next = replay_start || (replay_busy && replay_count != 2'd3);
  assign ctrl_busy_next   = start_nak || start_ack || (ctrl_busy && ctrl_count != 2'd3);
  assign next_outstanding = next_seq + {7'd0, flit_start} - acked - 8'd1;

  assign start_allowed = next_outstanding < DEPTH
                      && !nak_due_next
                      && !replay_req_next
                      && !replay_on_next
                      && !replay_busy_next
                      && !ctrl_busy_next
                      && !fetch
                      && !tag_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      next_seq     <= 8'd0;
      acked        <= 8'hFF;
      timer        <= 16'd0;
      nak_due      <= 1'b0;
      ack_sent     <= 8'hFF;
      ack_forced   <= 1'b0;
      ack_age      <= 8'd0;
      ctrl_busy    <= 1'b0;
      ctrl_count   <= 2'd0;
      ctrl_is_nak  <= 1'b0;
      ctrl_valid   <= 1'b0;
      ctrl_beat    <= 2'd0;
      ctrl_nak     <= 1'b0;
      replay_req   <= 1'b0;
      replay_on    <= 1'b0;
      replay_busy  <= 1'b0;
      replay_count <= 2'd0;
      replay_seq   <= 8'd0;
      tag_valid    <= 3'b000;
      tag_beat     <= '0;
      evt_replay   <= 1'b0;
    end else begin
      // window
      if (flit_start) begin
        next_seq <= next_seq + 8'd1;
      end
      if (retire) begin
        acked <= rx_ack;
      end

      if (retire || (replay_try && restart)) begin
        timer <= 16'd0;
      end else if (timing && !timeout) begin
        timer <= timer + 16'd1;
      end

      // acks to send
      nak_due <= nak_due_next;
      if (flit_sent) begin
        ack_sent   <= rx_cum_ack;
        ack_forced <= 1'b0;
        ack_age    <= 8'd0;
      end else begin
        if (rx_ack_force) begin
          ack_forced <= 1'b1;
        end
        if (!ack_pending) begin
          ack_age <= 8'd0;
        end else if (ack_age != 8'hFF) begin
          ack_age <= ack_age + 8'd1;
        end
      end

      // control flits
      ctrl_busy <= ctrl_busy_next;
      if (start_nak || start_ack) begin
        ctrl_count  <= 2'd1;
        ctrl_is_nak <= start_nak;
      end else if (ctrl_busy) begin
        ctrl_count <= ctrl_count + 2'd1;
      end
      ctrl_valid <= ctrl_now;
      ctrl_beat  <= ctrl_now_beat;
      ctrl_nak   <= ctrl_busy ? ctrl_is_nak : start_nak;

      // replay
      replay_req  <= replay_req_next;
      replay_on   <= replay_on_next;
      replay_busy <= replay_busy_next;
      if (replay_start) begin
        replay_seq   <= first_seq;
        replay_count <= 2'd1;
      end else if (replay_busy) begin
        replay_count <= replay_count + 2'd1;
      end
      evt_replay <= replay_start && restart;

      // reads on their way to the read register
      tag_valid <= {tag_valid[1:0], fetch};
      tag_beat  <= {tag_beat[1:0], fetch_beat};
    end
  end

  assign replay_valid = tag_valid[2];
  assign replay_beat  = tag_beat[2];

endmodule
