module top_switch (
  input  logic                 clk,
  input  logic [3:0]           rst_n_pair,

  input  logic [7:0][511:0]    dlv_data,
  input  logic [7:0]           dlv_valid,
  input  logic [7:0]           dlv_last,
  input  logic [7:0]           dlv_half,
  input  logic [7:0]           dlv_stack,
  input  logic [7:0][1:0]      dlv_req,
  output logic [7:0][1:0]      dlv_grant,

  output logic [7:0][511:0]    fab_data,
  output logic [7:0]           fab_valid,
  output logic [7:0]           fab_last,
  output logic [7:0]           fab_half,
  output logic [7:0]           fab_link
);

  // pair p serves links 2p and 2p+1 on ports 2p (stack 0) and 2p+1 (stack 1)
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    top_switch_pair u_pair (
      .clk       (clk),
      .rst_n     (rst_n_pair[p]),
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

endmodule
