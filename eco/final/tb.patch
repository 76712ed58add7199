diff -ruN a/tb/cwa_axi_memory.sv b/tb/cwa_axi_memory.sv
--- a/tb/cwa_axi_memory.sv
+++ b/tb/cwa_axi_memory.sv
@@ -63,6 +63,7 @@
   int b_latency_max;
   int r_latency_max;
   int meta_b_latency;
+  int meta_r_latency;
   bit reorder;
 
   // error injection and holds, each used once
@@ -141,6 +142,7 @@
     b_latency_max = 2;
     r_latency_max = 2;
     meta_b_latency = 0;
+    meta_r_latency = 0;
     reorder = 1'b0;
     sector_error.delete();
     sector_hold.delete();
@@ -287,7 +289,8 @@
       default: fail($sformatf("read with ID %0d", arid));
     endcase
     read_requests.push_back(request);
-    read_due.push_back(now + longint'(random.below(r_latency_max + 1)));
+    read_due.push_back(now + longint'(random.below(r_latency_max + 1)) +
+                       ((arid == ID_META_READ) ? longint'(meta_r_latency) : 0));
   endfunction
 
   // pick the next response: oldest first, or any ID's oldest when reordering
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
@@ -146,6 +156,15 @@
     return strobe;
   endfunction
 
+  // a byte mask widened to the bits of a line
+  function automatic line_t expand(input line_mask_t mask);
+    line_t bits;
+    for (int k = 0; k < 64; k++) begin
+      bits[8*k +: 8] = {8{mask[k]}};
+    end
+    return bits;
+  endfunction
+
   class scoreboard;
     memory_image memory;
     block_history blocks [logic [31:0]];
@@ -180,12 +199,25 @@
 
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
 
@@ -206,7 +238,10 @@
       meta_write_lanes = 4'd0;
       probe_open = 1'b0;
       probe_block = 32'd0;
+      probe_line = 0;
       probe_index = 0;
+      forward_count = -1;
+      hold_until.delete();
     endfunction
 
     function block_history touch(input logic [31:0] block);
@@ -268,6 +303,8 @@
       end
       probe_open = 1'b1;
       probe_block = address[39:8];
+      probe_line = int'(address[7:6]);
+      forward_count = -1;
       history = find(probe_block);
       probe_index = 0;
       if (history != null) begin
@@ -276,8 +313,12 @@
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
@@ -300,14 +341,50 @@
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
+      if (count < 0) begin
+        count = unsure_match(probe_block, history, probe_line, probe_index, data, mask);
+      end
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
@@ -323,6 +400,7 @@
         fail($sformatf("second sector write of block %h before the first was acknowledged", block));
       end
       history.sector_writes_open++;
+      check_hold(block, cycle_now + 1);
     endfunction
 
     function void on_sector_burst(input logic [31:0] block, input int beats, input block_t stream,
@@ -363,10 +441,74 @@
         history.broken = 1'b1;
         return;
       end
+      note_unsure(block, history, content, count);
       history.confirm(count, content, code[2:0]);
       sector_covered[$] = history.confirmed;
     endfunction
 
+    // A write that changes no byte of the copy in memory makes the prefix that a sector write covers
+    // uncertain. Such writes are kept, so that an answer may still take them as buffered.
+    line_t unsure_data [logic [31:0]][$];
+    line_mask_t unsure_strobe [logic [31:0]][$];
+    int unsure_line [logic [31:0]][$];
+
+    function void note_unsure(input logic [31:0] block, input block_history history, input block_t content,
+                              input int count);
+      block_t state;
+      int shortest;
+      shortest = (history.base == content) ? 0 : count;
+      state = history.base;
+      for (int j = 0; j < count && shortest == count; j++) begin
+        state = merge_line(state, history.pending_line[j], history.pending_data[j], history.pending_strobe[j]);
+        if (state == content) begin
+          shortest = j + 1;
+        end
+      end
+      unsure_data.delete(block);
+      unsure_strobe.delete(block);
+      unsure_line.delete(block);
+      for (int j = shortest; j < count; j++) begin
+        unsure_line[block].push_back(history.pending_line[j]);
+        unsure_data[block].push_back(history.pending_data[j]);
+        unsure_strobe[block].push_back(history.pending_strobe[j]);
+      end
+    endfunction
+
+    // the answer as the line after count writes, where the last split of the unsure writes is still buffered
+    function int unsure_match(input logic [31:0] block, input block_history history, input int line, input int first,
+                              input line_t data, input line_mask_t mask);
+      int unsure;
+      line_t expected;
+      line_mask_t covered;
+      line_t later;
+      line_mask_t later_mask;
+      if (!unsure_line.exists(block)) begin
+        return -1;
+      end
+      unsure = unsure_line[block].size();
+      for (int split = 0; split < unsure; split++) begin
+        expected = '0;
+        covered = '0;
+        for (int j = split; j < unsure; j++) begin
+          if (unsure_line[block][j] == line) begin
+            for (int k = 0; k < 64; k++) begin
+              if (unsure_strobe[block][j][k]) begin
+                expected[8*k +: 8] = unsure_data[block][j][8*k +: 8];
+              end
+            end
+            covered = covered | unsure_strobe[block][j];
+          end
+        end
+        for (int count = (first > history.confirmed) ? first : history.confirmed; count <= history.written; count++) begin
+          history.forward_line(line, count, later, later_mask);
+          if ((later_mask | covered) == mask && ((expected & ~expand(later_mask)) | later) == data) begin
+            return count;
+          end
+        end
+      end
+      return -1;
+    endfunction
+
     function void on_sector_response(input logic [1:0] response);
       block_history history;
       logic [31:0] block;
@@ -839,7 +981,14 @@
           index = random.below(count + 64);
           line = random.below(4);
           gap = random.below(20);
-          push_probe(line_address(region + 32'(index), line), gap);
+          // some probes go with a write to their own line in the same cycle
+          if (random.chance(15)) begin
+            line = random.below(4);
+            push_pair(line_address(block, line), random.line() | {64{8'h01}}, make_strobe(random),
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
@@ -1081,9 +1154,311 @@
     final_checks();
   endtask
 
+  // the last answer against the probed line after exactly the writes up to the probe (count 0) or one more
+  int forward_cases = 0;
+
+  task automatic expect_forward(input string name, input logic [31:0] block, input int more);
+    line_t data;
+    line_mask_t mask;
+    forward_cases++;
+    history(block).forward_line(board.probe_line, board.probe_index + more, data, mask);
+    if (!u_port.last_answer_hit) begin
+      fail($sformatf("%s: probe of block %h missed", name, block));
+    end else if (u_port.last_answer_mask != mask || u_port.last_answer_data != data) begin
+      fail($sformatf("%s: answer for line %0d of block %h has mask %h, the writes up to the probe%s give %h", name,
+                     board.probe_line, block, u_port.last_answer_mask, (more != 0) ? " and the one after it" : "",
+                     mask));
+    end
+    $display("case %s: mask %h, fwd_valid %0d edges after the probe", name, u_port.last_answer_mask,
+             u_port.last_answer_cycle - u_port.last_probe_cycle);
+  endtask
+
+  // fwd_valid at 1 at the given edge after the one that accepted the probe, for an answer with nothing ahead of it
+  task automatic expect_latency(input string name, input int edge_count);
+    if (u_port.last_answer_cycle - u_port.last_probe_cycle + 1 != longint'(edge_count)) begin
+      fail($sformatf("%s: fwd_valid at 1 at edge %0d after the probe, expected edge %0d", name,
+                     u_port.last_answer_cycle - u_port.last_probe_cycle + 1, edge_count));
+    end
+  endtask
+
+  // a line that held all ones under another block, then a probe and a write of one byte behind it
+  task automatic fwd_write_behind(input logic [31:0] region, input int index, input int behind);
+    logic [31:0] old_block;
+    logic [31:0] block;
+    block_t content;
+    string name;
+    name = $sformatf("fwd_write_behind_%0d", behind);
+    old_block = bank_block(region, 1, index);
+    block = bank_block(region, 1, index + 1);
+    content = make_block(random, KIND_RAW);
+    content[512 +: 512] = {64{8'hcc}};
+    traffic.send_block(old_block, content, 0);
+    drain();
+
+    // the new block takes entry 0 again, with line 1 never written
+    traffic.send_line(block, 0, random.line() | {64{8'h01}}, 64'h0000_0000_ffff_0000, 0);
+    wait_sent(100);
+    cycles(20);
+    traffic.push_probe(line_address(block, 1), 0);
+    traffic.send_line(block, 1, {64{8'h5a}}, 64'h1, behind);
+    wait_sent(100);
+    wait_answer(200);
+    expect_forward(name, block, 0);
+    expect_latency(name, 14);
+    if (u_port.last_answer_mask != '0) begin
+      fail($sformatf("%s: the line of block %h written only behind the probe answered with mask %h", name, block,
+                     u_port.last_answer_mask));
+    end
+  endtask
+
+  // A stream of block A of the same bank is started by a write to D that crosses the threshold, so that its
+  // reads move over the probe's first read slot as the offset between D and the probe is swept. The taps
+  // find the offset whose last stream read takes the first slot, where the read must wait for the write
+  // one cycle behind the probe too.
+  task automatic fwd_stream_slot(input logic [31:0] region, input int index, input bit written);
+    logic [31:0] streamed;
+    logic [31:0] block;
+    logic [31:0] crossing;
+    string name;
+    int hits;
+    int slot;
+    int more;
+    longint first_slot;
+    longint last_stream;
+    longint landed;
+    name = written ? "fwd_stream_slot_written" : "fwd_stream_slot";
+    slot = slot_of(line_address(bank_block(region, 2, 0), 0));
+    hits = 0;
+    configure(3, 0);
+    for (int offset = 2; offset < 10; offset++) begin
+      streamed = bank_block(region, 2, index + 3 * offset);
+      block = streamed + 32'd4;
+      crossing = streamed + 32'd8;
+      traffic.send_block(streamed, make_block(random, KIND_DELTA8), 0);
+      traffic.send_line(block, 0, random.line() | {64{8'h01}}, 64'h0000_00ff_0000_00ff, 0);
+      if (written) begin
+        traffic.send_line(block, 2, random.line() | {64{8'h01}}, 64'h0000_0000_0000_ff00, 0);
+      end
+      wait_sent(100);
+      cycles(20);
+      traffic.send_line(crossing, 3, random.line() | {64{8'h01}}, 64'h0f, 0);
+      traffic.push_probe(line_address(block, 2), offset);
+      traffic.send_line(block, 2, {64{8'h77}}, 64'h0000_0000_00f0_000f, offset);
+      wait_sent(100);
+      wait_answer(200);
+      more = 0;
+      if (white_box("forwarding read slot against a stream and a write of the probed row")) begin
+        first_slot = lookup_edge[slot] + 2;
+        last_stream = 0;
+        foreach (stream_edges[slot][i]) begin
+          if (stream_edges[slot][i] <= forward_edge[slot]) begin
+            last_stream = stream_edges[slot][i];
+          end
+        end
+        landed = (row_write_edges[slot].size() != 0) ? row_write_edges[slot][$] : 0;
+        if (landed != 0 && landed < forward_edge[slot]) begin
+          more = 1;
+        end
+        if (last_stream == first_slot) begin
+          hits++;
+          if (landed != first_slot + 1 || forward_edge[slot] != first_slot + 2) begin
+            fail($sformatf("%s: stream read at the first slot, edge %0d, the write behind the probe at %0d and the read at %0d, expected %0d and %0d",
+                           name, first_slot, landed, forward_edge[slot], first_slot + 1, first_slot + 2));
+          end
+        end
+        if (forward_edge[slot] < first_slot) begin
+          fail($sformatf("%s: forwarding read at edge %0d, before the first slot %0d", name, forward_edge[slot],
+                         first_slot));
+        end
+      end else if (written) begin
+        more = (board.forward_count > board.probe_index) ? 1 : 0;
+      end
+      if (written) begin
+        expect_forward($sformatf("%s, offset %0d", name, offset), block, more);
+      end else begin
+        expect_forward($sformatf("%s, offset %0d", name, offset), block, 0);
+      end
+      drain();
+    end
+    if (taps_bound && hits == 0) begin
+      fail($sformatf("%s: no offset put the last stream read on the first read slot", name));
+    end
+  endtask
+
+  // F2: the timeout of the probed block expires one cycle before, at, and one to four cycles after the
+  // lookup, with metadata write responses and reads held back, and memory must decode the block to its last
+  // copy at the answer and on each of the 64 edges after it
+  localparam int HOLD_TIMEOUT = 40;
+
+  task automatic fwd_hold_slow_meta(input logic [31:0] region);
+    logic [31:0] block;
+    int slot;
+    int quiet;
+    longint answer;
+    configure(31, HOLD_TIMEOUT);
+    u_memory.meta_b_latency = 300;
+    u_memory.meta_r_latency = 300;
+    for (int offset = -1; offset <= 4; offset++) begin
+      block = region + 32'(16 * (offset + 2)) + 32'd1;
+      slot = slot_of(line_address(block, 0));
+      void'(expect_block(block));
+      traffic.send_block(block, make_block(random, KIND_DELTA8), 0);
+      traffic.push_probe(line_address(block, 1), HOLD_TIMEOUT + 4 - offset);
+      wait_sent(100);
+      wait_answer(3000);
+      answer = u_port.last_answer_cycle;
+      if (!u_port.last_answer_hit) begin
+        fail($sformatf("fwd_hold_slow_meta, offset %0d: probe of block %h missed", offset, block));
+      end
+      if (white_box("eviction decision of the probed block against its lookup") && offset <= 0) begin
+        if (evict_edges[slot].size() == 0 || !(evict_edges[slot][$] == lookup_edge[slot] + offset ||
+            (evict_edges[slot].size() > 1 && evict_edges[slot][$ - 1] == lookup_edge[slot] + offset))) begin
+          fail($sformatf("fwd_hold_slow_meta, offset %0d: no eviction decision at edge %0d, the lookup was at %0d",
+                         offset, lookup_edge[slot] + offset, lookup_edge[slot]));
+        end
+      end
+      for (int edges = 0; edges <= 64; edges++) begin
+        compare_image(block, history(block).base, $sformatf("fwd_hold_slow_meta, offset %0d, %0d edges after fwd_valid",
+                                                           offset, cycle - answer));
+        cycles(1);
+      end
+      $display("case fwd_hold_slow_meta, offset %0d: mask %h, fwd_valid %0d edges after the probe", offset,
+               u_port.last_answer_mask, answer - u_port.last_probe_cycle);
+      forward_cases++;
+      quiet = 0;
+      for (int waited = 0; waited < 5000 && quiet < 100; waited++) begin
+        quiet = u_memory.idle() ? quiet + 1 : 0;
+        cycles(1);
+      end
+    end
+    u_memory.meta_b_latency = 0;
+    u_memory.meta_r_latency = 0;
+    drain();
+  endtask
+
+  // F2: drain all written at the answer, and the probed block stays off the AXI port for 64 edges
+  task automatic fwd_hold_drain(input logic [31:0] region);
+    logic [31:0] block;
+    longint answer;
+    longint taken;
+    block = region;
+    configure(31, 0);
+    traffic.send_block(block, make_block(random, KIND_DELTA16), 0);
+    traffic.send_partial(block + 32'd1, 0);
+    traffic.send_partial(block + 32'd2, 0);
+    wait_sent(100);
+    cycles(10);
+    traffic.push_probe(line_address(block, 3), 0);
+    while (!fwd_valid) begin
+      cycles(1);
+    end
+    answer = cycle;
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DRAIN);
+    taken = 0;
+    for (int waited = 0; waited < 3000 && history(block).bursts == 0; waited++) begin
+      if (taken == 0 && taps_bound && taps.cfg_drain) begin
+        taken = cycle;
+      end
+      cycles(1);
+    end
+    if (history(block).bursts == 0) begin
+      fail($sformatf("fwd_hold_drain: block %h not written under drain all", block));
+    end else if (history(block).last_burst_cycle <= answer + 64) begin
+      fail($sformatf("fwd_hold_drain: block %h written %0d edges after fwd_valid, inside the hold",
+                     block, history(block).last_burst_cycle - answer));
+    end
+    $display("case fwd_hold_drain: drain all in the core %0d edges and the probed block written %0d edges after fwd_valid",
+             (taken == 0) ? -1 : taken - answer, history(block).last_burst_cycle - answer);
+    forward_cases++;
+    reg_write(REG_CTRL, CTRL_ENABLE);
+    drain();
+  endtask
+
+  // F3: the probe waits on the in-flight copy, and the held open copy is read at its retire
+  task automatic fwd_wait_threshold(input logic [31:0] region);
+    logic [31:0] block;
+    logic [31:0] other;
+    longint retired;
+    block = bank_block(region, 3, 0);
+    other = bank_block(region, 3, 1);
+    configure(2, 0);
+    u_memory.sector_hold[block] = 1'b1;
+    traffic.send_line(block, 0, random.line() | {64{8'h01}}, 64'h0000_0000_0000_ffff, 0);
+    traffic.send_line(other, 0, random.line() | {64{8'h01}}, 64'h0000_0000_ffff_0000, 0);
+    wait_sent(100);
+    for (int waited = 0; waited < 3000 && history(block).bursts == 0; waited++) begin
+      cycles(1);
+    end
+    traffic.send_line(block, 1, {64{8'h3c}}, 64'h00ff_0000_0000_00ff, 0);
+    wait_sent(100);
+    cycles(5);
+    traffic.push_probe(line_address(block, 1), 0);
+    cycles(300);
+    if (board.probe_open == 1'b0) begin
+      fail("fwd_wait_threshold: probe answered while its block's first copy was held in flight");
+    end
+    u_memory.sector_hold.delete(block);
+    for (int waited = 0; waited < 200 && history(block).acked == 0; waited++) begin
+      cycles(1);
+    end
+    retired = cycle;
+    wait_answer(2000);
+    expect_forward("fwd_wait_threshold", block, 0);
+    if (u_port.last_answer_cycle > retired + 2000) begin
+      fail($sformatf("fwd_wait_threshold: answered %0d cycles after the first copy retired",
+                     u_port.last_answer_cycle - retired));
+    end
+    drain();
+  endtask
+
+  // F3: the retire of the only copy, in entry 0, meets a write of another block that can take entry 0,
+  // swept from two cycles before to two after the retire at the bank
+  localparam int RETIRE_DELAY = 5;
+
+  task automatic fwd_retire_reuse(input logic [31:0] region);
+    logic [31:0] block;
+    logic [31:0] other;
+    int slot;
+    longint write_edge;
+    configure(1, 0);
+    for (int offset = -2; offset <= 2; offset++) begin
+      block = bank_block(region, 2, 10 + 2 * (offset + 2));
+      other = block + 32'd4;
+      slot = slot_of(line_address(block, 0));
+      u_memory.sector_hold[block] = 1'b1;
+      traffic.send_line(block, 0, random.line() | {64{8'h01}}, 64'h0000_0000_00ff_ff00, 0);
+      wait_sent(100);
+      for (int waited = 0; waited < 3000 && history(block).bursts == 0; waited++) begin
+        cycles(1);
+      end
+      cycles(20);
+      traffic.push_probe(line_address(block, 0), 0);
+      cycles(30);
+      u_memory.sector_hold.delete(block);
+      write_edge = cycle + 2 + longint'(RETIRE_DELAY - 3 + offset);
+      traffic.send_line(other, 0, {64{8'hc3}}, '1, RETIRE_DELAY - 3 + offset);
+      wait_sent(100);
+      wait_answer(2000);
+      if (!u_port.last_answer_hit || u_port.last_answer_mask != '0 || u_port.last_answer_data != '0) begin
+        fail($sformatf("fwd_retire_reuse, offset %0d: answer hit %0d mask %h, expected a hit with mask 0", offset,
+                       u_port.last_answer_hit, u_port.last_answer_mask));
+      end
+      if (white_box("retire of the probed copy against the write of another block")) begin
+        if (retire_edge[slot] + longint'(offset) != write_edge + 3) begin
+          fail($sformatf("fwd_retire_reuse, offset %0d: the write reached the match stage at edge %0d and the retire the bank at %0d",
+                         offset, write_edge + 3, retire_edge[slot]));
+        end
+      end
+      $display("case fwd_retire_reuse, offset %0d: mask %h", offset, u_port.last_answer_mask);
+      forward_cases++;
+      drain();
+    end
+  endtask
+
   task automatic test_probe();
     logic [31:0] region;
     logic [31:0] block;
+    block_t content;
     int answers;
     longint asked;
     region = 32'h0040_0000;
@@ -1101,24 +1476,26 @@
     if (u_port.last_answer_cycle > asked + 60) begin
       fail($sformatf("probe miss answered after %0d cycles", u_port.last_answer_cycle - asked));
     end
+    expect_latency("miss", 11);
 
-    // an open block hits, and the answer waits for memory
+    // an open block hits with its line and stays open: nothing reaches memory
     block = region + 32'd3;
     traffic.send_partial(block, 0);
     wait_sent(1000);
     cycles(50);
     traffic.push_probe(line_address(block, 2), 0);
     wait_answer(3000);
-    if (!u_port.last_answer_hit) begin
-      fail("probe of an open block missed");
-    end
+    expect_forward("open block", block, 0);
+    expect_latency("open block", 14);
+    expect_quiet(200, "an open block has been probed");
 
-    // a write and a probe of one line in one cycle: the write is first
+    // a write and a probe of one line in one cycle: the write is first and in the answer
     block = region + 32'd6;
     traffic.push_pair(line_address(block, 1), random.line() | {64{8'h01}}, '1, line_address(block, 1));
     wait_answer(3000);
-    if (!u_port.last_answer_hit) begin
-      fail("probe accepted with a write to its line in the same cycle missed");
+    expect_forward("write and probe of one line in one cycle", block, 0);
+    if (u_port.last_answer_mask != '1) begin
+      fail("probe accepted with a full write to its line in the same cycle does not answer the whole line");
     end
     drain();
 
@@ -1129,18 +1506,50 @@
       fail("probe of a retired block hit");
     end
 
-    // writes after the probe open a new entry that the answer does not wait for
+    // writes after the probe merge into the open entry, and the answer holds none of them
     block = region + 32'd9;
-    traffic.send_block(block, make_block(random, KIND_DELTA8), 0);
+    content = make_block(random, KIND_DELTA8);
+    traffic.send_block(block, content, 0);
     wait_sent(1000);
     traffic.push_probe(line_address(block, 0), 0);
-    traffic.send_partial(block, 2);
+    traffic.send_line(block, 0, random.line(), 64'h0000_0000_0000_00ff, 2);
     traffic.send_partial(block, 0);
     wait_answer(3000);
-    if (!u_port.last_answer_hit) begin
-      fail("probe of a full open block missed");
-    end
+    expect_forward("writes behind the probe", block, 0);
+    drain();
+
+    // F1
+    fwd_write_behind(region + 32'h100, 0, 1);
+    fwd_write_behind(region + 32'h100, 2, 2);
+    block = bank_block(region + 32'h100, 0, 8);
+    traffic.send_line(block, 0, random.line() | {64{8'h01}}, 64'hff, 0);
+    wait_sent(100);
+    cycles(20);
+    traffic.send_line(block, 2, random.line() | {64{8'h01}}, 64'h0000_ffff_0000_0000, 0);
+    traffic.push_probe(line_address(block, 2), 1);
+    wait_answer(200);
+    expect_forward("fwd_write_ahead_1", block, 0);
+    expect_latency("fwd_write_ahead_1", 14);
+    if (u_port.last_answer_mask != 64'h0000_ffff_0000_0000) begin
+      fail("fwd_write_ahead_1: the write one cycle ahead of the probe is not in the answer");
+    end
+    block = bank_block(region + 32'h100, 0, 9);
+    traffic.send_line(block, 3, random.line() | {64{8'h01}}, 64'h0000_0100_0003_0011, 0);
+    wait_sent(100);
+    cycles(20);
+    traffic.push_probe(line_address(block, 3), 0);
+    wait_answer(200);
+    expect_forward("fwd_partial_line", block, 0);
+    expect_latency("fwd_partial_line", 14);
     drain();
+    fwd_stream_slot(region + 32'h200, 0, 1'b0);
+    fwd_stream_slot(region + 32'h200, 40, 1'b1);
+
+    // F2 and F3
+    fwd_hold_slow_meta(region + 32'h1000);
+    fwd_hold_drain(region + 32'h300);
+    fwd_wait_threshold(region + 32'h400);
+    fwd_retire_reuse(region + 32'h500);
 
     // probes mixed into traffic, on every bank
     configure(3, 100);
@@ -1173,6 +1582,7 @@
     u_port.ready_after_answer = 1'b1;
     wait_sent(1000);
     wait_answer(3000);
+    $display("directed forwarding cases: %0d", forward_cases);
     final_checks();
   endtask
 
