diff -ruN a/tb/cwa_cache_port.sv b/tb/cwa_cache_port.sv
--- a/tb/cwa_cache_port.sv
+++ b/tb/cwa_cache_port.sv
@@ -33,7 +33,10 @@
   int stall_cycles = 0;
   longint last_answer_cycle = 0;
   bit last_answer_hit = 1'b0;
-  bit bus_warned = 1'b0;
+  line_t last_answer_data = '0;
+  line_mask_t last_answer_mask = '0;
+  longint last_probe_cycle = 0;
+  int bus_faults = 0;
 
   initial begin
     cw_valid = 1'b0;
@@ -65,18 +68,28 @@
       if (cr_ready) begin
         fail("cr_ready is high in the cycle of the forwarding answer");
       end
-      board.on_answer(fwd_hit);
+      board.on_answer(fwd_hit, fwd_data, fwd_mask, now - 1);
       answers++;
       last_answer_cycle = now - 1;
       last_answer_hit = fwd_hit;
+      last_answer_data = fwd_data;
+      last_answer_mask = fwd_mask;
     end
     if (answered && settle > 3 && ready_after_answer && !cr_ready) begin
       fail("cr_ready is not high in the cycle after the forwarding answer");
     end
     answered = fwd_valid && settle > 2;
-    if (settle > 2 && !bus_warned && (fwd_data != '0 || fwd_mask != '0)) begin
-      fail("fwd_data or fwd_mask is not tied low");
-      bus_warned = 1'b1;
+
+    // the line is on the bus only with a hit answer, and the bus is 0 from the first edge of a core reset
+    if ((rst_n && settle > 1) || (!rst_n && reset_edges_seen > 0)) begin
+      if ((!rst_n || !fwd_valid || !fwd_hit) && (fwd_data !== '0 || fwd_mask !== '0)) begin
+        bus_faults++;
+        if (bus_faults <= 3) begin
+          fail($sformatf("fwd_data or fwd_mask is not 0 %s (mask %h)",
+                         rst_n ? $sformatf("with fwd_valid %b and fwd_hit %b", fwd_valid, fwd_hit) :
+                                 $sformatf("%0d edges into a core reset", reset_edges_seen), fwd_mask));
+        end
+      end
     end
   endfunction
 
@@ -141,6 +154,7 @@
     end
     if (cr_valid && cr_ready) begin
       board.on_probe(cr_addr);
+      last_probe_cycle = now;
       probe_fired = 1'b1;
       probes_accepted++;
     end
diff -ruN a/tb/cwa_tb_pkg.sv b/tb/cwa_tb_pkg.sv
--- a/tb/cwa_tb_pkg.sv
+++ b/tb/cwa_tb_pkg.sv
@@ -12,6 +12,9 @@
   int unsigned error_count = 0;
   longint cycle_now = 0;
 
+  // clk edges since rst_n fell, 0 while it is high
+  int reset_edges_seen = 0;
+
   // internal signals of the design, present only where the simulator's file list binds cwa_top_taps into it
   typedef struct packed {
     logic core_rst_n;
@@ -25,6 +28,13 @@
     logic [4:0] cfg_threshold;
     logic [15:0] cfg_timeout;
     logic cfg_enable;
+    logic cfg_drain;
+    logic [3:0] lookup;
+    logic [3:0] evicting;
+    logic [3:0] retire;
+    logic [3:0] stream_read;
+    logic [3:0] forward_read;
+    logic [3:0] probed_row_write;
   } design_taps_t;
 
   bit taps_bound = 1'b0;
@@ -180,12 +190,25 @@
 
     bit probe_open;
     logic [31:0] probe_block;
+    int probe_line;
+    line_t expected_data;
+    line_mask_t expected_mask;
     int probe_index;
 
