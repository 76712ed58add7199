diff --git a/rtl/bank/cwa_bank.sv b/rtl/bank/cwa_bank.sv
index 4032a5e..4e3f534 100644
--- a/rtl/bank/cwa_bank.sv
+++ b/rtl/bank/cwa_bank.sv
@@ -140,9 +140,12 @@ module cwa_bank
 
   logic request_write;
   logic request_probe;
+  logic request_close;
 
+  // a probe close is a probe with strobe bit 0 set, sent by the top after the answer has left
   assign request_write = in_valid_q & ~in_probe_q;
-  assign request_probe = in_valid_q & in_probe_q;
+  assign request_probe = in_valid_q & in_probe_q & ~in_strb_q[0];
+  assign request_close = in_valid_q & in_probe_q & in_strb_q[0];
 
   // entry table
   logic [ENTRIES-1:0] victim;
@@ -158,12 +161,18 @@ module cwa_bank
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
   logic [ENTRIES-1:0] retiring;
+  logic [ENTRIES-1:0] releasing;
+  logic [ENTRIES-1:0] forward_hold;
+  logic [ENTRIES-1:0] capture_entry;
+  logic [1:0] capture_line;
+  logic line_written;
   logic requeue;
   logic [ENTRY_BITS-1:0] requeue_entry;
   logic occupied;
@@ -195,12 +204,18 @@ module cwa_bank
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
     .retiring(retiring),
+    .releasing(releasing),
+    .forward_hold(forward_hold),
+    .capture_entry(capture_entry),
+    .capture_line(capture_line),
+    .line_written(line_written),
     .requeue(requeue),
     .requeue_entry(requeue_entry),
     .in_stop(in_stop),
@@ -216,7 +231,6 @@ module cwa_bank
     .stream_idle(stream_idle),
     .allocate(allocate),
     .eligible(eligible),
-    .draining(draining),
     .expired(expired),
     .victim(victim)
   );
@@ -233,6 +247,13 @@ module cwa_bank
   logic [5:0] read_row;
   logic [LINE_BITS-1:0] read_data;
   logic [LINE_BYTES-1:0] read_valid;
