module cwa_core_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic evt_write,
  input  logic evt_block,
  input  logic evt_fill,
  input  logic evt_probe,
  input  logic sector_write_error,
  input  logic fill_read_error,
  input  logic meta_read_error,
  input  logic meta_write_error,
  input  logic reserved_code,
  input  logic [4:0] error_clear,
  input  logic busy_in,
  output logic busy,
  output logic [4:0] error,
  output logic [31:0] writes,
  output logic [31:0] blocks,
  output logic [31:0] fills,
  output logic [31:0] probes
);

  logic [4:0] error_set;
  logic write_seen;
  logic block_seen;
  logic fill_seen;
  logic probe_seen;

  // ERROR bit order
  assign error_set = {reserved_code, meta_write_error, meta_read_error, fill_read_error, sector_write_error};

  // a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      busy <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      busy <= busy_in;
    end
  end

  // events are registered first, so that no counter carry starts at a port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      block_seen <= 1'b0;
      fill_seen <= 1'b0;
      probe_seen <= 1'b0;
    end else begin
      write_seen <= evt_write;
      block_seen <= evt_block;
      fill_seen <= evt_fill;
      probe_seen <= evt_probe;
    end
  end

  // event counters wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes <= '0;
      blocks <= '0;
      fills <= '0;
      probes <= '0;
    end else begin
      if (write_seen) begin
        writes <= writes + 32'd1;
      end
      if (block_seen) begin
        blocks <= blocks + 32'd1;
      end
      if (fill_seen) begin
        fills <= fills + 32'd1;
      end
      if (probe_seen) begin
        probes <= probes + 32'd1;
      end
    end
  end

endmodule