+    // forwarded answers: counts, and the blocks under their eviction hold with the last edge of it
+    int forwarded;
+    int forwarded_exact;
+    int forwarded_unread;
+    int forward_count;
+    longint hold_until [logic [31:0]];
+
     function new();
       memory = new();
       meta_base = 40'd0;
       expected_errors = 5'd0;
+      forwarded = 0;
+      forwarded_exact = 0;
+      forwarded_unread = 0;
       clear_counts();
     endfunction
 
@@ -206,7 +229,10 @@
       meta_write_lanes = 4'd0;
       probe_open = 1'b0;
       probe_block = 32'd0;
+      probe_line = 0;
       probe_index = 0;
+      forward_count = -1;
+      hold_until.delete();
     endfunction
 
     function block_history touch(input logic [31:0] block);
@@ -268,6 +294,8 @@
       end
       probe_open = 1'b1;
       probe_block = address[39:8];
+      probe_line = int'(address[7:6]);
+      forward_count = -1;
       history = find(probe_block);
       probe_index = 0;
       if (history != null) begin
@@ -276,8 +304,12 @@
       probes_accepted++;
     endfunction
 
-    function void on_answer(input bit hit);
+    // A hit leaves the block buffered: memory holds its last retired copy, and the answer is the probed line
+    // of the buffered writes after some count of writes from those accepted up to the probe on. A newer copy
+    // opened after the lookup, which the answer did not read, may already be in memory and voids both rules.
+    function void on_answer(input bit hit, input line_t data, input line_mask_t mask, input longint cycle);
       block_history history;
+      int count;
       if (!probe_open) begin
         fail("forwarding answer without an outstanding probe");
         return;
@@ -300,14 +332,47 @@
       if (hit && probe_index == history.quiesced) begin
         fail($sformatf("probe of block %h hit, but every write to it had retired before the probe", probe_block));
       end
-      if (hit && history.acked < probe_index) begin
-        fail($sformatf("probe hit on block %h answered before memory held its writes (%0d of %0d acknowledged)",
-                       probe_block, history.acked, probe_index));
-      end
       if (!hit && probe_index > history.quiesced && history.acked < probe_index) begin
         fail($sformatf("probe of block %h missed while %0d of its writes were still buffered",
                        probe_block, probe_index - history.acked));
       end
