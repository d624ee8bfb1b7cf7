module link_crc16 #(
  parameter int BITS = 512
) (
  input  logic [15:0]     seed,
  input  logic [BITS-1:0] data,
  output logic [15:0]     crc
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // bytes in order from bit 0 upward, each byte from its bit 7 down
  always_comb begin
    logic [15:0] state;
    logic        feedback;
    state = seed;
    for (int k = 0; k < BITS / 8; k++) begin
      for (int j = 7; j >= 0; j--) begin
        feedback = state[15] ^ data[8 * k + j];
        state = {state[14:0], 1'b0} ^ (feedback ? POLY : 16'h0000);
      end
    end
    crc = state;
  end

endmodule
