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
  cwa_event_counter u_writes (
    .clk(clk),
    .rst_n(rst_n),
    .count_up(write_seen),
    .count(writes)
  );

  cwa_event_counter u_blocks (
    .clk(clk),
    .rst_n(rst_n),
    .count_up(block_seen),
    .count(blocks)
  );

  cwa_event_counter u_fills (
    .clk(clk),
    .rst_n(rst_n),
    .count_up(fill_seen),
    .count(fills)
  );

  cwa_event_counter u_probes (
    .clk(clk),
    .rst_n(rst_n),
    .count_up(probe_seen),
    .count(probes)
  );

endmodule