+      if (!hit || history.zero_possible || history.dropped) begin
+        return;
+      end
+      if (history.confirmed > probe_index) begin
+        forwarded_unread++;
+        return;
+      end
+      if (history.sector_writes_open != 0) begin
+        fail($sformatf("probe hit on block %h answered while a sector write of it is unacknowledged", probe_block));
+      end
+      if (memory.contents(meta_base, probe_block) != history.base) begin
+        fail($sformatf("probe hit on block %h answered while memory decodes it to other data than its last copy: %s",
+                       probe_block, history.difference(memory.contents(meta_base, probe_block))));
+      end
+      count = history.forward_match(probe_line, probe_index, data, mask);
+      forward_count = count;
+      forwarded++;
+      if (count < 0) begin
+        history.forward_line(probe_line, probe_index, expected_data, expected_mask);
+        fail($sformatf("answer for line %0d of block %h (mask %h) is the line after no count of its writes from %0d on; after %0d the mask is %h",
+                       probe_line, probe_block, mask, probe_index, probe_index, expected_mask));
+        return;
+      end
+      if (count == probe_index) begin
+        forwarded_exact++;
+      end
+      if (mask != '0) begin
+        hold_until[probe_block] = cycle + 64;
+      end
+    endfunction
+
+    // no part of a block reaches memory from its lookup until the 64th edge after an answer that read it
+    function void check_hold(input logic [31:0] block, input longint at_edge);
+      if (hold_until.exists(block) && at_edge <= hold_until[block]) begin
+        fail($sformatf("sector write of block %h at edge %0d, within the hold that ends at edge %0d after its probe answer",
+                       block, at_edge, hold_until[block]));
+      end
     endfunction
 
     // sector writes, ID 0
@@ -323,6 +388,7 @@
         fail($sformatf("second sector write of block %h before the first was acknowledged", block));
       end
       history.sector_writes_open++;
+      check_hold(block, cycle_now + 1);
     endfunction
 
     function void on_sector_burst(input logic [31:0] block, input int beats, input block_t stream,
@@ -839,7 +905,14 @@
           index = random.below(count + 64);
           line = random.below(4);
           gap = random.below(20);
-          push_probe(line_address(region + 32'(index), line), gap);
+          // some probes go with a write to their own line in the same cycle
+          if (random.chance(15)) begin
+            line = random.below(4);
+            push_pair(line_address(block, line), content[512*line +: 512], make_strobe(random),
+                      line_address(block, line));
+          end else begin
+            push_probe(line_address(region + 32'(index), line), gap);
+          end
         end
       end
     endfunction
diff -ruN a/tb/cwa_top_taps.sv b/tb/cwa_top_taps.sv
--- a/tb/cwa_top_taps.sv
+++ b/tb/cwa_top_taps.sv
@@ -20,5 +20,14 @@
             u_bank3.write_enable & ~u_bank3.write_fill, u_bank1.write_enable & ~u_bank1.write_fill,
             u_bank2.write_enable & ~u_bank2.write_fill, u_bank0.write_enable & ~u_bank0.write_fill,
             u_bank3.write_fill, u_bank1.write_fill, u_bank2.write_fill, u_bank0.write_fill,
-            u_fill_path.near_valid, u_backend.cfg_meta_base, cfg_threshold, cfg_timeout, cfg_enable})
+            u_fill_path.near_valid, u_backend.cfg_meta_base, cfg_threshold, cfg_timeout, cfg_enable, cfg_drain,
+            u_bank3.request_probe, u_bank1.request_probe, u_bank2.request_probe, u_bank0.request_probe,
+            |u_bank3.victim, |u_bank1.victim, |u_bank2.victim, |u_bank0.victim,
+            u_bank3.ret_valid_q, u_bank1.ret_valid_q, u_bank2.ret_valid_q, u_bank0.ret_valid_q,
+            u_bank3.read_busy, u_bank1.read_busy, u_bank2.read_busy, u_bank0.read_busy,
+            u_bank3.forward_read, u_bank1.forward_read, u_bank2.forward_read, u_bank0.forward_read,
+            u_bank3.write_enable & u_bank3.write_row == u_bank3.forward_row,
+            u_bank1.write_enable & u_bank1.write_row == u_bank1.forward_row,
+            u_bank2.write_enable & u_bank2.write_row == u_bank2.forward_row,
+            u_bank0.write_enable & u_bank0.write_row == u_bank0.forward_row})
 );
diff -ruN a/tb/cwa_top_tb.sv b/tb/cwa_top_tb.sv
--- a/tb/cwa_top_tb.sv
+++ b/tb/cwa_top_tb.sv
@@ -242,6 +242,7 @@
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    reset_edges_seen <= rst_n ? 0 : reset_edges_seen + 1;
   end
 
   // every clk-side process of the bench runs at the falling edge, in this order
@@ -265,6 +266,7 @@
 
   typedef struct {
     bit probe;
+    bit close;
     longint accepted;
     int excused;
   } bound_op_t;
@@ -274,6 +276,21 @@
   int bound_worst = 0;
   int bound_faults = 0;
 
+  // the probe close goes to the probed bank in the cycle after fwd_valid, ahead of every other operation
+  int probe_slot = 0;
+  bit close_due = 1'b0;
+  int close_slot = 0;
+  int closes_seen = 0;
+
+  // edges of the banks' probe events, for the directed forwarding cases: the lookup, the eviction
+  // decisions, retires, stream reads and forwarding reads of the read port, and writes of the probed row
+  longint lookup_edge [4];
+  longint forward_edge [4];
+  longint retire_edge [4];
+  longint evict_edges [4][$];
+  longint stream_edges [4][$];
+  longint row_write_edges [4][$];
+
   // SRAM write counts per kind, over every bank
   longint bank_writes = 0;
   longint bank_fill_lines = 0;
@@ -313,6 +330,7 @@
         bound_issued[s].delete();
       end
       stall_run = 0;
+      close_due = 1'b0;
       return;
     end
     byte_writes = taps.byte_writes;
@@ -321,6 +339,40 @@
 
     // the write bound needs the bank SRAM ports, which only the simulator's taps reach
     white = white_box("write bound, bank issue order and bank SRAM write counts");
+    if (white && close_due) begin
+      op.probe = 1'b1;
+      op.close = 1'b1;
+      op.accepted = at_edge;
+      op.excused = 0;
+      bound_waiting[close_slot].push_front(op);
+    end
+    for (int s = 0; s < 4 && white; s++) begin
+      if (taps.lookup[s]) begin
+        lookup_edge[s] = at_edge;
+        row_write_edges[s].delete();
+      end
+      if (taps.forward_read[s]) begin
+        forward_edge[s] = at_edge;
+      end
+      if (taps.retire[s]) begin
+        retire_edge[s] = at_edge;
+      end
+      if (taps.evicting[s]) begin
+        evict_edges[s].push_back(at_edge);
+      end
+      if (taps.stream_read[s]) begin
+        stream_edges[s].push_back(at_edge);
+      end
+      if (taps.probed_row_write[s]) begin
+        row_write_edges[s].push_back(at_edge);
+      end
+      if (evict_edges[s].size() > 16) begin
+        void'(evict_edges[s].pop_front());
+      end
+      if (stream_edges[s].size() > 16) begin
+        void'(stream_edges[s].pop_front());
+      end
+    end
     for (int s = 0; s < 4 && white; s++) begin
       bank_fill_lines += longint'(fill_writes[s]);
       if (byte_writes[s]) begin
@@ -366,12 +418,27 @@
       end
     end
 
+    if (white && close_due) begin
+      if (bound_waiting[close_slot].size() != 0 && bound_waiting[close_slot][0].close) begin
+        fail($sformatf("no probe close issued to bank slot %0d in the cycle after fwd_valid", close_slot));
+        void'(bound_waiting[close_slot].pop_front());
+      end else begin
+        closes_seen++;
+      end
+    end
+    close_due = fwd_valid;
+    close_slot = probe_slot;
+
     op.excused = 0;
+    op.close = 1'b0;
     op.accepted = at_edge;
     if (white && cw_valid && cw_ready) begin
       op.probe = 1'b0;
       bound_waiting[slot_of(cw_addr)].push_back(op);
     end
+    if (cr_valid && cr_ready) begin
+      probe_slot = slot_of(cr_addr);
+    end
     if (white && cr_valid && cr_ready) begin
       op.probe = 1'b1;
       bound_waiting[slot_of(cr_addr)].push_back(op);
@@ -461,6 +528,12 @@
     if (bound_faults != 0) begin
       $display("ERROR: %0d writes in all took longer than the write bound", bound_faults);
     end
+    if (taps_bound) begin
+      $display("write bound: longest uncontended write %0d cycles of %0d, %0d probe closes in the cycle after the answer",
+               bound_worst, WRITE_BOUND, closes_seen);
+    end
+    $display("forwarded lines: %0d checked, %0d exact, %0d after a newer unread copy reached memory",
+             board.forwarded, board.forwarded_exact, board.forwarded_unread);
     $display("test %s seed %0d: %0d cycles, %0d writes, %0d probes, %0d sector writes, %0d fill reads, %0d metadata reads, %0d write-backs, %0d probe rows checked",
              test_name, seed, cycle, u_port.writes_accepted, u_port.probes_accepted, u_memory.sector_addresses,
              u_memory.fill_addresses, u_memory.meta_read_addresses, u_memory.meta_write_addresses, row_checks);
