module cwa_bank_stream
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [ENTRIES-1:0] victim,
  input  logic requeue,
  input  logic [ENTRY_BITS-1:0] requeue_entry,
  input  logic grant,

  output logic stream_start,
  output logic stream_done,
  output logic [ENTRY_BITS-1:0] stream_entry,

  // SRAM read port and entry lookups
  output logic read_enable,
  output logic [5:0] read_row,
  input  logic [LINE_BITS-1:0] read_data,
  input  logic [LINE_BYTES-1:0] read_valid,
  output logic [ENTRY_BITS-1:0] written_entry,
  output logic [1:0] written_line,
  input  logic written,
  output logic [ENTRY_BITS-1:0] tag_entry,
  input  logic [BLOCK_TAG_BITS-1:0] tag,

  output logic ev_req,
  output logic ev_valid,
  output logic [ENTRY_BITS-1:0] ev_entry,
  output logic [1:0] ev_line,
  output logic [BLOCK_TAG_BITS-1:0] ev_block,
  output logic [LINE_BITS-1:0] ev_data,
  output logic [LINE_BYTES-1:0] ev_mask
);

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  // eviction queue in decision order; an entry refilled in the same cycle as
  // a new decision was decided earlier, so it is written first
  logic [ENTRY_BITS-1:0] queue_q [ENTRIES];
  logic [ENTRY_BITS-1:0] head_q;
  logic [ENTRY_BITS-1:0] tail_q;
  logic [ENTRY_BITS:0] depth_q;

  logic evicting;
  logic [ENTRY_BITS-1:0] victim_entry;
  logic [ENTRY_BITS-1:0] first_push;
  logic [1:0] pushes;
  logic [ENTRY_BITS:0] depth_next;

  assign evicting = |victim;
  assign victim_entry = encode(victim);
  assign first_push = requeue ? requeue_entry : victim_entry;
  assign pushes = 2'(requeue) + 2'(evicting);
  assign depth_next = depth_q + (ENTRY_BITS + 1)'(pushes) - (ENTRY_BITS + 1)'(grant);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if ((requeue || evicting) && tail_q == ENTRY_BITS'(i)) begin
        queue_q[i] <= first_push;
      end else if (requeue && evicting && tail_q + 1'b1 == ENTRY_BITS'(i)) begin
        queue_q[i] <= victim_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      depth_q <= '0;
    end else begin
      head_q <= head_q + ENTRY_BITS'(grant);
      tail_q <= tail_q + ENTRY_BITS'(pushes);
      depth_q <= depth_next;
    end
  end

  // read sequence: four rows of the head entry on consecutive cycles
  logic read_busy_q;
  logic [ENTRY_BITS-1:0] read_entry_q;
  logic [1:0] read_line_q;
  logic reading;
  logic busy_next;

  assign reading = grant | read_busy_q;
  assign busy_next = reading & (read_line_q != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy_q <= 1'b0;
      read_line_q <= '0;
    end else begin
      read_busy_q <= busy_next;
      if (reading) begin
        read_line_q <= read_line_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry_q <= '0;
    end else if (!busy_next && depth_q != '0) begin
      read_entry_q <= queue_q[head_q];
    end
  end

  assign read_enable = reading;
  assign read_row = {read_entry_q, read_line_q};
  assign stream_start = grant;
  assign stream_done = reading & (read_line_q == 2'd3);
  assign stream_entry = read_entry_q;
  assign written_entry = read_entry_q;
  assign written_line = read_line_q;

  // read data stage
  logic data_valid_q;
  logic [ENTRY_BITS-1:0] data_entry_q;
  logic [1:0] data_line_q;
  logic data_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_entry_q <= '0;
      data_line_q <= '0;
      data_written_q <= 1'b0;
    end else if (reading) begin
      data_entry_q <= read_entry_q;
      data_line_q <= read_line_q;
      data_written_q <= written;
    end
  end

  assign tag_entry = data_entry_q;

  // output flops; a byte reads as zero unless its valid bit is set in a written line
  logic [LINE_BITS-1:0] byte_enables;

  always_comb begin
    for (int i = 0; i < LINE_BYTES; i++) begin
      byte_enables[8*i +: 8] = {8{read_valid[i] & data_written_q}};
    end
  end

  logic ev_req_q;
  logic ev_valid_q;
  logic [ENTRY_BITS-1:0] ev_entry_q;
  logic [1:0] ev_line_q;
  logic [BLOCK_TAG_BITS-1:0] ev_block_q;
  logic [LINE_BITS-1:0] ev_data_q;
  logic [LINE_BYTES-1:0] ev_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_req_q <= 1'b0;
      ev_valid_q <= 1'b0;
    end else begin
      ev_req_q <= (depth_next != '0) & ~busy_next;
      ev_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_entry_q <= '0;
      ev_line_q <= '0;
    end else if (data_valid_q) begin
      ev_entry_q <= data_entry_q;
      ev_line_q <= data_line_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid_q) begin
      ev_block_q <= tag;
      ev_data_q <= read_data & byte_enables;
      ev_mask_q <= read_valid & {LINE_BYTES{data_written_q}};
    end
  end

  assign ev_req = ev_req_q;
  assign ev_valid = ev_valid_q;
  assign ev_entry = ev_entry_q;
  assign ev_line = ev_line_q;
  assign ev_block = ev_block_q;
  assign ev_data = ev_data_q;
  assign ev_mask = ev_mask_q;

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
      assert (!grant || (depth_q != '0 && !read_busy_q));
      assert (!grant || read_entry_q == queue_q[head_q]);
      assert (depth_next <= (ENTRY_BITS + 1)'(ENTRIES));
    end
  end

endmodule
