--- a/rtl/bank/cwa_bank.sv
+++ b/rtl/bank/cwa_bank.sv
@@ -158,12 +158,18 @@
   logic slot_first;
   logic [ENTRIES-1:0] allocate;
   logic [ENTRIES-1:0] eligible;
-  logic [ENTRIES-1:0] draining;
   logic [ENTRIES-1:0] expired;
   logic over_threshold;
   logic stream_idle;
   logic [ENTRIES-1:0] probe_hits;
+  logic [ENTRIES-1:0] probe_in_flight;
+  logic [ENTRIES-1:0] probe_open;
+  logic [ENTRIES-1:0] in_flight_hits;
   logic [ENTRIES-1:0] retiring;
+  logic [ENTRIES-1:0] kept;
+  logic [ENTRIES-1:0] forward_entry;
+  logic [1:0] forward_line;
+  logic line_written;
   logic requeue;
   logic [ENTRY_BITS-1:0] requeue_entry;
   logic occupied;
@@ -195,12 +201,18 @@
     .slot_first(slot_first),
     .allocate(allocate),
     .eligible(eligible),
-    .draining(draining),
     .expired(expired),
     .over_threshold(over_threshold),
     .stream_idle(stream_idle),
     .probe_hits(probe_hits),
+    .probe_in_flight(probe_in_flight),
+    .probe_open(probe_open),
+    .in_flight_hits(in_flight_hits),
     .retiring(retiring),
+    .kept(kept),
+    .forward_entry(forward_entry),
+    .forward_line(forward_line),
+    .line_written(line_written),
     .requeue(requeue),
     .requeue_entry(requeue_entry),
     .in_stop(in_stop),
@@ -216,7 +228,6 @@
     .stream_idle(stream_idle),
     .allocate(allocate),
     .eligible(eligible),
-    .draining(draining),
     .expired(expired),
     .victim(victim)
   );
@@ -233,6 +244,12 @@
   logic [5:0] read_row;
   logic [LINE_BITS-1:0] read_data;
   logic [LINE_BYTES-1:0] read_valid;
