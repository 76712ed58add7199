module cwa_ahb_regs (
  input  logic hclk,
  input  logic fabric_rst_n,
  input  logic core_seen_rst_n,
  input  logic fabric_run,
  input  logic core_seen_run,

  input  logic ahb_sel,
  input  logic [31:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,

  output logic enable,
  output logic drain,
  output logic [4:0] threshold,
  output logic [15:0] timeout,
  output logic [39:3] meta_base,
  output logic [4:0] clear,
  output logic [4:0] written,
  output logic send,
  input  logic launch,

  input  logic status_busy,
  input  logic [4:0] status_error,
  input  logic [31:0] status_writes,
  input  logic [31:0] status_blocks,
  input  logic [31:0] status_fills,
  input  logic [31:0] status_probes
);

  localparam logic [7:0] OFFSET_CTRL = 8'h00;
  localparam logic [7:0] OFFSET_THRESHOLD = 8'h04;
  localparam logic [7:0] OFFSET_TIMEOUT = 8'h08;
  localparam logic [7:0] OFFSET_META_BASE_LO = 8'h0C;
  localparam logic [7:0] OFFSET_META_BASE_HI = 8'h10;
  localparam logic [7:0] OFFSET_STATUS = 8'h14;
  localparam logic [7:0] OFFSET_ERROR = 8'h18;
  localparam logic [7:0] OFFSET_WRITES = 8'h20;
  localparam logic [7:0] OFFSET_BLOCKS = 8'h24;
  localparam logic [7:0] OFFSET_FILLS = 8'h28;
  localparam logic [7:0] OFFSET_PROBES = 8'h2C;

  localparam logic RESET_ENABLE = 1'b1;
  localparam logic [4:0] RESET_THRESHOLD = 5'd8;
  localparam logic [15:0] RESET_TIMEOUT = 16'd1024;

  // upper address bits, SEQ against NONSEQ, burst and protection change no register access
  logic unused;
  assign unused = ^{ahb_addr[31:8], ahb_trans[0], ahb_burst, ahb_prot};

  // address phase
  logic [7:0] offset;
  logic access;
  logic config_offset;
  logic core_offset;
  logic refuse;

  assign offset = ahb_addr[7:0];
  assign access = ahb_sel && ahb_ready && ahb_trans[1];

  always_comb begin
    config_offset = 1'b0;
    core_offset = 1'b0;
    case (offset)
      OFFSET_CTRL,
      OFFSET_THRESHOLD,
      OFFSET_TIMEOUT,
      OFFSET_META_BASE_LO,
      OFFSET_META_BASE_HI: config_offset = 1'b1;
      OFFSET_STATUS,
      OFFSET_ERROR,
      OFFSET_WRITES,
      OFFSET_BLOCKS,
      OFFSET_FILLS,
      OFFSET_PROBES: core_offset = 1'b1;
      default: ;
    endcase
  end

  // core registers answer ERROR while the core is seen in reset, judged on the copy of that reset that changes
  // only at an hclk edge, so that the response registers, which the core reset does not clear, never split
  assign refuse = ahb_size != 3'b010 || !(config_offset || core_offset) || (core_offset && !core_seen_run);

  // data phase of a write
  logic write_q;
  logic write_config_q;
  logic [7:0] write_offset_q;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      write_q <= 1'b0;
      write_config_q <= 1'b0;
    end else begin
      write_q <= access && ahb_write && !refuse;
      write_config_q <= access && ahb_write && !refuse && config_offset;
    end
  end

  always_ff @(posedge hclk) begin
    if (access) begin
      write_offset_q <= offset;
    end
  end

  // register values after this cycle's write, so that a read right behind a write sees it
  logic write_error;
  logic enable_next;
  logic drain_next;
  logic [4:0] threshold_next;
  logic [15:0] timeout_next;
  logic [39:3] meta_base_next;

  always_comb begin
    enable_next = enable;
    drain_next = drain;
    threshold_next = threshold;
    timeout_next = timeout;
    meta_base_next = meta_base;
    if (write_q) begin
      case (write_offset_q)
        OFFSET_CTRL: begin
          enable_next = ahb_wdata[0];
          drain_next = ahb_wdata[1];
        end
        OFFSET_THRESHOLD: threshold_next = ahb_wdata[4:0];
        OFFSET_TIMEOUT: timeout_next = ahb_wdata[15:0];
        OFFSET_META_BASE_LO: meta_base_next[31:3] = ahb_wdata[31:3];
        OFFSET_META_BASE_HI: meta_base_next[39:32] = ahb_wdata[7:0];
        default: ;
      endcase
    end
  end

  assign write_error = write_q && write_offset_q == OFFSET_ERROR;

  // the configuration, the registers written since the last transfer and the pending flags take the fabric reset
  // from its copy that changes only at an hclk edge: they clear at the same edge at which launch falls, so no
  // transfer can start from a partly cleared configuration
  always_ff @(posedge hclk) begin
    if (!fabric_run) begin
      enable <= RESET_ENABLE;
      drain <= 1'b0;
      threshold <= RESET_THRESHOLD;
      timeout <= RESET_TIMEOUT;
      meta_base <= '0;
    end else begin
      enable <= enable_next;
      drain <= drain_next;
      threshold <= threshold_next;
      timeout <= timeout_next;
      meta_base <= meta_base_next;
    end
  end

  // send to the core after a write, and after every core reset; a transfer carries only the registers written
  // since the last one, except after a core reset, when it carries them all
  localparam int WRITTEN_CTRL = 0;
  localparam int WRITTEN_THRESHOLD = 1;
  localparam int WRITTEN_TIMEOUT = 2;
  localparam int WRITTEN_META_BASE_LO = 3;
  localparam int WRITTEN_META_BASE_HI = 4;

  logic write_pending;
  logic core_unconfigured;
  logic [4:0] written_q;
  logic [4:0] write_field;

  always_comb begin
    write_field = '0;
    if (write_q) begin
      case (write_offset_q)
        OFFSET_CTRL: write_field[WRITTEN_CTRL] = 1'b1;
        OFFSET_THRESHOLD: write_field[WRITTEN_THRESHOLD] = 1'b1;
        OFFSET_TIMEOUT: write_field[WRITTEN_TIMEOUT] = 1'b1;
        OFFSET_META_BASE_LO: write_field[WRITTEN_META_BASE_LO] = 1'b1;
        OFFSET_META_BASE_HI: write_field[WRITTEN_META_BASE_HI] = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!fabric_run) begin
      write_pending <= 1'b0;
      written_q <= '0;
    end else begin
      write_pending <= (write_pending && !launch) || write_config_q || write_error;
      written_q <= (launch ? 5'd0 : written_q) | write_field;
    end
  end

  assign written = core_unconfigured ? 5'b11111 : written_q;

  // hresetn must not clear this, or a core reset that ends inside a fabric
  // reset (as at power-up) would leave the core without its configuration
  always_ff @(posedge hclk) begin
    if (!core_seen_rst_n) begin
      core_unconfigured <= 1'b1;
    end else if (launch) begin
      core_unconfigured <= 1'b0;
    end
  end

  assign send = write_pending || core_unconfigured;

  // error bits to clear, dropped while the core is in reset
  always_ff @(posedge hclk) begin
    if (!fabric_run || !core_seen_rst_n) begin
      clear <= '0;
    end else begin
      clear <= (launch ? 5'd0 : clear) | (write_error ? ahb_wdata[4:0] : 5'd0);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      OFFSET_CTRL: read_value = {30'd0, drain_next, enable_next};
      OFFSET_THRESHOLD: read_value = {27'd0, threshold_next};
      OFFSET_TIMEOUT: read_value = {16'd0, timeout_next};
      OFFSET_META_BASE_LO: read_value = {meta_base_next[31:3], 3'b000};
      OFFSET_META_BASE_HI: read_value = {24'd0, meta_base_next[39:32]};
      OFFSET_STATUS: read_value = {31'd0, status_busy};
      OFFSET_ERROR: read_value = {27'd0, status_error};
      OFFSET_WRITES: read_value = status_writes;
      OFFSET_BLOCKS: read_value = status_blocks;
      OFFSET_FILLS: read_value = status_fills;
      OFFSET_PROBES: read_value = status_probes;
      default: read_value = '0;
    endcase
  end

  // ERROR takes two cycles, the first one with readyout low
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      if (!ahb_readyout) begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b1;
      end else if (access && refuse) begin
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
      end
      ahb_rdata <= access && !ahb_write && !refuse ? read_value : 32'd0;
    end
  end

endmodule
