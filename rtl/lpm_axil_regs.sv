module lpm_axil_regs
  import lpm_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  output logic                   cmd_req,
  output logic [31:0]            cmd_word,
  output logic [WORD_BITS-1:0]   cmd_data,
  output logic [NODE_BITS-1:0]   cmd_parent,
  input  logic                   cmd_ack,

  input  logic                   core_busy,
  input  logic                   core_ready,
  input  logic                   core_enable,
  input  logic                   core_rebuild,
  input  logic [1:0]             core_starve,
  input  logic [1:0]             core_slot_misuse,
  input  logic [3:0]             core_result_code,
  input  logic [NODE_BITS-1:0]   core_result_base,
  input  logic [DATA_BITS-1:0]   core_read_data,
  input  logic [31:0]            core_corrected_count,
  input  logic [31:0]            core_uncorrectable_count,
  input  logic [8:0]             core_error_source
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] CONFIG_VALUE = {
    16'd0,
    7'(LATENCY_CYCLES),
    5'(TRIE_STAGES),
    4'(STAGES_PER_PARTITION)
  };

  logic        write_take;
  logic        read_take;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        full_strobe;
  logic        cmd_allowed;
  logic [1:0]  write_resp;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  logic [31:0] strobe_mask;

  // readies are registered, so that no input reaches an output in the same cycle
  assign write_take = s_axil_awvalid && s_axil_wvalid && s_axil_awready;
  assign read_take = s_axil_arvalid && s_axil_arready;
  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[8*b +: 8] = {8{s_axil_wstrb[b]}};
  end

  assign full_strobe = s_axil_wstrb == 4'b1111;
  assign cmd_allowed = full_strobe && core_ready && !core_busy && !cmd_req;

  // write response
  always_comb begin
    case (write_word)
      REG_DATA_LO[11:2], REG_DATA_HI[11:2], REG_PARENT[11:2]: begin
        write_resp = RESP_OKAY;
      end
      REG_CMD[11:2]: begin
        write_resp = cmd_allowed ? RESP_OKAY : RESP_SLVERR;
      end
      REG_ID[11:2], REG_CONFIG[11:2], REG_STATUS[11:2], REG_RESULT[11:2],
      REG_RDATA_LO[11:2], REG_RDATA_HI[11:2], REG_CORRECTED[11:2], REG_UNCORRECTABLE[11:2],
      REG_ERROR_SOURCE[11:2]: begin
        write_resp = RESP_SLVERR;
      end
      default: begin
        write_resp = RESP_DECERR;
      end
    endcase
  end

  // write channel
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      if (write_take) begin
        s_axil_awready <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_resp;
      end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid) begin
        s_axil_awready <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_wready = s_axil_awready;

  // command registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cmd_data <= '0;
      cmd_parent <= '0;
      cmd_word <= '0;
    end else if (write_take) begin
      if (write_word == REG_DATA_LO[11:2]) begin
        cmd_data[31:0] <= (cmd_data[31:0] & ~strobe_mask) | (s_axil_wdata & strobe_mask);
      end
      if (write_word == REG_DATA_HI[11:2]) begin
        cmd_data[63:32] <= (cmd_data[63:32] & ~strobe_mask) | (s_axil_wdata & strobe_mask);
      end
      if (write_word == REG_PARENT[11:2]) begin
        cmd_parent <= (cmd_parent & ~strobe_mask[NODE_BITS-1:0]) | (s_axil_wdata[NODE_BITS-1:0] & strobe_mask[NODE_BITS-1:0]);
      end
      if (write_word == REG_CMD[11:2] && cmd_allowed) begin
        cmd_word <= s_axil_wdata;
      end
    end
  end

  // request level towards the core, dropped while the core is in reset or clearing its map
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cmd_req <= 1'b0;
    end else if (!core_ready) begin
      cmd_req <= 1'b0;
    end else if (write_take && write_word == REG_CMD[11:2] && cmd_allowed) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack) begin
      cmd_req <= 1'b0;
    end
  end

  // read data
  assign status = {
    20'd0,
    core_result_code,
    core_slot_misuse[1],
    core_slot_misuse[0],
    core_starve[1],
    core_starve[0],
    core_rebuild,
    core_enable,
    !core_ready,
    core_busy || cmd_req
  };

  always_comb begin
    read_resp = RESP_OKAY;
    case (read_word)
      REG_ID[11:2]:            read_value = ID_VALUE;
      REG_CONFIG[11:2]:        read_value = CONFIG_VALUE;
      REG_DATA_LO[11:2]:       read_value = cmd_data[31:0];
      REG_DATA_HI[11:2]:       read_value = cmd_data[63:32];
      REG_PARENT[11:2]:        read_value = 32'(cmd_parent);
      REG_CMD[11:2]:           read_value = cmd_word;
      REG_STATUS[11:2]:        read_value = status;
      REG_RESULT[11:2]:        read_value = 32'(core_result_base);
      REG_RDATA_LO[11:2]:      read_value = core_read_data[31:0];
      REG_RDATA_HI[11:2]:      read_value = 32'(core_read_data[DATA_BITS-1:32]);
      REG_CORRECTED[11:2]:     read_value = core_corrected_count;
      REG_UNCORRECTABLE[11:2]: read_value = core_uncorrectable_count;
      REG_ERROR_SOURCE[11:2]:  read_value = 32'(core_error_source);
      default: begin
        read_value = '0;
        read_resp = RESP_DECERR;
      end
    endcase
  end

  // read channel
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (read_take) begin
        s_axil_arready <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_resp;
        s_axil_rdata <= read_value;
      end else if (s_axil_arvalid && !s_axil_rvalid) begin
        s_axil_arready <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
