module link_tx_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,
  input  logic [511:0] txl_data,
  input  logic         txl_valid,
  input  logic         txl_first,
  output logic         txl_ready,
  input  logic [7:0]   next_seq,
  input  logic         start_allowed,
  output logic         flit_start,
  output logic         flit_open,
  output logic [511:0] in_data,
  output logic         in_valid,
  output logic [1:0]   in_beat
);

  logic [1:0] count;
  logic       accept;
  logic       take;
  logic       open_next;
  logic       ready_q;

  // txl_ready falls in the cycle after phy_link_up falls: the link state,
  // registered at its pin, holds the ready register's output there
  assign txl_ready = ready_q && link_active;

  // beats without first at a flit boundary are taken and dropped
  assign accept     = txl_ready && txl_valid;
  assign flit_start = accept && !flit_open && txl_first;
  assign take       = accept && (flit_open || txl_first);
  assign open_next  = flit_start || (flit_open && !(accept && count == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      ready_q   <= 1'b0;
      flit_open <= 1'b0;
      count     <= 2'd0;
      in_valid  <= 1'b0;
      in_beat   <= 2'd0;
    end else begin
      ready_q   <= open_next || start_allowed;
      flit_open <= open_next;
      in_valid  <= take;
      in_beat   <= flit_open ? count : 2'd0;

      if (flit_start) begin
        count <= 2'd1;
      end else if (accept && flit_open) begin
        count <= count + 2'd1;
      end
    end
  end

  // header of beat 0, ack and crc follow at the egress
  always_ff @(posedge clk) begin
    in_data <= txl_data;
    if (!flit_open) begin
      in_data[0]    <= 1'b1;
      in_data[1]    <= 1'b0;
      in_data[15:8] <= next_seq;
    end
  end

endmodule
