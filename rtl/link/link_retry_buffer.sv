module link_retry_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_ce,
  input  logic         mem_we,
  input  logic [7:0]   mem_addr,
  input  logic [511:0] mem_wdata,
  output logic [511:0] rd_data,
  input  logic         mbist_mode,
  input  logic         mbist_cmd_valid,
  input  logic         mbist_cmd_we,
  input  logic [7:0]   mbist_cmd_addr,
  input  logic         mbist_cmd_inv,
  input  logic         mbist_cmd_checker,
  output logic [3:0]   mbist_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [511:0] ram_wdata;
  logic [511:0] ram_rdata;

  // test background, one value for the even bits and one for the odd
  logic even_value;
  logic odd_value;

  assign even_value = mbist_cmd_inv ^ (mbist_cmd_checker & mbist_cmd_addr[0]);
  assign odd_value  = mbist_cmd_inv ^ (mbist_cmd_checker & ~mbist_cmd_addr[0]);

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (mbist_mode) begin
      ram_ce <= mbist_cmd_valid;
      ram_we <= mbist_cmd_we;
    end else begin
      ram_ce <= mem_ce;
      ram_we <= mem_we;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_mode) begin
      ram_addr  <= mbist_cmd_addr;
      ram_wdata <= {256{odd_value, even_value}};
    end else begin
      ram_addr  <= mem_addr;
      ram_wdata <= mem_wdata;
    end
  end

  // macros, 128 bits each
  sram_256x128 u_ram0 (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata[127:0]),
    .rd_out  (ram_rdata[127:0])
  );

  sram_256x128 u_ram1 (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata[255:128]),
    .rd_out  (ram_rdata[255:128])
  );

  sram_256x128 u_ram2 (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata[383:256]),
    .rd_out  (ram_rdata[383:256])
  );

  sram_256x128 u_ram3 (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata[511:384]),
    .rd_out  (ram_rdata[511:384])
  );

  // read register
  always_ff @(posedge clk) begin
    rd_data <= ram_rdata;
  end

  // expected word, carried as two bits beside the read
  logic [3:1] check_pipe;
  logic [3:1] even_pipe;
  logic [3:1] odd_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= 3'b000;
    end else begin
      check_pipe <= {check_pipe[2:1], mbist_mode & mbist_cmd_valid & ~mbist_cmd_we};
    end
  end

  always_ff @(posedge clk) begin
    even_pipe <= {even_pipe[2:1], even_value};
    odd_pipe  <= {odd_pipe[2:1], odd_value};
  end

  // compare per macro
  logic [127:0] expected;
  logic [3:0]   mismatch;

  assign expected = {64{odd_pipe[3], even_pipe[3]}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mismatch[k] = |(rd_data[128 * k +: 128] ^ expected);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= 4'b0000;
    end else begin
      mbist_fail <= {4{check_pipe[3]}} & mismatch;
    end
  end

endmodule
