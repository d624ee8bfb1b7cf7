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

  // mbist_start is held until the sequencer has taken it, out of reset;
  // counter_clear is held for one clk_axi cycle
  output logic                  mbist_start,
  input  logic                  mbist_start_taken,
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

  // read sources after the first selection
  localparam int SOURCES        = 7;
  localparam int SOURCE_GLOBAL  = 0;
  localparam int SOURCE_CFG     = 1;
  localparam int SOURCE_TIMEOUT = 2;
  localparam int SOURCE_CRC     = 3;
  localparam int SOURCE_NAKS    = 4;
  localparam int SOURCE_REPLAYS = 5;
  localparam int SOURCE_STATUS  = 6;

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

  // The holding registers load whenever their ready is high, not on the
  // handshake, to keep the valid inputs off the enable fanout. A value loaded
  // without valid is never used, because it is replaced before the channel is
  // marked full.
  always_ff @(posedge clk_axi) begin
    if (s_axi_awready) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (s_axi_wready) begin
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
      if (write_go && write_addr == ADDR_MBIST_CTRL && write_data[0]) begin
        mbist_start <= 1'b1;
      end else if (mbist_start_taken) begin
        mbist_start <= 1'b0;
      end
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
  logic       sample_full;
  logic [9:0] read_addr;
  logic       ar_fire;
  logic       r_fire;
  logic       rvalid_next;

  always_comb begin
    ar_fire     = s_axi_arvalid && s_axi_arready;
    r_fire      = s_axi_rvalid && s_axi_rready;
    rvalid_next = sample_full || (s_axi_rvalid && !r_fire);
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      ar_full       <= 1'b0;
      sample_full   <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      ar_full       <= ar_fire;
      sample_full   <= ar_full;
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= !ar_fire && !ar_full && !rvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_arready) begin
      read_addr <= s_axi_araddr[11:2];
    end
  end

  // first selection
  // The registers are sampled in the cycle after the address is accepted,
  // which is the cycle in which a write accepted together with the read
  // lands, so the read returns the value from before the write. The final
  // selection follows one cycle later, from a decoded source, to keep both
  // halves of the multiplexer well inside the capture-mode clock.
  logic [2:0]         read_link;
  logic [31:0]        global_value;
  logic [SOURCES-1:0] source;

  logic [SOURCES-1:0] sample_source;
  logic [31:0]        sample_global;
  logic [7:0]         sample_ack_interval;
  logic               sample_enable;
  logic [15:0]        sample_replay_timeout;
  logic [31:0]        sample_crc_errors;
  logic [31:0]        sample_naks_sent;
  logic [31:0]        sample_replays;
  logic [1:0]         sample_status;

  always_comb begin
    read_link = read_addr[5:3];

    case (read_addr)
      ADDR_ID:           global_value = ID_VALUE;
      ADDR_SCRATCH:      global_value = scratch;
      ADDR_MBIST_STATUS: global_value = {8'd0, mbist_fail_addr, 3'd0, mbist_fail_macro, 5'd0, mbist_fail, mbist_done, mbist_busy};
      ADDR_MBIST_CYCLES: global_value = {{(32-CYCLE_BITS){1'b0}}, mbist_cycles};
      default:           global_value = 32'd0;
    endcase

    source = '0;
    if (read_addr[9:6] == 4'h1) begin
      case (read_addr[2:0])
        LINK_CFG:       source[SOURCE_CFG]     = 1'b1;
        REPLAY_TIMEOUT: source[SOURCE_TIMEOUT] = 1'b1;
        CRC_ERRORS:     source[SOURCE_CRC]     = 1'b1;
        NAKS_SENT:      source[SOURCE_NAKS]    = 1'b1;
        REPLAYS:        source[SOURCE_REPLAYS] = 1'b1;
        LINK_STATUS:    source[SOURCE_STATUS]  = 1'b1;
        default:        source = '0;
      endcase
    end else begin
      source[SOURCE_GLOBAL] = 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_full) begin
      sample_source         <= source;
      sample_global         <= global_value;
      sample_ack_interval   <= cfg_ack_interval[read_link];
      sample_enable         <= cfg_enable[read_link];
      sample_replay_timeout <= cfg_replay_timeout[read_link];
      sample_crc_errors     <= crc_errors[read_link];
      sample_naks_sent      <= naks_sent[read_link];
      sample_replays        <= replays[read_link];
      sample_status         <= {status_wait[read_link], status_active[read_link]};
    end
  end

  // final selection
  logic [31:0] read_value;

  always_comb begin
    read_value = ({32{sample_source[SOURCE_GLOBAL]}}  & sample_global)
               | ({32{sample_source[SOURCE_CFG]}}     & {16'd0, sample_ack_interval, 7'd0, sample_enable})
               | ({32{sample_source[SOURCE_TIMEOUT]}} & {16'd0, sample_replay_timeout})
               | ({32{sample_source[SOURCE_CRC]}}     & sample_crc_errors)
               | ({32{sample_source[SOURCE_NAKS]}}    & sample_naks_sent)
               | ({32{sample_source[SOURCE_REPLAYS]}} & sample_replays)
               | ({32{sample_source[SOURCE_STATUS]}}  & {30'd0, sample_status});
  end

  always_ff @(posedge clk_axi) begin
    if (sample_full) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
