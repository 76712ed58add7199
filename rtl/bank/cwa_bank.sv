module cwa_bank
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // scan chains are inserted and stitched by the flow; scan_en also opens the register files' clock gates
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  input  logic in_valid,
  input  logic in_probe,
  input  logic [BLOCK_TAG_BITS-1:0] in_block,
  input  logic [1:0] in_line,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [LINE_BYTES-1:0] in_strb,
  output logic in_stop,

  output logic ev_req,
  input  logic ev_grant,
  output logic ev_valid,
  output logic [ENTRY_BITS-1:0] ev_entry,
  output logic [1:0] ev_line,
  output logic [BLOCK_TAG_BITS-1:0] ev_block,
  output logic [LINE_BITS-1:0] ev_data,
  output logic [LINE_BYTES-1:0] ev_mask,

  input  logic fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [1:0] fill_line,
  input  logic [LINE_BITS-1:0] fill_data,
  input  logic [LINE_BYTES-1:0] fill_mask,

  input  logic ret_valid,
  input  logic [ENTRY_BITS-1:0] ret_entry,

  output logic fwd_valid,
  output logic fwd_hit,
  output logic [LINE_BITS-1:0] fwd_data,
  output logic [LINE_BYTES-1:0] fwd_mask,

  input  logic [4:0] cfg_threshold,
  input  logic [15:0] cfg_timeout,
  input  logic cfg_drain,
  output logic sts_busy
);

  // input registers
  logic in_valid_q;
  logic in_probe_q;
  logic [BLOCK_TAG_BITS-1:0] in_block_q;
  logic [1:0] in_line_q;
  logic [LINE_BITS-1:0] in_data_q;
  logic [LINE_BYTES-1:0] in_strb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_probe_q <= 1'b0;
      in_line_q <= '0;
    end else if (in_valid) begin
      in_probe_q <= in_probe;
      in_line_q <= in_line;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_block_q <= in_block;
      in_data_q <= in_data;
      in_strb_q <= in_strb;
    end
  end

  logic fill_valid_q;
  logic [ENTRY_BITS-1:0] fill_entry_q;
  logic [1:0] fill_line_q;
  logic [LINE_BITS-1:0] fill_data_q;
  logic [LINE_BYTES-1:0] fill_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry_q <= '0;
      fill_line_q <= '0;
    end else if (fill_valid) begin
      fill_entry_q <= fill_entry;
      fill_line_q <= fill_line;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_data_q <= fill_data;
      fill_mask_q <= fill_mask;
    end
  end

  logic ret_valid_q;
  logic [ENTRY_BITS-1:0] ret_entry_q;
  logic ev_grant_q;
  logic [4:0] cfg_threshold_q;
  logic [15:0] cfg_timeout_q;
  logic cfg_drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      ret_entry_q <= '0;
      ev_grant_q <= 1'b0;
      cfg_threshold_q <= 5'd8;
      cfg_timeout_q <= 16'd1024;
      cfg_drain_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      ret_entry_q <= ret_entry;
      ev_grant_q <= ev_grant;
      cfg_threshold_q <= cfg_threshold;
      cfg_timeout_q <= cfg_timeout;
      cfg_drain_q <= cfg_drain;
    end
  end

  logic request_write;
  logic request_probe;

  assign request_write = in_valid_q & ~in_probe_q;
  assign request_probe = in_valid_q & in_probe_q;

  // entry table
  logic [ENTRIES-1:0] victim;
  logic stream_start;
  logic stream_done;
  logic [ENTRY_BITS-1:0] stream_entry;
  logic [ENTRY_BITS-1:0] written_entry;
  logic [1:0] written_line;
  logic written;
  logic [ENTRY_BITS-1:0] tag_entry;
  logic [BLOCK_TAG_BITS-1:0] tag;
  logic [ENTRY_BITS-1:0] slot_entry;
  logic slot_first;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] draining;
  logic [ENTRIES-1:0] expired;
  logic over_threshold;
  logic stream_idle;
  logic [ENTRIES-1:0] probe_hits;
  logic [ENTRIES-1:0] retiring;
  logic requeue;
  logic [ENTRY_BITS-1:0] requeue_entry;
  logic occupied;

  cwa_bank_entries u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .threshold(cfg_threshold_q),
    .timeout(cfg_timeout_q),
    .request_write(request_write),
    .request_probe(request_probe),
    .request_block(in_block_q),
    .request_line(in_line_q),
    .fill_valid(fill_valid_q),
    .fill_entry(fill_entry_q),
    .fill_line(fill_line_q),
    .retire_valid(ret_valid_q),
    .retire_entry(ret_entry_q),
    .victim(victim),
    .stream_start(stream_start),
    .stream_done(stream_done),
    .stream_entry(stream_entry),
    .written_entry(written_entry),
    .written_line(written_line),
    .written(written),
    .tag_entry(tag_entry),
    .tag(tag),
    .slot_entry(slot_entry),
    .slot_first(slot_first),
    .allocate(allocate),
    .eligible(eligible),
    .draining(draining),
    .expired(expired),
    .over_threshold(over_threshold),
    .stream_idle(stream_idle),
    .probe_hits(probe_hits),
    .retiring(retiring),
    .requeue(requeue),
    .requeue_entry(requeue_entry),
    .in_stop(in_stop),
    .occupied(occupied)
  );

  cwa_bank_victim u_victim (
    .clk(clk),
    .rst_n(rst_n),
    .drain(cfg_drain_q),
    .in_stop(in_stop),
    .over_threshold(over_threshold),
    .stream_idle(stream_idle),
    .allocate(allocate),
    .eligible(eligible),
    .draining(draining),
    .expired(expired),
    .victim(victim)
  );

  // write path and storage
  logic write_enable;
  logic [5:0] write_row;
  logic [LINE_BITS-1:0] write_data;
  logic [LINE_BYTES-1:0] write_bytes;
  logic [LINE_BYTES-1:0] write_valid_data;
  logic [LINE_BYTES-1:0] write_valid_mask;
  logic write_fill;
  logic read_enable;
  logic [5:0] read_row;
  logic [LINE_BITS-1:0] read_data;
  logic [LINE_BYTES-1:0] read_valid;

  cwa_bank_write_path u_write_path (
    .clk(clk),
    .rst_n(rst_n),
    .request_write(request_write),
    .slot_entry(slot_entry),
    .request_line(in_line_q),
    .slot_first(slot_first),
    .request_data(in_data_q),
    .request_strobe(in_strb_q),
    .fill_valid(fill_valid_q),
    .fill_entry(fill_entry_q),
    .fill_line(fill_line_q),
    .fill_data(fill_data_q),
    .fill_mask(fill_mask_q),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .write_bytes(write_bytes),
    .write_valid_data(write_valid_data),
    .write_valid_mask(write_valid_mask),
    .write_fill(write_fill)
  );

  cwa_bank_storage u_storage (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data),
    .read_valid(read_valid),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .write_bytes(write_bytes),
    .write_valid_data(write_valid_data),
    .write_valid_mask(write_valid_mask)
  );

  // eviction stream
  cwa_bank_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .victim(victim),
    .requeue(requeue),
    .requeue_entry(requeue_entry),
    .grant(ev_grant_q),
    .stream_start(stream_start),
    .stream_done(stream_done),
    .stream_entry(stream_entry),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data),
    .read_valid(read_valid),
    .written_entry(written_entry),
    .written_line(written_line),
    .written(written),
    .tag_entry(tag_entry),
    .tag(tag),
    .ev_req(ev_req),
    .ev_valid(ev_valid),
    .ev_entry(ev_entry),
    .ev_line(ev_line),
    .ev_block(ev_block),
    .ev_data(ev_data),
    .ev_mask(ev_mask)
  );

  // probe
  logic probe_waiting;

  cwa_bank_probe u_probe (
    .clk(clk),
    .rst_n(rst_n),
    .request_probe(request_probe),
    .probe_hits(probe_hits),
    .retiring(retiring),
    .waiting(probe_waiting),
    .fwd_valid(fwd_valid),
    .fwd_hit(fwd_hit)
  );

  // status
  logic sts_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy_q <= 1'b0;
    end else begin
      sts_busy_q <= occupied | probe_waiting | in_valid_q;
    end
  end

  assign sts_busy = sts_busy_q;

  // tied low in the base revision
  assign fwd_data = '0;
  assign fwd_mask = '0;
  assign scan_out = '0;

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_enable && write_enable && read_row == write_row));
    end
  end

  // write bound
  // edges from the input register to the byte-valid SRAM, the bank's share of
  // the 7-cycle bound
  localparam int WRITE_EDGES = 3;

  logic taken_write;
  logic [5:0] request_row;

  assign taken_write = in_valid & ~in_probe & rst_n;
  assign request_row = {slot_entry, in_line_q};

  // a reset inside the window drops the write
  write_reaches_valid_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(taken_write, WRITE_EDGES) && $past(rst_n, 2) && $past(rst_n) |-> write_enable && write_row == $past(request_row, WRITE_EDGES - 1));
  write_apart_from_fill: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(taken_write, WRITE_EDGES) && $past(rst_n, 2) && $past(rst_n) |-> !write_fill);
  valid_row_only_from_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    write_enable && !write_fill |-> $past(taken_write, WRITE_EDGES));

endmodule
