// The retry controller's choice at a flit boundary for one known value of
// flit_start: which flit source goes next (NAK, replay, ACK), the retry
// buffer port, the state after the cycle and start_allowed. The controller
// holds two copies, one for each value of flit_start, and flit_start, which
// comes from txl_valid in the same cycle, selects between them in the last
// gate before the registers.
module link_retry_choice #(
  parameter int SEQ_BITS = 6,
  parameter int DEPTH    = 64
) (
  input  logic                flit_start,
  input  logic                link_active,
  input  logic                boundary,
  input  logic                nak_due,
  input  logic                issue_gap,
  input  logic                read_gap,
  input  logic                replay_wanted,
  input  logic                ack_due,
  input  logic                has_work,
  input  logic [SEQ_BITS-1:0] first_seq,
  input  logic [SEQ_BITS-1:0] replay_seq,
  input  logic [1:0]          replay_count,
  input  logic                replay_busy,
  input  logic                replay_req,
  input  logic                replay_on,
  input  logic                nak_replay,
  input  logic                timeout,
  input  logic                rx_nak_request,
  input  logic                ctrl_busy,
  input  logic [1:0]          ctrl_count,
  input  logic [7:0]          next_seq,
  input  logic [7:0]          acked,
  input  logic                tag_pending,
  input  logic                in_valid,
  input  logic [SEQ_BITS-1:0] write_seq,
  input  logic [1:0]          in_beat,
  output logic                start_nak,
  output logic                start_ack,
  output logic                replay_try,
  output logic                replay_start,
  output logic                fetch,
  output logic [1:0]          fetch_beat,
  output logic                mem_ce,
  output logic [7:0]          mem_addr,
  output logic                nak_due_next,
  output logic                replay_req_next,
  output logic                replay_on_next,
  output logic                replay_busy_next,
  output logic                ctrl_busy_next,
  output logic                start_allowed
);

  localparam logic [7:0] WINDOW = DEPTH[7:0];

  logic                idle;
  logic [SEQ_BITS-1:0] fetch_seq;
  logic [7:0]          next_outstanding;

  // a new flit takes the boundary before NAK, replay and ACK flits
  assign idle         = link_active && boundary && !flit_start;
  assign start_nak    = idle && nak_due && issue_gap;
  assign replay_try   = idle && !nak_due && replay_wanted && read_gap;
  assign start_ack    = idle && !nak_due && !replay_wanted && ack_due && issue_gap;
  assign replay_start = replay_try && has_work;
  assign fetch        = replay_start || replay_busy;
  assign fetch_seq    = replay_start ? first_seq : replay_seq;
  assign fetch_beat   = replay_start ? 2'd0 : replay_count;

  // retry buffer port: new beats are written, replays read
  always_comb begin
    mem_ce   = link_active && (in_valid || fetch);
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

  assign start_allowed = next_outstanding < WINDOW
                      && !nak_due_next
                      && !replay_req_next
                      && !replay_on_next
                      && !replay_busy_next
                      && !ctrl_busy_next
                      && !fetch
                      && !tag_pending;

endmodule
