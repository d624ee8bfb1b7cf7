module top_regs #(
  parameter int CYCLE_BITS = 13
) (
  input  logic                  clk_axi,
  input  logic                  axi_rst_n,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // link configuration
  output logic [7:0]            cfg_enable,
  output logic [7:0][7:0]       cfg_ack_interval,
  output logic [7:0][15:0]      cfg_replay_timeout,

  // one clk_axi cycle each
  output logic                  mbist_start,
  output logic [7:0][2:0]       counter_clear,

  // clk levels
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,
  input  logic [4:0]            mbist_fail_macro,
  input  logic [7:0]            mbist_fail_addr,
  input  logic [CYCLE_BITS-1:0] mbist_cycles,
  input  logic [7:0][31:0]      crc_errors,
  input  logic [7:0][31:0]      naks_sent,
  input  logic [7:0][31:0]      replays,
  input  logic [7:0]            status_active,
  input  logic [7:0]            status_wait
);

  localparam logic [31:0] ID_VALUE = 32'hD2D0_0001;

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_SCRATCH      = 10'h001;
  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h004;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h005;
  localparam logic [9:0] ADDR_MBIST_CYCLES = 10'h006;

  // word offsets inside a link's block at 0x100 + 0x20n
  localparam logic [2:0] LINK_CFG       = 3'd0;
  localparam logic [2:0] REPLAY_TIMEOUT = 3'd1;
  localparam logic [2:0] CRC_ERRORS     = 3'd2;
  localparam logic [2:0] NAKS_SENT      = 3'd3;
  localparam logic [2:0] REPLAYS        = 3'd4;
  localparam logic [2:0] LINK_STATUS    = 3'd5;
  localparam logic [2:0] COUNTER_CLEAR  = 3'd6;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // write channels
  // address and data wait in holding registers and the write is done in the
  // cycle after both are held, so a read accepted together with the write is
  // decoded in that cycle and returns the old value
  logic        aw_full;
  logic        w_full;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic write_go;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;

  always_comb begin
    aw_fire      = s_axi_awvalid && s_axi_awready;
    w_fire       = s_axi_wvalid && s_axi_wready;
    b_fire       = s_axi_bvalid && s_axi_bready;
    write_go     = aw_full && w_full;
    aw_full_next = (aw_full || aw_fire) && !write_go;
    w_full_next  = (w_full || w_fire) && !write_go;
    bvalid_next  = write_go || (s_axi_bvalid && !b_fire);
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_awready <= !aw_full_next && !bvalid_next;
      s_axi_wready  <= !w_full_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_fire) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // write decode
  logic       write_link_space;
  logic [2:0] write_link;
  logic [2:0] write_offset;

  always_comb begin
    write_link_space = write_go && (write_addr[9:6] == 4'h1);
    write_link       = write_addr[5:3];
    write_offset     = write_addr[2:0];
  end

  // read-write registers
  logic [31:0] scratch;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      scratch <= '0;
    end else if (write_go && write_addr == ADDR_SCRATCH) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strb[b]) begin
          scratch[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      cfg_enable         <= '1;
      cfg_ack_interval   <= {8{8'h08}};
      cfg_replay_timeout <= {8{16'h0400}};
    end else if (write_link_space) begin
      if (write_offset == LINK_CFG) begin
        if (write_strb[0]) begin
          cfg_enable[write_link] <= write_data[0];
        end
        if (write_strb[1]) begin
          cfg_ack_interval[write_link] <= write_data[15:8];
        end
      end
      if (write_offset == REPLAY_TIMEOUT) begin
        if (write_strb[0]) begin
          cfg_replay_timeout[write_link][7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          cfg_replay_timeout[write_link][15:8] <= write_data[15:8];
        end
      end
    end
  end

  // write-only strobes
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      mbist_start   <= 1'b0;
      counter_clear <= '0;
    end else begin
      mbist_start <= write_go && write_addr == ADDR_MBIST_CTRL && write_data[0];
      for (int n = 0; n < 8; n++) begin
        if (write_link_space && write_link == n[2:0] && write_offset == COUNTER_CLEAR) begin
          counter_clear[n] <= write_data[2:0];
        end else begin
          counter_clear[n] <= 3'b000;
        end
      end
    end
  end

  // read channels
  logic       ar_full;
  logic [9:0] read_addr;
  logic       ar_fire;
  logic       r_fire;
  logic       ar_full_next;
  logic       rvalid_next;

  always_comb begin
    ar_fire      = s_axi_arvalid && s_axi_arready;
    r_fire       = s_axi_rvalid && s_axi_rready;
    ar_full_next = ar_fire;
    rvalid_next  = ar_full || (s_axi_rvalid && !r_fire);
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      ar_full       <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      ar_full       <= ar_full_next;
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= !ar_full_next && !rvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_fire) begin
      read_addr <= s_axi_araddr[11:2];
    end
  end

  // read multiplexer
  logic [2:0]  read_link;
  logic [31:0] read_value;

  always_comb begin
    read_link  = read_addr[5:3];
    read_value = 32'd0;
    if (read_addr[9:6] == 4'h1) begin
      case (read_addr[2:0])
        LINK_CFG:       read_value = {16'd0, cfg_ack_interval[read_link], 7'd0, cfg_enable[read_link]};
        REPLAY_TIMEOUT: read_value = {16'd0, cfg_replay_timeout[read_link]};
        CRC_ERRORS:     read_value = crc_errors[read_link];
        NAKS_SENT:      read_value = naks_sent[read_link];
        REPLAYS:        read_value = replays[read_link];
        LINK_STATUS:    read_value = {30'd0, status_wait[read_link], status_active[read_link]};
        default:        read_value = 32'd0;
      endcase
    end else begin
      case (read_addr)
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_SCRATCH:      read_value = scratch;
        ADDR_MBIST_STATUS: read_value = {8'd0, mbist_fail_addr, 3'd0, mbist_fail_macro, 5'd0, mbist_fail, mbist_done, mbist_busy};
        ADDR_MBIST_CYCLES: read_value = {{(32-CYCLE_BITS){1'b0}}, mbist_cycles};
        default:           read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_full) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