+  logic read_busy;
+  logic forward_read;
+  logic forward_enable;
+  logic [5:0] forward_row;
+  logic forward_written;
+  logic forward_done;
 
   cwa_bank_write_path u_write_path (
     .clk(clk),
@@ -291,6 +308,12 @@
     .written(written),
     .tag_entry(tag_entry),
     .tag(tag),
+    .read_busy(read_busy),
+    .forward_read(forward_read),
+    .forward_enable(forward_enable),
+    .forward_row(forward_row),
+    .forward_written(forward_written),
+    .forward_done(forward_done),
     .ev_req(ev_req),
     .ev_valid(ev_valid),
     .ev_entry(ev_entry),
@@ -307,8 +330,25 @@
     .clk(clk),
     .rst_n(rst_n),
     .request_probe(request_probe),
+    .request_line(in_line_q),
     .probe_hits(probe_hits),
+    .probe_in_flight(probe_in_flight),
+    .probe_open(probe_open),
     .retiring(retiring),
+    .allocate(allocate),
+    .in_flight_hits(in_flight_hits),
+    .forward_entry(forward_entry),
+    .forward_line(forward_line),
+    .line_written(line_written),
+    .read_busy(read_busy),
+    .write_enable(write_enable),
+    .write_row(write_row),
+    .forward_read(forward_read),
+    .forward_enable(forward_enable),
+    .forward_row(forward_row),
+    .forward_written(forward_written),
+    .forward_done(forward_done),
+    .kept(kept),
     .waiting(probe_waiting),
     .fwd_valid(fwd_valid),
     .fwd_hit(fwd_hit)
@@ -327,9 +367,9 @@
 
   assign sts_busy = sts_busy_q;
 
-  // tied low in the base revision
-  assign fwd_data = '0;
-  assign fwd_mask = '0;
+  // the forwarded line leaves from the eviction stream's line and mask flops, valid with fwd_valid
+  assign fwd_data = ev_data;
+  assign fwd_mask = ev_mask;
   assign scan_out = '0;
 
   // the checks wait for a first reset, as simulation may start from random state
--- a/rtl/bank/cwa_bank_entries.sv
+++ b/rtl/bank/cwa_bank_entries.sv
@@ -37,13 +37,20 @@
 
   output logic [ENTRIES-1:0] allocate,
   output logic [ENTRIES-1:0] eligible,
-  output logic [ENTRIES-1:0] draining,
   output logic [ENTRIES-1:0] expired,
   output logic over_threshold,
   output logic stream_idle,
 
+  // probe lookup, and the probed block's open entry kept from eviction
   output logic [ENTRIES-1:0] probe_hits,
+  output logic [ENTRIES-1:0] probe_in_flight,
+  output logic [ENTRIES-1:0] probe_open,
+  output logic [ENTRIES-1:0] in_flight_hits,
   output logic [ENTRIES-1:0] retiring,
+  input  logic [ENTRIES-1:0] kept,
+  input  logic [ENTRIES-1:0] forward_entry,
+  input  logic [1:0] forward_line,
+  output logic line_written,
 
   output logic requeue,
   output logic [ENTRY_BITS-1:0] requeue_entry,
@@ -92,7 +99,6 @@
   logic [ENTRIES-1:0] waiting_q;
 
   logic [ENTRIES-1:0] held_q;
-  logic [ENTRIES-1:0] draining_q;
   logic [ENTRIES-1:0] expired_q;
   logic [ENTRIES-1:0] next_free_q;
   logic [ENTRY_BITS-1:0] next_free_index_q;
@@ -110,7 +116,6 @@
   logic merging;
   logic allocating;
   logic [ENTRIES-1:0] in_flight;
-  logic [ENTRIES-1:0] in_flight_hits;
   logic [ENTRIES-1:0] touched;
   logic [ENTRIES-1:0] written_at_line;
 
@@ -131,6 +136,8 @@
   assign in_flight = queued_q | streaming_q | waiting_q;
   assign in_flight_hits = same_block & in_flight & ~retiring;
   assign probe_hits = same_block & ~free_q & ~retiring & {ENTRIES{request_probe}};
+  assign probe_in_flight = in_flight_hits & {ENTRIES{request_probe}};
+  assign probe_open = same_block & open_q & {ENTRIES{request_probe}};
 
   assign slot_entry = encode(merge) | (next_free_index_q & {ENTRY_BITS{~merging}});
   assign slot_first = ~|(merge & written_at_line);
@@ -208,17 +215,6 @@
     end
   end
 
-  // probe drain flags
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < ENTRIES; i++) begin
-      if (!rst_n || retiring[i]) begin
-        draining_q[i] <= 1'b0;
-      end else if (request_probe && same_block[i] && open_q[i]) begin
-        draining_q[i] <= 1'b1;
-      end
-    end
-  end
-
   // idle counters and timeout
   logic [15:0] idle_step [ENTRIES];
 
@@ -320,8 +316,9 @@
     end
   end
 
-  assign eligible = open_q & ~held_q;
-  assign draining = draining_q;
+  // no eviction is decided in the cycle of a probe lookup, so that the open entry it finds is still open
+  // when the kept mask takes it over at the next edge
+  assign eligible = open_q & ~held_q & ~kept & {ENTRIES{~request_probe}};
   assign expired = expired_q;
   assign over_threshold = over_threshold_q;
   assign stream_idle = ~|(queued_q | streaming_q);
@@ -332,6 +329,13 @@
   assign written = written_q[written_entry][written_line];
   assign tag = tag_q[tag_entry];
 
+  always_comb begin
+    line_written = 1'b0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      line_written = line_written | (forward_entry[i] & written_q[i][forward_line]);
+    end
+  end
+
   // the checks wait for a first reset, as simulation may start from random state
   /* verilator lint_off PROCASSINIT */
   logic reset_seen = 1'b0;