+  logic read_busy;
+  logic forward_read;
+  logic forward_enable;
+  logic [5:0] forward_row;
+  logic forward_written;
+  logic forward_done;
+  logic stream_stop;
 
   cwa_bank_write_path u_write_path (
     .clk(clk),
@@ -292,6 +313,13 @@ module cwa_bank
     .written(written),
     .tag_entry(tag_entry),
     .tag(tag),
+    .read_busy(read_busy),
+    .forward_read(forward_read),
+    .forward_enable(forward_enable),
+    .forward_row(forward_row),
+    .forward_written(forward_written),
+    .forward_done(forward_done),
+    .stream_stop(stream_stop),
     .ev_req(ev_req),
     .ev_valid(ev_valid),
     .ev_entry(ev_entry),
@@ -308,8 +336,27 @@ module cwa_bank
     .clk(clk),
     .rst_n(rst_n),
     .request_probe(request_probe),
+    .request_close(request_close),
+    .request_line(in_line_q),
     .probe_hits(probe_hits),
+    .probe_in_flight(probe_in_flight),
+    .probe_open(probe_open),
+    .victim(victim),
     .retiring(retiring),
+    .releasing(releasing),
+    .capture_entry(capture_entry),
+    .capture_line(capture_line),
+    .line_written(line_written),
+    .read_busy(read_busy),
+    .write_enable(write_enable),
+    .write_row(write_row),
+    .forward_read(forward_read),
+    .forward_enable(forward_enable),
+    .forward_row(forward_row),
+    .forward_written(forward_written),
+    .forward_done(forward_done),
+    .stream_stop(stream_stop),
+    .forward_hold(forward_hold),
     .waiting(probe_waiting),
     .fwd_valid(fwd_valid),
     .fwd_hit(fwd_hit)
@@ -328,9 +375,9 @@ module cwa_bank
 
   assign sts_busy = sts_busy_q;
 
-  // tied low in the base revision
-  assign fwd_data = '0;
-  assign fwd_mask = '0;
+  // the forwarded line leaves from the eviction stream's line and mask flops, valid with fwd_valid
+  assign fwd_data = ev_data;
+  assign fwd_mask = ev_mask;
   assign scan_out = '0;
 
   // the checks wait for a first reset, as simulation may start from random state
diff --git a/rtl/bank/cwa_bank_entries.sv b/rtl/bank/cwa_bank_entries.sv
index 6a9ec68..18ad115 100644
--- a/rtl/bank/cwa_bank_entries.sv
+++ b/rtl/bank/cwa_bank_entries.sv
@@ -37,13 +37,20 @@ module cwa_bank_entries
 
   output logic [ENTRIES-1:0] allocate,
   output logic [ENTRIES-1:0] eligible,
-  output logic [ENTRIES-1:0] draining,
   output logic [ENTRIES-1:0] expired,
   output logic over_threshold,
   output logic stream_idle,
 
+  // probe lookup, and the written flag of the line that the forwarding read takes
   output logic [ENTRIES-1:0] probe_hits,
+  output logic [ENTRIES-1:0] probe_in_flight,
+  output logic [ENTRIES-1:0] probe_open,
   output logic [ENTRIES-1:0] retiring,
+  output logic [ENTRIES-1:0] releasing,
+  input  logic [ENTRIES-1:0] forward_hold,
+  input  logic [ENTRIES-1:0] capture_entry,
+  input  logic [1:0] capture_line,
+  output logic line_written,
 
   output logic requeue,
   output logic [ENTRY_BITS-1:0] requeue_entry,
@@ -92,7 +99,6 @@ module cwa_bank_entries
   logic [ENTRIES-1:0] waiting_q;
 
   logic [ENTRIES-1:0] held_q;
-  logic [ENTRIES-1:0] draining_q;
   logic [ENTRIES-1:0] expired_q;
   logic [ENTRIES-1:0] next_free_q;
   logic [ENTRY_BITS-1:0] next_free_index_q;
@@ -131,6 +137,8 @@ module cwa_bank_entries
   assign in_flight = queued_q | streaming_q | waiting_q;
   assign in_flight_hits = same_block & in_flight & ~retiring;
   assign probe_hits = same_block & ~free_q & ~retiring & {ENTRIES{request_probe}};
+  assign probe_in_flight = in_flight_hits & {ENTRIES{request_probe}};
+  assign probe_open = same_block & open_q & {ENTRIES{request_probe}};
 
   assign slot_entry = encode(merge) | (next_free_index_q & {ENTRY_BITS{~merging}});
   assign slot_first = ~|(merge & written_at_line);
@@ -173,6 +181,12 @@ module cwa_bank_entries
   end
 
   // in-flight hold
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      releasing[i] = held_q[i] & retire_valid & (hold_entry_q[i] == retire_entry);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < ENTRIES; i++) begin
       if (!rst_n) begin
@@ -208,17 +222,6 @@ module cwa_bank_entries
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
 
@@ -320,8 +323,7 @@ module cwa_bank_entries
     end
   end
 
-  assign eligible = open_q & ~held_q;
-  assign draining = draining_q;
+  assign eligible = open_q & ~held_q & ~forward_hold;
   assign expired = expired_q;
   assign over_threshold = over_threshold_q;
   assign stream_idle = ~|(queued_q | streaming_q);
@@ -332,6 +334,13 @@ module cwa_bank_entries
   assign written = written_q[written_entry][written_line];
   assign tag = tag_q[tag_entry];
 
+  always_comb begin
+    line_written = 1'b0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      line_written = line_written | (capture_entry[i] & written_q[i][capture_line]);
+    end
+  end
+
   // the checks wait for a first reset, as simulation may start from random state
   /* verilator lint_off PROCASSINIT */
   logic reset_seen = 1'b0;
