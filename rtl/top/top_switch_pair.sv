module top_switch_pair (
  input  logic                 clk,
  input  logic                 rst_n,

  // index 0 is link 2p, index 1 is link 2p+1
  input  logic [1:0][511:0]    dlv_data,
  input  logic [1:0]           dlv_valid,
  input  logic [1:0]           dlv_last,
  input  logic [1:0]           dlv_half,
  input  logic [1:0]           dlv_stack,
  input  logic [1:0][1:0]      dlv_req,
  output logic [1:0][1:0]      dlv_grant,

  // index is the stack
  output logic [1:0][511:0]    fab_data,
  output logic [1:0]           fab_valid,
  output logic [1:0]           fab_last,
  output logic [1:0]           fab_half,
  output logic [1:0]           fab_link
);

  logic [1:0][1:0] present;
  logic [1:0][1:0] start;
  logic [1:0]      handover;

  // beats and half starts per link and stack
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 2; s++) begin
        present[l][s] = dlv_valid[l] & (dlv_stack[l] == s[0]);
        start[l][s]   = present[l][s] & !dlv_last[l];
      end
    end
  end

  // port ownership
  // dlv_grant[l][s] is the owner state itself, so both grants of a stack
  // swap together and the link pins are driven straight from registers.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (dlv_grant[1][s]) begin
        handover[s] = dlv_req[0][s] & (start[1][s] | !dlv_req[1][s]);
      end else begin
        handover[s] = dlv_req[1][s] & (start[0][s] | !dlv_req[0][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_grant[0] <= 2'b01;
      dlv_grant[1] <= 2'b10;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (handover[s]) begin
          dlv_grant[0][s] <= dlv_grant[1][s];
          dlv_grant[1][s] <= dlv_grant[0][s];
        end
      end
    end
  end

  // port output registers
  // a half whose first beat is on the port gets its second beat, which its
  // link presents in the same cycle, also while rst_n holds the pair
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        fab_valid[s] <= fab_valid[s] && !fab_last[s] && (present[0][s] | present[1][s]);
      end else begin
        fab_valid[s] <= present[0][s] | present[1][s];
      end
    end
  end

  // one-hot selects, so the multiplexer maps to and-or cells
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      fab_data[s] <= ({512{present[0][s]}} & dlv_data[0]) | ({512{present[1][s]}} & dlv_data[1]);
      fab_last[s] <= present[1][s] ? dlv_last[1] : dlv_last[0];
      fab_half[s] <= present[1][s] ? dlv_half[1] : dlv_half[0];
      fab_link[s] <= present[1][s];
    end
  end

endmodule