@@ -352,6 +356,7 @@
       assert (!retire_valid || waiting_q[retire_entry]);
       assert (!stream_start || queued_q[stream_entry]);
       assert ((victim & ~eligible) == '0);
+      assert ((kept & ~open_q) == '0);
     end
   end
 
--- a/rtl/bank/cwa_bank_probe.sv
+++ b/rtl/bank/cwa_bank_probe.sv
@@ -4,28 +4,81 @@
   input  logic clk,
   input  logic rst_n,
 
+  // lookup of the probe in the bank input register
   input  logic request_probe,
+  input  logic [1:0] request_line,
   input  logic [ENTRIES-1:0] probe_hits,
+  input  logic [ENTRIES-1:0] probe_in_flight,
+  input  logic [ENTRIES-1:0] probe_open,
   input  logic [ENTRIES-1:0] retiring,
 
+  // a write that opens an entry held on an in-flight entry
+  input  logic [ENTRIES-1:0] allocate,
+  input  logic [ENTRIES-1:0] in_flight_hits,
+
+  // written flag of the probed line, looked up in the entry table
+  output logic [ENTRIES-1:0] forward_entry,
+  output logic [1:0] forward_line,
+  input  logic line_written,
+
+  // read port and SRAM write register
+  input  logic read_busy,
+  input  logic write_enable,
+  input  logic [5:0] write_row,
+  output logic forward_read,
+  output logic forward_enable,
+  output logic [5:0] forward_row,
+  output logic forward_written,
+  input  logic forward_done,
+
+  output logic [ENTRIES-1:0] kept,
   output logic waiting,
   output logic fwd_valid,
   output logic fwd_hit
 );
 
-  // entries that held the block when the probe arrived and have not retired
+  // cycles after fwd_valid for which the probed open entry stays kept
+  localparam int KEEP_CYCLES = 8;
+
+  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
+    encode = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      if (one_hot[i]) begin
+        encode = encode | ENTRY_BITS'(i);
+      end
+    end
+  endfunction
+
+  // in-flight entries that held the block at the lookup and have not retired
   logic waiting_q;
   logic [ENTRIES-1:0] wait_mask_q;
   logic fwd_valid_q;
   logic fwd_hit_q;
 
+  // probed line and the block's open entry
+  logic [1:0] line_q;
+  logic [ENTRIES-1:0] kept_q;
+  logic [3:0] keep_count_q;
+
+  // forwarding read: written flag lookup, then the read
+  logic lookup_q;
+  logic pending_q;
+  logic written_q;
+
   logic [ENTRIES-1:0] remaining;
+  logic [ENTRIES-1:0] joined;
   logic answer_miss;
-  logic answer_hit;
+  logic look_now;
+  logic release_now;
+  logic row_busy;
+  logic keep_over;
 
   assign remaining = wait_mask_q & ~retiring;
   assign answer_miss = request_probe & (probe_hits == '0);
-  assign answer_hit = waiting_q & (remaining == '0);
+  assign look_now = request_probe & (probe_hits != '0) & (probe_in_flight == '0);
+  assign release_now = waiting_q & (remaining == '0);
+  assign joined = allocate & {ENTRIES{waiting_q & |(in_flight_hits & wait_mask_q)}};
+  assign keep_over = keep_count_q == 4'd1;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -34,19 +87,80 @@
       fwd_valid_q <= 1'b0;
       fwd_hit_q <= 1'b0;
     end else begin
-      fwd_valid_q <= answer_miss | answer_hit;
-      fwd_hit_q <= answer_hit;
+      fwd_valid_q <= answer_miss | forward_done;
+      fwd_hit_q <= forward_done;
       if (request_probe) begin
-        waiting_q <= ~answer_miss;
-        wait_mask_q <= probe_hits;
+        waiting_q <= (probe_in_flight != '0);
+        wait_mask_q <= probe_in_flight;
       end else begin
-        waiting_q <= waiting_q & ~answer_hit;
+        waiting_q <= waiting_q & ~release_now;
         wait_mask_q <= remaining;
       end
     end
   end
 
-  assign waiting = waiting_q;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      line_q <= '0;
+    end else if (request_probe) begin
+      line_q <= request_line;
+    end
+  end
+
+  // open entry of the probed block, kept from eviction until the window after fwd_valid ends
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      kept_q <= '0;
+      keep_count_q <= '0;
+    end else begin
+      if (request_probe) begin
+        kept_q <= probe_open;
+      end else if (joined != '0) begin
+        kept_q <= joined;
+      end else if (keep_over) begin
+        kept_q <= '0;
+      end
+      if (request_probe) begin
+        keep_count_q <= '0;
+      end else if (forward_done) begin
+        keep_count_q <= 4'(KEEP_CYCLES);
+      end else if (keep_count_q != '0) begin
+        keep_count_q <= keep_count_q - 4'd1;
+      end
+    end
+  end
+
+  // the written flag is read one cycle after the lookup or the release, which sees the same flags as the
+  // lookup, and the read follows no sooner than the next cycle, three edges after the bank input register
+  assign forward_entry = kept_q;
+  assign forward_line = line_q;
+  assign forward_row = {encode(kept_q), line_q};
+  assign forward_enable = kept_q != '0;
+
+  // the read skips every cycle in which the SRAM write register holds the probed row, because a read
+  // on the edge of that write returns the row as it was before it
+  assign row_busy = write_enable & (write_row == forward_row);
+  assign forward_read = pending_q & ~read_busy & ~(forward_enable & row_busy);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lookup_q <= 1'b0;
+      pending_q <= 1'b0;
+      written_q <= 1'b0;
+    end else begin
+      lookup_q <= look_now | release_now;
+      if (lookup_q) begin
+        pending_q <= 1'b1;
+        written_q <= line_written;
+      end else if (forward_read) begin
+        pending_q <= 1'b0;
+      end
+    end
+  end
+
+  assign forward_written = written_q;
+  assign kept = kept_q;
+  assign waiting = waiting_q | lookup_q | pending_q | forward_done;
   assign fwd_valid = fwd_valid_q;
   assign fwd_hit = fwd_hit_q;
 
@@ -64,7 +178,13 @@
   // one probe is outstanding in the whole design
   always @(posedge clk) begin
     if (rst_n && reset_seen) begin
-      assert (!(request_probe && waiting_q));
+      assert (!(request_probe && waiting));
+      assert ($onehot0(probe_open));
+      assert ($onehot0(kept_q));
+      assert (!(look_now && probe_open == '0));
+      assert (!(joined != '0 && kept_q != '0));
+      assert ((kept_q & retiring) == '0);
+      assert (!(answer_miss && forward_done));
     end
   end
 
--- a/rtl/bank/cwa_bank_stream.sv
+++ b/rtl/bank/cwa_bank_stream.sv
@@ -24,6 +24,14 @@
   output logic [ENTRY_BITS-1:0] tag_entry,
   input  logic [BLOCK_TAG_BITS-1:0] tag,
 
+  // forwarding read, which takes the read port and the ev_ flops only in a cycle the stream leaves free
+  output logic read_busy,
+  input  logic forward_read,
+  input  logic forward_enable,
+  input  logic [5:0] forward_row,
+  input  logic forward_written,
+  output logic forward_done,
+
   output logic ev_req,
   output logic ev_valid,
   output logic [ENTRY_BITS-1:0] ev_entry,
@@ -113,8 +121,9 @@
     end
   end
 
-  assign read_enable = reading;
-  assign read_row = {read_entry_q, read_line_q};
+  assign read_busy = reading;
+  assign read_enable = reading | (forward_read & forward_enable);
+  assign read_row = reading ? {read_entry_q, read_line_q} : forward_row;
   assign stream_start = grant;
   assign stream_done = reading & (read_line_q == 2'd3);
   assign stream_entry = read_entry_q;
@@ -123,6 +132,7 @@
 
   // read data stage
   logic data_valid_q;
+  logic data_forward_q;
   logic [ENTRY_BITS-1:0] data_entry_q;
   logic [1:0] data_line_q;
   logic data_written_q;
@@ -130,8 +140,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       data_valid_q <= 1'b0;
+      data_forward_q <= 1'b0;
     end else begin
       data_valid_q <= reading;
+      data_forward_q <= forward_read;
     end
   end
 
@@ -144,9 +156,13 @@
       data_entry_q <= read_entry_q;
       data_line_q <= read_line_q;
       data_written_q <= written;
+    end else if (forward_read) begin
+      data_written_q <= forward_written;
     end
   end
 
+  assign forward_done = data_forward_q;
+
   assign tag_entry = data_entry_q;
 
   // output flops; a byte reads as zero unless its valid bit is set in a written line
@@ -189,6 +205,12 @@
   always_ff @(posedge clk) begin
     if (data_valid_q) begin
       ev_block_q <= tag;
+    end
+  end
+
+  // the forwarding read loads the line and mask flops too, which drive fwd_data and fwd_mask
+  always_ff @(posedge clk) begin
+    if (data_valid_q || data_forward_q) begin
       ev_data_q <= read_data & byte_enables;
       ev_mask_q <= read_valid & {LINE_BYTES{data_written_q}};
     end
@@ -219,6 +241,8 @@
       assert (!grant || (depth_q != '0 && !read_busy_q));
       assert (!grant || read_entry_q == queue_q[head_q]);
       assert (depth_next <= (ENTRY_BITS + 1)'(ENTRIES));
+      assert (!(forward_read && reading));
+      assert (!(data_valid_q && data_forward_q));
     end
   end
 
--- a/rtl/bank/cwa_bank_victim.sv
+++ b/rtl/bank/cwa_bank_victim.sv
@@ -10,7 +10,6 @@
   input  logic stream_idle,
   input  logic [ENTRIES-1:0] allocate,
   input  logic [ENTRIES-1:0] eligible,
-  input  logic [ENTRIES-1:0] draining,
   input  logic [ENTRIES-1:0] expired,
 
   output logic [ENTRIES-1:0] victim
@@ -69,19 +68,15 @@
     end
   end
 
-  // trigger priority: probe drain, then timeout, then the oldest entry
-  logic [ENTRIES-1:0] drain_pick;
+  // trigger priority: timeout, then the oldest entry
   logic [ENTRIES-1:0] timeout_pick;
   logic age_wanted;
 
-  assign drain_pick = lowest(eligible & draining);
   assign timeout_pick = lowest(eligible & expired);
   assign age_wanted = over_threshold | drain | (in_stop & stream_idle);
 
   always_comb begin
-    if (drain_pick != '0) begin
-      victim = drain_pick;
-    end else if (timeout_pick != '0) begin
+    if (timeout_pick != '0) begin
       victim = timeout_pick;
     end else if (age_wanted) begin
       victim = oldest;
--- a/rtl/top/cwa_evict_arbiter.sv
+++ b/rtl/top/cwa_evict_arbiter.sv
@@ -2,6 +2,7 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic [3:0] ev_req,
+  input  logic [3:0] ev_hold,
   input  logic       ln_free,
   output logic [3:0] ev_grant
 );
@@ -18,13 +19,16 @@
   logic       pick_valid;
   logic [1:0] pick;
   logic       grant;
+  logic [3:0] request;
+
+  assign request = ev_req & ~ev_hold;
 
   // round robin, starting after the last grant
   always_comb begin
     pick_valid = 1'b0;
     pick = last;
     for (int step = 4; step >= 1; step--) begin
-      if (ev_req[last + step[1:0]]) begin
+      if (request[last + step[1:0]]) begin
         pick_valid = 1'b1;
         pick = last + step[1:0];
       end
--- a/rtl/top/cwa_probe_return.sv
+++ b/rtl/top/cwa_probe_return.sv
@@ -1,26 +1,40 @@
 module cwa_probe_return (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic [1:0]  pair_in_valid [2],
-  input  logic        pair_in_probe [2],
-  input  logic [29:0] pair_in_block [2],
-  input  logic [3:0]  bank_fwd_valid,
-  input  logic [3:0]  bank_fwd_hit,
-  output logic        clean_req,
-  output logic [31:0] clean_block,
-  input  logic        clean_done,
-  output logic        fwd_valid,
-  output logic        fwd_hit
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic [1:0]   pair_in_valid [2],
+  input  logic         pair_in_probe [2],
+  input  logic [29:0]  pair_in_block [2],
+  input  logic [3:0]   bank_fwd_valid,
+  input  logic [3:0]   bank_fwd_hit,
+  input  logic [511:0] bank_fwd_data [4],
+  input  logic [63:0]  bank_fwd_mask [4],
+  output logic         clean_req,
+  output logic [31:0]  clean_block,
+  input  logic         clean_done,
+  output logic [3:0]   stream_hold,
+  output logic         fwd_valid,
+  output logic         fwd_hit,
+  output logic [511:0] fwd_data,
+  output logic [63:0]  fwd_mask
 );
 
-  logic [1:0] pair_valid;
-  logic [1:0] pair_hit;
-  logic       merge_valid;
-  logic       merge_hit;
-  logic [3:0] bank_hit;
-  logic [1:0] probe_in_pair;
-  logic       answer_wait_q;
-  logic       answer_hit_q;
+  // cycles after fwd_valid before the answering bank may stream again
+  localparam int HOLD_CYCLES = 8;
+
+  logic [1:0]   pair_valid;
+  logic [1:0]   pair_hit;
+  logic [511:0] pair_data [2];
+  logic [63:0]  pair_mask [2];
+  logic         merge_valid;
+  logic         merge_hit;
+  logic [511:0] merge_data;
+  logic [63:0]  merge_mask;
+  logic [3:0]   bank_hit;
+  logic [1:0]   probe_in_pair;
+  logic         answer_wait_q;
+  logic         answer_hit_q;
+  logic         answer;
+  logic         answer_hit;
 
   // probed block, from the steer register that carries the probe
   for (genvar p = 0; p < 2; p++) begin : g_probe_pair
@@ -37,7 +51,7 @@
 
   assign bank_hit = bank_fwd_valid & bank_fwd_hit;
 
-  // 2:1 under each pair, 2:1 between pairs
+  // 2:1 under each pair, 2:1 between pairs at the west end of the spine
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pair_valid <= '0;
@@ -54,9 +68,28 @@
     end
   end
 
+  for (genvar p = 0; p < 2; p++) begin : g_pair_data
+    always_ff @(posedge clk) begin
+      if (bank_fwd_valid[2 * p] | bank_fwd_valid[2 * p + 1]) begin
+        pair_data[p] <= bank_fwd_valid[2 * p + 1] ? bank_fwd_data[2 * p + 1] : bank_fwd_data[2 * p];
+        pair_mask[p] <= bank_fwd_valid[2 * p + 1] ? bank_fwd_mask[2 * p + 1] : bank_fwd_mask[2 * p];
+      end
+    end
+  end
+
+  // the merged line waits here for the metadata row
+  always_ff @(posedge clk) begin
+    if (|pair_valid) begin
+      merge_data <= pair_valid[1] ? pair_data[1] : pair_data[0];
+      merge_mask <= pair_valid[1] ? pair_mask[1] : pair_mask[0];
+    end
+  end
+
   // the bank's answer waits until the metadata cache has the block's row clean in memory,
   // because a retired block's code may still be held only in the cache
   assign clean_req = merge_valid;
+  assign answer = answer_wait_q & clean_done;
+  assign answer_hit = answer & answer_hit_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -69,8 +102,8 @@
       end else if (clean_done) begin
         answer_wait_q <= 1'b0;
       end
-      fwd_valid <= answer_wait_q & clean_done;
-      fwd_hit <= answer_wait_q & clean_done & answer_hit_q;
+      fwd_valid <= answer;
+      fwd_hit <= answer_hit;
     end
   end
 
@@ -80,6 +113,43 @@
     end
   end
 
+  // output flops load the line with a hit and zeros in the cycle after, and in reset, so they are 0
+  // whenever fwd_valid is 0; a miss carries the bank's stale flops, which are not passed on
+  always_ff @(posedge clk) begin
+    if (answer || fwd_valid || !rst_n) begin
+      fwd_data <= merge_data & {512{answer_hit & rst_n}};
+      fwd_mask <= merge_mask & {64{answer_hit & rst_n}};
+    end
+  end
+
+  // a hit keeps the answering bank's streams back until HOLD_CYCLES after fwd_valid, so that the kept
+  // open entry reaches memory no earlier than that, however long the metadata row took to clean
+  logic [3:0] hold_q;
+  logic [3:0] hold_count_q;
+  logic       answer_on_way;
+
+  assign answer_on_way = |bank_fwd_valid | |pair_valid | merge_valid | answer_wait_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_q <= '0;
+      hold_count_q <= '0;
+    end else begin
+      if (|bank_hit) begin
+        hold_q <= hold_q | bank_hit;
+      end else if (hold_count_q == 4'd1 && !answer_on_way) begin
+        hold_q <= '0;
+      end
+      if (fwd_valid) begin
+        hold_count_q <= 4'(HOLD_CYCLES);
+      end else if (hold_count_q != '0) begin
+        hold_count_q <= hold_count_q - 4'd1;
+      end
+    end
+  end
+
+  assign stream_hold = hold_q;
+
   // the checks wait for a first reset, as simulation may start from random state
   /* verilator lint_off PROCASSINIT */
   logic reset_seen = 1'b0;
@@ -98,6 +168,7 @@
       assert (!(merge_valid & answer_wait_q));
       assert (!(clean_done & ~answer_wait_q));
       assert (!(probe_in_pair[0] & probe_in_pair[1]));
+      assert (fwd_valid || (fwd_data == '0 && fwd_mask == '0));
     end
   end
 
--- a/rtl/top/cwa_top.sv
+++ b/rtl/top/cwa_top.sv
@@ -113,11 +113,10 @@
   logic [63:0]  bank_ev_mask [4];
   logic [3:0]   bank_fwd_valid;
   logic [3:0]   bank_fwd_hit;
+  logic [511:0] bank_fwd_data [4];
+  logic [63:0]  bank_fwd_mask [4];
   logic [3:0]   bank_busy;
-
-  // the base revision returns no forwarding data
-  logic [511:0] unused_fwd_data [4];
-  logic [63:0]  unused_fwd_mask [4];
+  logic [3:0]   stream_hold;
 
   // eviction stream
   localparam int STREAM_BITS = cwa_pkg::BLOCK_TAG_BITS + cwa_pkg::ENTRY_BITS + 2 + cwa_pkg::LINE_BYTES + cwa_pkg::LINE_BITS;
@@ -201,9 +200,6 @@
   assign unused_scan_in = scan_in[81:60];
   assign scan_out[81:60] = '0;
 
-  assign fwd_data = '0;
-  assign fwd_mask = '0;
-
   // resets
   cwa_reset_sync u_core_reset_sync (
     .clk       (clk),
@@ -342,8 +338,8 @@
     .ret_entry     (bank_ret_entry),
     .fwd_valid     (bank_fwd_valid[0]),
     .fwd_hit       (bank_fwd_hit[0]),
-    .fwd_data      (unused_fwd_data[0]),
-    .fwd_mask      (unused_fwd_mask[0]),
+    .fwd_data      (bank_fwd_data[0]),
+    .fwd_mask      (bank_fwd_mask[0]),
     .cfg_threshold (cfg_threshold),
     .cfg_timeout   (cfg_timeout),
     .cfg_drain     (cfg_drain),
@@ -381,8 +377,8 @@
     .ret_entry     (bank_ret_entry),
     .fwd_valid     (bank_fwd_valid[1]),
     .fwd_hit       (bank_fwd_hit[1]),
-    .fwd_data      (unused_fwd_data[1]),
-    .fwd_mask      (unused_fwd_mask[1]),
+    .fwd_data      (bank_fwd_data[1]),
+    .fwd_mask      (bank_fwd_mask[1]),
     .cfg_threshold (cfg_threshold),
     .cfg_timeout   (cfg_timeout),
     .cfg_drain     (cfg_drain),
@@ -420,8 +416,8 @@
     .ret_entry     (bank_ret_entry),
     .fwd_valid     (bank_fwd_valid[2]),
     .fwd_hit       (bank_fwd_hit[2]),
-    .fwd_data      (unused_fwd_data[2]),
-    .fwd_mask      (unused_fwd_mask[2]),
+    .fwd_data      (bank_fwd_data[2]),
+    .fwd_mask      (bank_fwd_mask[2]),
     .cfg_threshold (cfg_threshold),
     .cfg_timeout   (cfg_timeout),
     .cfg_drain     (cfg_drain),
@@ -459,8 +455,8 @@
     .ret_entry     (bank_ret_entry),
     .fwd_valid     (bank_fwd_valid[3]),
     .fwd_hit       (bank_fwd_hit[3]),
-    .fwd_data      (unused_fwd_data[3]),
-    .fwd_mask      (unused_fwd_mask[3]),
+    .fwd_data      (bank_fwd_data[3]),
+    .fwd_mask      (bank_fwd_mask[3]),
     .cfg_threshold (cfg_threshold),
     .cfg_timeout   (cfg_timeout),
     .cfg_drain     (cfg_drain),
@@ -471,6 +467,7 @@
     .clk      (clk),
     .rst_n    (core_rst_n),
     .ev_req   (bank_ev_req),
+    .ev_hold  (stream_hold),
     .ln_free  (ln_free),
     .ev_grant (bank_ev_grant)
   );
@@ -585,11 +582,16 @@
     .pair_in_block  (pair_in_block),
     .bank_fwd_valid (bank_fwd_valid),
     .bank_fwd_hit   (bank_fwd_hit),
+    .bank_fwd_data  (bank_fwd_data),
+    .bank_fwd_mask  (bank_fwd_mask),
     .clean_req      (clean_req),
     .clean_block    (clean_block),
     .clean_done     (clean_done),
+    .stream_hold    (stream_hold),
     .fwd_valid      (fwd_valid),
-    .fwd_hit        (fwd_hit)
+    .fwd_hit        (fwd_hit),
+    .fwd_data       (fwd_data),
+    .fwd_mask       (fwd_mask)
   );
 
   assign evt_probe = fwd_valid;
