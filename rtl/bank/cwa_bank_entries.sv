module cwa_bank_entries
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [4:0] threshold,
  input  logic [15:0] timeout,

  // operation in the bank input register
  input  logic request_write,
  input  logic request_probe,
  input  logic [BLOCK_TAG_BITS-1:0] request_block,
  input  logic [1:0] request_line,

  input  logic fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [1:0] fill_line,
  input  logic retire_valid,
  input  logic [ENTRY_BITS-1:0] retire_entry,

  input  logic [ENTRIES-1:0] victim,
  input  logic stream_start,
  input  logic stream_done,
  input  logic [ENTRY_BITS-1:0] stream_entry,

  // lookups for the eviction stream
  input  logic [ENTRY_BITS-1:0] written_entry,
  input  logic [1:0] written_line,
  output logic written,
  input  logic [ENTRY_BITS-1:0] tag_entry,
  output logic [BLOCK_TAG_BITS-1:0] tag,

  // entry taken by the write in the match stage
  output logic [ENTRY_BITS-1:0] slot_entry,
  output logic slot_first,

  output logic [ENTRIES-1:0] allocate,
  output logic [ENTRIES-1:0] eligible,
  output logic [ENTRIES-1:0] draining,
  output logic [ENTRIES-1:0] expired,
  output logic over_threshold,
  output logic stream_idle,

  output logic [ENTRIES-1:0] probe_hits,
  output logic [ENTRIES-1:0] retiring,

  output logic requeue,
  output logic [ENTRY_BITS-1:0] requeue_entry,

  output logic in_stop,
  output logic occupied
);

  localparam int RESERVE = 4;

  function automatic logic [ENTRIES-1:0] decode(input logic [ENTRY_BITS-1:0] index);
    decode = '0;
    decode[index] = 1'b1;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic found;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest[i] = vector[i] & ~found;
      found = found | vector[i];
    end
  endfunction

  function automatic logic [ENTRY_BITS:0] count(input logic [ENTRIES-1:0] vector);
    count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + (ENTRY_BITS + 1)'(vector[i]);
    end
  endfunction

  // entry state, one vector per state
  logic [ENTRIES-1:0] free_q;
  logic [ENTRIES-1:0] open_q;
  logic [ENTRIES-1:0] queued_q;
  logic [ENTRIES-1:0] streaming_q;
  logic [ENTRIES-1:0] waiting_q;

  logic [ENTRIES-1:0] held_q;
  logic [ENTRIES-1:0] draining_q;
  logic [ENTRIES-1:0] expired_q;
  logic [ENTRIES-1:0] next_free_q;
  logic [ENTRY_BITS-1:0] next_free_index_q;
  logic in_stop_q;
  logic over_threshold_q;

  logic [BLOCK_TAG_BITS-1:0] tag_q [ENTRIES];
  logic [ENTRY_BITS-1:0] hold_entry_q [ENTRIES];
  logic [3:0] written_q [ENTRIES];
  logic [15:0] idle_q [ENTRIES];

  // block match
  logic [ENTRIES-1:0] same_block;
  logic [ENTRIES-1:0] merge;
  logic merging;
  logic allocating;
  logic [ENTRIES-1:0] in_flight;
  logic [ENTRIES-1:0] in_flight_hits;
  logic [ENTRIES-1:0] touched;
  logic [ENTRIES-1:0] written_at_line;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_block[i] = tag_q[i] == request_block;
      written_at_line[i] = written_q[i][request_line];
    end
  end

  assign merge = same_block & open_q & {ENTRIES{request_write}};
  assign merging = |merge;
  assign allocating = request_write & ~merging;
  assign allocate = next_free_q & {ENTRIES{allocating}};
  assign touched = merge | allocate;

  assign retiring = decode(retire_entry) & {ENTRIES{retire_valid}};
  assign in_flight = queued_q | streaming_q | waiting_q;
  assign in_flight_hits = same_block & in_flight & ~retiring;
  assign probe_hits = same_block & ~free_q & ~retiring & {ENTRIES{request_probe}};

  assign slot_entry = encode(merge) | (next_free_index_q & {ENTRY_BITS{~merging}});
  assign slot_first = ~|(merge & written_at_line);

  // state transitions
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] streamed;
  logic [ENTRIES-1:0] fill_target;
  logic [ENTRIES-1:0] filled;

  assign started = decode(stream_entry) & {ENTRIES{stream_start}};
  assign streamed = decode(stream_entry) & {ENTRIES{stream_done}};
  assign fill_target = decode(fill_entry) & {ENTRIES{fill_valid}};
  assign filled = fill_target & {ENTRIES{fill_line == 2'd3}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      open_q <= '0;
      queued_q <= '0;
      streaming_q <= '0;
      waiting_q <= '0;
    end else begin
      free_q <= (free_q & ~allocate) | retiring;
      open_q <= (open_q & ~victim) | allocate;
      queued_q <= (queued_q & ~started & ~retiring) | victim | filled;
      streaming_q <= (streaming_q & ~streamed & ~retiring) | started;
      waiting_q <= (waiting_q & ~filled & ~retiring) | streamed;
    end
  end

  // the tag is loaded into the next free entry on every write, so that the
  // match result gates only the state flops and not the 30-bit tag enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (request_write && next_free_q[i]) begin
        tag_q[i] <= request_block;
      end
    end
  end

  // in-flight hold
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        held_q[i] <= 1'b0;
      end else if (allocate[i]) begin
        held_q[i] <= |in_flight_hits;
      end else if (retire_valid && hold_entry_q[i] == retire_entry) begin
        held_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        hold_entry_q[i] <= encode(in_flight_hits);
      end
    end
  end

  // written flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int line = 0; line < 4; line++) begin
        if (!rst_n || retiring[i]) begin
          written_q[i][line] <= 1'b0;
        end else if (touched[i] && request_line == 2'(line)) begin
          written_q[i][line] <= 1'b1;
        end else if (fill_target[i] && fill_line == 2'(line)) begin
          written_q[i][line] <= 1'b1;
        end
      end
    end
  end

  // probe drain flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n || retiring[i]) begin
        draining_q[i] <= 1'b0;
      end else if (request_probe && same_block[i] && open_q[i]) begin
        draining_q[i] <= 1'b1;
      end
    end
  end

  // idle counters and timeout
  logic [15:0] idle_step [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      idle_step[i] = idle_q[i];
      if (open_q[i] && idle_q[i] != '1) begin
        idle_step[i] = idle_q[i] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n || touched[i]) begin
        idle_q[i] <= '0;
      end else begin
        idle_q[i] <= idle_step[i];
      end
    end
  end

  // the compare is taken from the next count so that the flag matches idle_q
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        expired_q[i] <= 1'b0;
      end else begin
        expired_q[i] <= ~touched[i] & (timeout != '0) & (idle_step[i] >= timeout);
      end
    end
  end

  // next free entry, for the allocation in the next cycle
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] first_kept;
  logic [ENTRIES-1:0] first_after_use;

  assign released = free_q | retiring;
  assign first_kept = lowest(released);
  assign first_after_use = lowest(released & ~next_free_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free_q <= ENTRIES'(1);
      next_free_index_q <= '0;
    end else if (allocating) begin
      next_free_q <= first_after_use;
      next_free_index_q <= encode(first_after_use);
    end else begin
      next_free_q <= first_kept;
      next_free_index_q <= encode(first_kept);
    end
  end

  // entry reserve: both outcomes are compared early and picked by the match
  logic [ENTRY_BITS:0] free_count;
  logic stop_kept;
  logic stop_after_use;

  assign free_count = count(released);
  assign stop_kept = free_count <= (ENTRY_BITS + 1)'(RESERVE);
  assign stop_after_use = free_count <= (ENTRY_BITS + 1)'(RESERVE + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_stop_q <= 1'b0;
    end else if (allocating) begin
      in_stop_q <= stop_after_use;
    end else begin
      in_stop_q <= stop_kept;
    end
  end

  // open-entry threshold, compared for the three possible next counts
  logic [5:0] open_count;
  logic [5:0] threshold_wide;
  logic evicting;
  logic reach_fewer;
  logic reach_same;
  logic reach_more;

  assign open_count = 6'(count(open_q));
  assign threshold_wide = 6'(threshold);
  assign evicting = |victim;
  assign reach_fewer = open_count > threshold_wide;
  assign reach_same = open_count >= threshold_wide;
  assign reach_more = open_count + 6'd1 >= threshold_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_threshold_q <= 1'b0;
    end else if (allocating == evicting) begin
      over_threshold_q <= reach_same;
    end else if (allocating) begin
      over_threshold_q <= reach_more;
    end else begin
      over_threshold_q <= reach_fewer;
    end
  end

  assign eligible = open_q & ~held_q;
  assign draining = draining_q;
  assign expired = expired_q;
  assign over_threshold = over_threshold_q;
  assign stream_idle = ~|(queued_q | streaming_q);
  assign requeue = fill_valid & (fill_line == 2'd3);
  assign requeue_entry = fill_entry;
  assign in_stop = in_stop_q;
  assign occupied = ~&free_q;
  assign written = written_q[written_entry][written_line];
  assign tag = tag_q[tag_entry];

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
      assert (!request_write || merging || next_free_q != '0);
      assert ($onehot0(merge));
      assert (!fill_valid || waiting_q[fill_entry]);
      assert (!retire_valid || waiting_q[retire_entry]);
      assert (!stream_start || queued_q[stream_entry]);
      assert ((victim & ~eligible) == '0);
    end
  end

endmodule