@@ -352,6 +361,8 @@ module cwa_bank_entries
       assert (!retire_valid || waiting_q[retire_entry]);
       assert (!stream_start || queued_q[stream_entry]);
       assert ((victim & ~eligible) == '0);
+      assert ((forward_hold & ~open_q) == '0);
+      assert ((releasing & ~open_q) == '0);
     end
   end
 
diff --git a/rtl/bank/cwa_bank_probe.sv b/rtl/bank/cwa_bank_probe.sv
index 1a4e2b0..01b1503 100644
--- a/rtl/bank/cwa_bank_probe.sv
+++ b/rtl/bank/cwa_bank_probe.sv
@@ -4,28 +4,84 @@ module cwa_bank_probe
   input  logic clk,
   input  logic rst_n,
 
+  // lookup of the probe in the bank input register
   input  logic request_probe,
+  input  logic request_close,
+  input  logic [1:0] request_line,
   input  logic [ENTRIES-1:0] probe_hits,
+  input  logic [ENTRIES-1:0] probe_in_flight,
+  input  logic [ENTRIES-1:0] probe_open,
+  input  logic [ENTRIES-1:0] victim,
   input  logic [ENTRIES-1:0] retiring,
+  input  logic [ENTRIES-1:0] releasing,
 
+  // written flag of the probed line in the entry taken
+  output logic [ENTRIES-1:0] capture_entry,
+  output logic [1:0] capture_line,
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
+  output logic stream_stop,
+
+  output logic [ENTRIES-1:0] forward_hold,
   output logic waiting,
   output logic fwd_valid,
   output logic fwd_hit
 );
 
-  // entries that held the block when the probe arrived and have not retired
+  // cycles after a probe close for which the forward hold flags stay set
+  localparam int HOLD_CYCLES = 64;
+
+  function automatic logic [ENTRIES-1:0] decode(input logic [ENTRY_BITS-1:0] index);
+    decode = '0;
+    decode[index] = 1'b1;
+  endfunction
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
+  // in-flight entry of the block at the lookup, until it retires
   logic waiting_q;
   logic [ENTRIES-1:0] wait_mask_q;
   logic fwd_valid_q;
   logic fwd_hit_q;
+  logic [1:0] line_q;
 
+  logic [ENTRIES-1:0] recorded;
   logic [ENTRIES-1:0] remaining;
   logic answer_miss;
-  logic answer_hit;
+  logic capture_lookup;
+  logic capture_release;
+  logic capture;
+  logic [ENTRIES-1:0] taken;
 
+  assign recorded = probe_in_flight | (probe_open & victim);
   assign remaining = wait_mask_q & ~retiring;
   assign answer_miss = request_probe & (probe_hits == '0);
-  assign answer_hit = waiting_q & (remaining == '0);
+  assign capture_lookup = request_probe & (probe_hits != '0) & (recorded == '0);
+  assign capture_release = waiting_q & (remaining == '0);
+  assign capture = capture_lookup | capture_release;
+
+  // the release takes the open entry held on the retiring one, which is the block's newer copy
+  assign taken = capture_lookup ? probe_open : releasing;
+
+  // the flag is looked up for every probe and every release, so that the victim does not reach its select
+  assign capture_entry = request_probe ? probe_open : releasing;
+  assign capture_line = request_probe ? request_line : line_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -33,20 +89,98 @@ module cwa_bank_probe
       wait_mask_q <= '0;
       fwd_valid_q <= 1'b0;
       fwd_hit_q <= 1'b0;
+      line_q <= '0;
     end else begin
-      fwd_valid_q <= answer_miss | answer_hit;
-      fwd_hit_q <= answer_hit;
+      fwd_valid_q <= answer_miss | forward_done;
+      fwd_hit_q <= forward_done;
       if (request_probe) begin
-        waiting_q <= ~answer_miss;
-        wait_mask_q <= probe_hits;
+        waiting_q <= (recorded != '0);
+        wait_mask_q <= recorded;
+        line_q <= request_line;
       end else begin
-        waiting_q <= waiting_q & ~answer_hit;
+        waiting_q <= waiting_q & ~capture_release;
         wait_mask_q <= remaining;
       end
     end
   end
 
-  assign waiting = waiting_q;
+  // read request
+  // the read waits one cycle after the capture, so that it falls three edges after the bank input
+  // register at the earliest
+  logic read_settle_q;
+  logic read_pending_q;
+  logic read_enable_q;
+  logic [ENTRY_BITS-1:0] read_entry_q;
+  logic read_written_q;
+  logic row_busy;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_settle_q <= 1'b0;
+      read_pending_q <= 1'b0;
+      read_enable_q <= 1'b0;
+      read_entry_q <= '0;
+      read_written_q <= 1'b0;
+    end else begin
+      read_settle_q <= capture;
+      if (capture) begin
+        read_pending_q <= 1'b1;
+        read_enable_q <= taken != '0;
+        read_entry_q <= encode(taken);
+      end else if (forward_read) begin
+        read_pending_q <= 1'b0;
+      end
+      if (request_probe || capture_release) begin
+        read_written_q <= line_written;
+      end
+    end
+  end
+
+  // the read skips every cycle in which the SRAM write register holds the probed row, because a read
+  // on the edge of that write would return the row as it was before it
+  assign forward_row = {read_entry_q, line_q};
+  assign row_busy = write_enable & (write_row == forward_row);
+  assign forward_read = read_pending_q & ~read_settle_q & ~read_busy & ~(read_enable_q & row_busy);
+  assign forward_enable = read_enable_q;
+  assign forward_written = read_written_q;
+
+  // no new stream starts from the lookup, or from a capture after a wait, until the read is taken
+  assign stream_stop = request_probe | capture_release | (read_pending_q & ~forward_read);
+
+  // forward hold
+  // a flag is set on the entry taken and cleared HOLD_CYCLES after the latest probe close, unless its
+  // probe's close has not arrived yet
+  logic [ENTRIES-1:0] forward_hold_q;
+  logic [6:0] hold_count_q;
+  logic unclosed_q;
+  logic [ENTRIES-1:0] hold_kept;
+  logic hold_expired;
+
+  assign hold_expired = hold_count_q == 7'd1;
+  assign hold_kept = unclosed_q ? (forward_hold_q & decode(read_entry_q)) : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      forward_hold_q <= '0;
+      hold_count_q <= '0;
+      unclosed_q <= 1'b0;
+    end else begin
+      forward_hold_q <= (hold_expired ? hold_kept : forward_hold_q) | (taken & {ENTRIES{capture}});
+      if (request_close) begin
+        hold_count_q <= 7'(HOLD_CYCLES);
+      end else if (hold_count_q != '0) begin
+        hold_count_q <= hold_count_q - 7'd1;
+      end
+      if (capture) begin
+        unclosed_q <= taken != '0;
+      end else if (request_close) begin
+        unclosed_q <= 1'b0;
+      end
+    end
+  end
+
+  assign forward_hold = forward_hold_q;
+  assign waiting = waiting_q | read_pending_q;
   assign fwd_valid = fwd_valid_q;
   assign fwd_hit = fwd_hit_q;
 
@@ -61,10 +195,17 @@ module cwa_bank_probe
     end
   end
 
-  // one probe is outstanding in the whole design
+  // one probe is outstanding in the whole design, and its close follows its answer
   always @(posedge clk) begin
     if (rst_n && reset_seen) begin
-      assert (!(request_probe && waiting_q));
+      assert (!(request_probe && waiting));
+      assert (!(request_close && (waiting || forward_done)));
+      assert ($onehot0(probe_open));
+      assert ($onehot0(recorded));
+      assert ($onehot0(releasing));
+      assert (!(capture_lookup && probe_open == '0));
+      assert ((forward_hold_q & retiring) == '0);
+      assert (!(answer_miss && forward_done));
     end
   end
 
diff --git a/rtl/bank/cwa_bank_stream.sv b/rtl/bank/cwa_bank_stream.sv
index 3923084..7aa7ec2 100644
--- a/rtl/bank/cwa_bank_stream.sv
+++ b/rtl/bank/cwa_bank_stream.sv
@@ -24,6 +24,15 @@ module cwa_bank_stream
   output logic [ENTRY_BITS-1:0] tag_entry,
   input  logic [BLOCK_TAG_BITS-1:0] tag,
 
+  // forwarding read, which takes the read port and the ev_ flops only in a cycle the stream leaves free
+  output logic read_busy,
+  input  logic forward_read,
+  input  logic forward_enable,
+  input  logic [5:0] forward_row,
+  input  logic forward_written,
+  output logic forward_done,
+  input  logic stream_stop,
+
   output logic ev_req,
   output logic ev_valid,
   output logic [ENTRY_BITS-1:0] ev_entry,
@@ -113,8 +122,9 @@ module cwa_bank_stream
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
@@ -123,6 +133,7 @@ module cwa_bank_stream
 
   // read data stage
   logic data_valid_q;
+  logic data_forward_q;
   logic [ENTRY_BITS-1:0] data_entry_q;
   logic [1:0] data_line_q;
   logic data_written_q;
@@ -130,8 +141,10 @@ module cwa_bank_stream
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       data_valid_q <= 1'b0;
+      data_forward_q <= 1'b0;
     end else begin
       data_valid_q <= reading;
+      data_forward_q <= forward_read;
     end
   end
 
@@ -144,9 +157,13 @@ module cwa_bank_stream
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
@@ -171,7 +188,7 @@ module cwa_bank_stream
       ev_req_q <= 1'b0;
       ev_valid_q <= 1'b0;
     end else begin
-      ev_req_q <= (depth_next != '0) & ~busy_next;
+      ev_req_q <= (depth_next != '0) & ~busy_next & ~stream_stop;
       ev_valid_q <= data_valid_q;
     end
   end
@@ -189,6 +206,12 @@ module cwa_bank_stream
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
@@ -219,6 +242,8 @@ module cwa_bank_stream
       assert (!grant || (depth_q != '0 && !read_busy_q));
       assert (!grant || read_entry_q == queue_q[head_q]);
       assert (depth_next <= (ENTRY_BITS + 1)'(ENTRIES));
+      assert (!(forward_read && reading));
+      assert (!(data_valid_q && data_forward_q));
     end
   end
 
diff --git a/rtl/bank/cwa_bank_victim.sv b/rtl/bank/cwa_bank_victim.sv
index a0b3e1d..5baa30d 100644
--- a/rtl/bank/cwa_bank_victim.sv
+++ b/rtl/bank/cwa_bank_victim.sv
@@ -10,7 +10,6 @@ module cwa_bank_victim
   input  logic stream_idle,
   input  logic [ENTRIES-1:0] allocate,
   input  logic [ENTRIES-1:0] eligible,
-  input  logic [ENTRIES-1:0] draining,
   input  logic [ENTRIES-1:0] expired,
 
   output logic [ENTRIES-1:0] victim
@@ -71,13 +70,11 @@ module cwa_bank_victim
     end
   end
 
-  // trigger priority: probe drain, then timeout, then the oldest entry
-  logic [ENTRIES-1:0] drain_pick;
+  // trigger priority: timeout, then the oldest entry
   logic [ENTRIES-1:0] timeout_pick;
   logic age_wanted;
   logic stop_wanted;
 
-  assign drain_pick = lowest(eligible & draining);
   assign timeout_pick = lowest(eligible & expired);
   assign age_wanted = over_threshold | drain;
   assign stop_wanted = in_stop & stream_idle;
@@ -86,9 +83,7 @@ module cwa_bank_victim
   // still have lines waiting in the input stage. The older open entries and
   // those in flight free the bank instead.
   always_comb begin
-    if (drain_pick != '0) begin
-      victim = drain_pick;
-    end else if (timeout_pick != '0) begin
+    if (timeout_pick != '0) begin
       victim = timeout_pick;
     end else if (age_wanted) begin
       victim = oldest;
diff --git a/rtl/top/cwa_input_stage.sv b/rtl/top/cwa_input_stage.sv
index b6888d0..742c9ae 100644
--- a/rtl/top/cwa_input_stage.sv
+++ b/rtl/top/cwa_input_stage.sv
@@ -40,6 +40,7 @@ module cwa_input_stage (
   logic [3:0]   probe_bank;
   logic [29:0]  probe_block;
   logic [1:0]   probe_line;
+  logic         close_pending;
 
   logic         cw_ready_reg;
   logic         cr_ready_reg;
@@ -106,29 +107,32 @@ module cwa_input_stage (
     end
   end
 
-  assign pick_probe = probe_ok & ~|(older_writes & ~in_stop);
-  assign write_issue = |(eligible_writes & ~in_stop);
+  // the probe close goes to the probed bank in the cycle after fwd_valid, ahead of every other operation
+  assign pick_probe = probe_ok & ~|(older_writes & ~in_stop) & ~close_pending;
+  assign write_issue = |(eligible_writes & ~in_stop) & ~close_pending;
 
-  assign issue_slot[0] = write_ok[0] & ~pick_probe & ~pick_slot;
-  assign issue_slot[1] = write_ok[1] & ~pick_probe & pick_slot;
+  assign issue_slot[0] = write_ok[0] & ~pick_probe & ~pick_slot & ~close_pending;
+  assign issue_slot[1] = write_ok[1] & ~pick_probe & pick_slot & ~close_pending;
 
   always_comb begin
     for (int b = 0; b < 4; b++) begin
-      issue_valid[b] = (pick_probe & probe_bank[b]) | (issue_slot[0] & slot_bank[0][b]) | (issue_slot[1] & slot_bank[1][b]);
+      issue_valid[b] = ((pick_probe | close_pending) & probe_bank[b]) | (issue_slot[0] & slot_bank[0][b]) | (issue_slot[1] & slot_bank[1][b]);
     end
   end
 
-  assign issue_probe = pick_probe;
+  // strobe bit 0 tells a close from a probe, which carry no strobe of their own
+  assign issue_probe = pick_probe | close_pending;
   assign issue_block = pick_probe ? probe_block : slot_block[pick_slot];
   assign issue_line = pick_probe ? probe_line : slot_line[pick_slot];
   assign issue_data = slot_data[pick_slot];
-  assign issue_strb = slot_strb[pick_slot];
+  assign issue_strb[63:1] = slot_strb[pick_slot][63:1];
+  assign issue_strb[0] = close_pending | (~pick_probe & slot_strb[pick_slot][0]);
 
   // the steer registers load the fields whenever an operation may go to
   // their pair, so only in_valid waits for the issue choice
   always_comb begin
     for (int p = 0; p < 2; p++) begin
-      pair_waiting[p] = (probe_pending & |probe_bank[2 * p +: 2]) | (slot_valid[0] & |slot_bank[0][2 * p +: 2]) | (slot_valid[1] & |slot_bank[1][2 * p +: 2]);
+      pair_waiting[p] = ((probe_pending | close_pending) & |probe_bank[2 * p +: 2]) | (slot_valid[0] & |slot_bank[0][2 * p +: 2]) | (slot_valid[1] & |slot_bank[1][2 * p +: 2]);
     end
   end
 
@@ -188,9 +192,11 @@ module cwa_input_stage (
     if (!rst_n) begin
       probe_pending <= 1'b0;
       probe_outstanding <= 1'b0;
+      close_pending <= 1'b0;
     end else begin
       probe_pending <= (probe_pending & ~pick_probe) | cr_fire;
       probe_outstanding <= probe_outstanding_next;
+      close_pending <= probe_answered;
     end
   end
 
@@ -219,7 +225,7 @@ module cwa_input_stage (
     end
   end
 
-  assign busy = |slot_valid | probe_outstanding;
+  assign busy = |slot_valid | probe_outstanding | close_pending;
 
   // checks
   logic [1:0] slot_probe_bank;
@@ -252,6 +258,7 @@ module cwa_input_stage (
       assert (!(|(issue_slot & slot_after_probe & slot_probe_bank)));
       assert (write_issue == |issue_slot);
       assert (slots_full == &slot_valid_next);
+      assert (!(close_pending & probe_pending));
     end
   end
 
@@ -260,7 +267,7 @@ module cwa_input_stage (
   for (genvar s = 0; s < 2; s++) begin : g_pass
     logic clear_path;
 
-    assign clear_path = ~slot_stopped[s] & ~slot_after_probe[s] & (~slot_valid[1 - s] | slot_stopped[1 - s]);
+    assign clear_path = ~slot_stopped[s] & ~slot_after_probe[s] & (~slot_valid[1 - s] | slot_stopped[1 - s]) & ~close_pending;
 
     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load_slot[s] |=> (!clear_path || issue_slot[s]));
   end
diff --git a/rtl/top/cwa_probe_return.sv b/rtl/top/cwa_probe_return.sv
index 376857e..437a170 100644
--- a/rtl/top/cwa_probe_return.sv
+++ b/rtl/top/cwa_probe_return.sv
@@ -1,26 +1,38 @@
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
+  input  logic         scan_en,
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
+  logic [1:0]   pair_valid;
+  logic [1:0]   pair_hit;
+  logic [511:0] pair_data [2];
+  logic [63:0]  pair_mask [2];
+  logic         merge_valid;
+  logic         merge_hit;
+  logic         merge_second;
+  logic [3:0]   bank_hit;
+  logic [1:0]   probe_in_pair;
+  logic         answer_wait_q;
+  logic         answer_hit_q;
+  logic         answer;
+  logic         answer_hit;
+  logic         port_enable;
+  logic         port_clk;
 
   // probed block, from the steer register that carries the probe
   for (genvar p = 0; p < 2; p++) begin : g_probe_pair
@@ -37,7 +49,7 @@ module cwa_probe_return (
 
   assign bank_hit = bank_fwd_valid & bank_fwd_hit;
 
-  // 2:1 under each pair, 2:1 between pairs
+  // 2:1 under each pair, then between the pairs
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pair_valid <= '0;
@@ -54,9 +66,29 @@ module cwa_probe_return (
     end
   end
 
+  // the pair's line waits here for the metadata row
+  // a miss loads zeros, because the bank's fwd_data and fwd_mask are its stream flops and mean nothing
+  // without a hit
+  for (genvar p = 0; p < 2; p++) begin : g_pair_line
+    always_ff @(posedge clk) begin
+      if (bank_fwd_valid[2 * p] | bank_fwd_valid[2 * p + 1]) begin
+        pair_data[p] <= bank_fwd_valid[2 * p + 1] ? bank_fwd_data[2 * p + 1] & {512{bank_fwd_hit[2 * p + 1]}} : bank_fwd_data[2 * p] & {512{bank_fwd_hit[2 * p]}};
+        pair_mask[p] <= bank_fwd_valid[2 * p + 1] ? bank_fwd_mask[2 * p + 1] & {64{bank_fwd_hit[2 * p + 1]}} : bank_fwd_mask[2 * p] & {64{bank_fwd_hit[2 * p]}};
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|pair_valid) begin
+      merge_second <= pair_valid[1];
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
@@ -69,8 +101,8 @@ module cwa_probe_return (
       end else if (clean_done) begin
         answer_wait_q <= 1'b0;
       end
-      fwd_valid <= answer_wait_q & clean_done;
-      fwd_hit <= answer_wait_q & clean_done & answer_hit_q;
+      fwd_valid <= answer;
+      fwd_hit <= answer_hit;
     end
   end
 
@@ -80,6 +112,29 @@ module cwa_probe_return (
     end
   end
 
+  // last 2:1 at the west end of the spine, into the port flops, which load zeros without a hit answer
+  // The port flops have a gate of their own, opened in reset, on an answer and in the cycle after it, and they
+  // hold zeros in every other cycle. Synthesis keeps an inferred enable that reads the reset as a multiplexer,
+  // so the gate is placed here.
+  assign port_enable = !rst_n | answer | fwd_valid;
+
+  cwa_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (port_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk) begin
+    if (!rst_n) begin
+      fwd_data <= '0;
+      fwd_mask <= '0;
+    end else begin
+      fwd_data <= (merge_second ? pair_data[1] : pair_data[0]) & {512{answer_hit}};
+      fwd_mask <= (merge_second ? pair_mask[1] : pair_mask[0]) & {64{answer_hit}};
+    end
+  end
+
   // the checks wait for a first reset, as simulation may start from random state
   /* verilator lint_off PROCASSINIT */
   logic reset_seen = 1'b0;
@@ -98,6 +153,7 @@ module cwa_probe_return (
       assert (!(merge_valid & answer_wait_q));
       assert (!(clean_done & ~answer_wait_q));
       assert (!(probe_in_pair[0] & probe_in_pair[1]));
+      assert (fwd_valid || (fwd_data == '0 && fwd_mask == '0));
     end
   end
 
diff --git a/rtl/top/cwa_top.sv b/rtl/top/cwa_top.sv
index 10cb841..83cc7fb 100644
--- a/rtl/top/cwa_top.sv
+++ b/rtl/top/cwa_top.sv
@@ -113,12 +113,10 @@ module cwa_top (
   logic [63:0]  bank_ev_mask [4];
   logic [3:0]   bank_fwd_valid;
   logic [3:0]   bank_fwd_hit;
+  logic [511:0] bank_fwd_data [4];
+  logic [63:0]  bank_fwd_mask [4];
   logic [3:0]   bank_busy;
 
-  // the base revision returns no forwarding data
-  logic [511:0] unused_fwd_data [4];
-  logic [63:0]  unused_fwd_mask [4];
-
   // eviction stream
   localparam int STREAM_BITS = cwa_pkg::BLOCK_TAG_BITS + cwa_pkg::ENTRY_BITS + 2 + cwa_pkg::LINE_BYTES + cwa_pkg::LINE_BITS;
 
@@ -201,9 +199,6 @@ module cwa_top (
   assign unused_scan_in = scan_in[81:60];
   assign scan_out[81:60] = '0;
 
-  assign fwd_data = '0;
-  assign fwd_mask = '0;
-
   // resets
   // no register of the clk side that the core reset leaves alone reads it, so its edge copy is left unused
   logic unused_core_rst_n_edge;
@@ -346,8 +341,8 @@ module cwa_top (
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
@@ -385,8 +380,8 @@ module cwa_top (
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
@@ -424,8 +419,8 @@ module cwa_top (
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
@@ -463,8 +458,8 @@ module cwa_top (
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
@@ -584,16 +579,21 @@ module cwa_top (
   cwa_probe_return u_probe_return (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .pair_in_valid  (pair_in_valid),
     .pair_in_probe  (pair_in_probe),
     .pair_in_block  (pair_in_block),
     .bank_fwd_valid (bank_fwd_valid),
     .bank_fwd_hit   (bank_fwd_hit),
+    .bank_fwd_data  (bank_fwd_data),
+    .bank_fwd_mask  (bank_fwd_mask),
     .clean_req      (clean_req),
     .clean_block    (clean_block),
     .clean_done     (clean_done),
     .fwd_valid      (fwd_valid),
-    .fwd_hit        (fwd_hit)
+    .fwd_hit        (fwd_hit),
+    .fwd_data       (fwd_data),
+    .fwd_mask       (fwd_mask)
   );
 
   assign evt_probe = fwd_valid;
