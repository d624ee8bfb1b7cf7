module link_rx_deliver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,
  input  logic [511:0] first_data,
  input  logic [511:0] beat_data,
  input  logic         stage,
  input  logic         stage_half,
  input  logic         half_stack,
  input  logic         half_release,
  input  logic         push,
  output logic         room,
  output logic [511:0] dlv_data,
  output logic         dlv_valid,
  output logic         dlv_last,
  output logic         dlv_half,
  output logic         dlv_stack,
  output logic [1:0]   dlv_req,
  input  logic [1:0]   dlv_grant
);

  logic [1:0][511:0] slot_first;
  logic [1:0][511:0] slot_second;
  logic [1:0]        slot_valid;
  logic [1:0]        slot_half;
  logic [1:0]        slot_stack;
  logic              write_slot;
  logic              read_slot;
  logic              second_due;
  logic              slot_free;
  logic              head_stack;
  logic              start;
  logic              busy;
  logic              next_valid;
  logic              next_stack;
  logic              pending;
  logic              want;
  logic              want_stack;
  logic              valid_q;
  logic [1:0]        req_q;

  // The link state is registered at the pins, so a half started or a request
  // made in the cycle in which phy_link_up falls shows in the next cycle, when
  // the link is no longer active: the ports hide it there. A half whose first
  // beat was delivered always gets its second.
  assign dlv_valid = valid_q && (dlv_last || link_active);
  assign dlv_req   = req_q & {2{link_active}};

  assign second_due = valid_q && !dlv_last && link_active;
  assign head_stack = slot_stack[read_slot];
  assign start      = !second_due && slot_valid[read_slot] && dlv_req[head_stack]
                   && dlv_grant[head_stack] && link_active;

  // both beats are written while the half is still being checked, and the
  // push one cycle later only marks the slot valid
  assign slot_free = !slot_valid[write_slot] || (second_due && read_slot == write_slot);

  always_ff @(posedge clk) begin
    if (stage && slot_free) begin
      slot_first[write_slot]  <= first_data;
      slot_second[write_slot] <= beat_data;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      room       <= 1'b0;
      slot_valid <= 2'b00;
      slot_half  <= 2'b00;
      slot_stack <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      room <= stage && slot_free;

      if (stage && slot_free) begin
        slot_half[write_slot]  <= stage_half;
        slot_stack[write_slot] <= half_stack;
      end

      if (push) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end

      if (second_due) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end
    end
  end

  // stack of the next half to start
  assign busy       = second_due || start;
  assign next_valid = busy ? slot_valid[!read_slot] : slot_valid[read_slot];
  assign next_stack = busy ? slot_stack[!read_slot] : head_stack;
  // a half that the next cycle pushes, or one pushed now
  assign pending    = (half_release && slot_free) || push;
  assign want       = link_active && (next_valid || pending);
  assign want_stack = next_valid ? next_stack : half_stack;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      dlv_last  <= 1'b0;
      dlv_half  <= 1'b0;
      dlv_stack <= 1'b0;
      req_q     <= 2'b00;
    end else begin
      valid_q   <= busy;
      dlv_last  <= second_due;
      if (start) begin
        dlv_half  <= slot_half[read_slot];
        dlv_stack <= head_stack;
      end
      req_q[0] <= want && !want_stack;
      req_q[1] <= want && want_stack;
    end
  end

  always_ff @(posedge clk) begin
    dlv_data <= second_due ? slot_second[read_slot] : slot_first[read_slot];
  end

endmodule
