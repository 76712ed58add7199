=================
Simulation checks
=================

Two short simulations check what the functional testbench does not: that
every scan chain of the final netlists shifts, and that no control output of
the top is unknown after reset. The cases of the functional testbench that
concern resets, the long stream and the eviction queue are listed last.
Both run in the simulator through the
``simulate`` macro of ``tools/tools.mk``, and their targets are in
``mk/sim_checks.mk``. Each target writes its report to
``build/<level>/checks/`` and fails when the report does not end in a pass.
A missing netlist or chain list, a line that cannot be read, a crash of the
simulator and a run longer than ``SIM_TIMEOUT`` (600 s) are failures.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Inputs
     - Report
   * - ``scan-shift-sim``
     - ``LEVEL`` (``cwa_bank``, ``cwa_codec`` or ``cwa_top``), ``NETLIST``,
       and at the top ``BANK_NETLIST`` and ``CODEC_NETLIST``, all
       ``6_final.v`` by default
     - ``build/<level>/checks/scan_shift.txt``
   * - ``four-state-sim``
     - ``FOUR_STATE_RTL``, the top's RTL and the SRAM models by default
     - ``build/cwa_top/checks/four_state.txt``


Scan shift simulation
=====================

The chains are stitched by the flow after placement (specification.rst,
Scan), and the flow lists them in ``build/<level>/scan_chains.txt``, one line
a chain with its index, its clock at the top, its length and its first and
last flop. The check has two parts, and both must pass.

First, ``tb/scan/scan_chains.py`` reads the netlist and follows every chain
from its ``scan_in`` bit to its ``scan_out`` bit. It goes backwards from each
scan input (SI) through buffers and inverters to the flop output, partition
pin or port that drives it, and counts the inverters on the way. A chain
fails when a scan input is driven by logic, a constant or nothing, when one
flop feeds two scan inputs, when a chain stops before its ``scan_out``, when
a scan flop is on no chain, or when the flops of one chain have different
clock ports. The traced length, clock and end flops must equal the chain
list. The scan flops (``SDFH``) have an inverting output only, and the links
between them must not invert, so a chain of L flops must have an inversion
count of the same parity as L.

At the top, the partitions are read from their own netlists, and the
partition pins are followed through the partition's own chain. Top bits
8k+7 to 8k must run through chains 7 to 0 of ``u_bank<k>``, bits 59 to 32
through chains 27 to 0 of ``u_codec``, and bits 81 to 60 through top flops
only. The six flops of the reset synchronizers have asynchronous reset and
no scan equivalent in the library, so they are on no chain and are listed in
the report.

Second, the simulator shifts a pattern through the netlist. The script
writes the expected length and inversion of every chain from the chain list
(not from the trace) and a wrapper that ties every functional input of the
level low. The testbench ``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` and
``test_mode`` at 1 and clocks at 10 ns (mode ``shift``). Every flop starts
unknown. The ``clk`` chains are shifted first with ``hclk`` stopped, and
then the ``hclk`` chain with ``clk`` stopped. Each ``scan_in`` bit gets a
random sequence 64 bits longer than the longest chain. A chain of L flops
passes when its ``scan_out`` is unknown for the first L - 1 edges and then
returns the sequence, inverted for odd L, from edge L to the end, and when
it does not change while its clock is stopped.

The netlist is simulated with the platform's cell models and without
timing, so the check covers connectivity and polarity, not hold on the
shift paths, which is left to the timing sign-off of mode ``shift``. The
platform has models of the R cells only, so the target makes renamed copies
for the L and SL cells in ``build/sim_cells``. The SRAMs use the project's
models in ``rtl/macros``.

The check was seen to fail on two copies of the routed bank netlist, each
with one change on chain 3.

.. list-table:: Failures
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Trace
     - Simulation
   * - an inverter added before the SI of ``cfg_threshold_q[4]``
     - 532 inversions on 531 flops
     - chain 3 wrong on all 66 checked edges
   * - SI of ``cfg_threshold_q[4]`` moved to the net before
       ``cfg_threshold_q[0]``, which drops one flop
     - ``cfg_drain_q`` feeds two scan inputs, the chain stops, 91 flops on
       no chain
     - ``scan_out[3]`` known after 530 edges, and 35 wrong values

A missing partition netlist also failed the target, with no simulation run.


Four-state simulation
=====================

``tb/four_state/four_state_tb.sv`` runs the RTL of ``cwa_top`` in four
states, in mode ``func`` with ``clk`` at 888 ps and ``hclk`` at 2.5 ns.
Every register starts unknown. Both resets start unknown and assert at
100 ps, before the first clock edge, so that the reset synchronizers see the
falling edge. ``rst_n`` is released after 9 ``clk`` edges and ``hresetn``
two ``hclk`` edges later. A memory model in the testbench is always ready,
answers every write burst in order and returns zeros for reads, which is a
raw metadata table.

After 300 idle cycles, the testbench writes a full block (four lines), a
partial line to a block of another bank and probes both blocks. It then
writes THRESHOLD over AHB-Lite, reads it back and reads STATUS, and runs
1,600 more cycles, which drains the partial block by its timeout through a
fill. The run must see the five writes accepted, two probe answers and at
least one AW and one AR burst, or it fails.

Outputs are sampled at every falling edge of their clock, from the first
rising edge after the resets assert to the end of the run.

.. list-table:: Output rule
   :header-rows: 1
   :widths: 50 50

   * - Outputs
     - Must be known
   * - ``cw_ready``, ``cr_ready``, ``fwd_valid``, ``fwd_hit``,
       ``m_axi_awvalid``, ``m_axi_awid``, ``m_axi_awlen``,
       ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``,
       ``m_axi_arvalid``, ``m_axi_arid``, ``m_axi_arlen``,
       ``m_axi_rready``, ``ahb_readyout``, ``ahb_resp``
     - at every sample
   * - ``fwd_data``, ``fwd_mask``, ``ahb_rdata``
     - at every sample
   * - ``m_axi_awaddr``
     - in reset and while ``m_axi_awvalid`` is 1
   * - ``m_axi_wdata``, ``m_axi_wstrb``
     - in reset and while ``m_axi_wvalid`` is 1
   * - ``m_axi_araddr``
     - in reset and while ``m_axi_arvalid`` is 1

``scan_out`` is not checked, because it is meaningful in ``shift`` only.
The address and data fields of the AXI4 port may be unknown while their
valid is low. The W port register loads the head of the W buffer whenever it
holds no beat, and the W buffer slots have no reset (specification.rst,
Clocks, resets and modes). The report counts such samples. In the RTL checked
so far, only ``m_axi_wdata`` was unknown with its valid low, after the first
write burst.

The check was seen to fail on a copy of the RTL in which the reset of
``aw_valid_q`` in ``cwa_axi_master`` was removed. ``m_axi_awvalid`` was
unknown in the first cycle after ``rst_n`` rose, and the target failed.
Because the AND with ``core_rst_n`` hides the flop in reset, only a sample
at every edge finds it.


Reset, long-stream and queue cases of the top testbench
=======================================================

The bench runs of ``tb/cwa_top_tb.sv`` (``designs/cwa_top.json``) hold the
cases below. The reset cases and the requeue case are parts of three runs,
and each part starts from both resets, like every run, and ends with the
final image check. The checks at the ports
run in the simulator and in the sign-off bench. The checks marked
white-box read the design through ``tb/cwa_top_taps.sv`` and run in the
simulator only.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run and part
     - Case
     - Checks
   * - ``core_reset``, ``short_pulse``
     - ``rst_n`` low for exactly two ``clk`` cycles (interface.rst, Pulse
       width) in the middle of traffic, in mode ``func`` and in
       ``test_mode``, once between two ``hclk`` edges and once across one
     - a write waiting from the first cycle after the pulse is taken, within
       15 cycles in ``func``; later metadata accesses use the programmed
       ``META_BASE``; white-box, the core holds the programmed configuration
   * - ``core_reset``, ``test_mode``
     - a core reset, a fabric reset and both, each asserted with
       ``test_mode`` high; after both are released ``test_mode`` falls
     - no write or probe is taken in the core reset, core-domain registers
       answer ERROR exactly when ``rst_n`` was low at the previous ``hclk``
       edge, the AHB-Lite outputs stay idle in the fabric reset, the
       registers read their reset values after it while the core keeps its
       ``META_BASE``; after ``test_mode`` falls, the reset values and the
       traffic of a normal start; white-box, the ports stay low until the
       core holds its configuration
   * - ``fabric_reset``, ``power_up``
     - both resets released with ``hresetn`` first and then with ``rst_n``
       first, a write waiting from the first cycle after the later release
       and WRITES read at the third ``hclk`` edge after it
     - the read answers OKAY, the write is taken within 15 cycles, the
       registers read their reset values, and the same traffic after either
       order gives the same numbers of writes, sector writes, fill reads,
       metadata reads and write-backs
   * - ``fabric_reset``, ``fabric_pulse``
     - ``hresetn`` low for exactly two ``hclk`` cycles in the middle of
       traffic, in ``func`` and in ``test_mode``
     - the first read at the third ``hclk`` edge gets the reset value, and a
       new block's metadata address shows that the core kept ``META_BASE``
   * - ``fabric_reset``, ``fabric_rewrite``
     - META_BASE 0x40_1234_5000, THRESHOLD 31 and TIMEOUT 5, twelve full
       8-bit-delta blocks of one metadata row retired by the timeout, then
       ``hresetn`` low for three ``hclk`` cycles, CTRL written, a probe of
       block 0x123A1353 one ``hclk`` cycle later, and the other registers
       written again back to back
     - every metadata read and write-back goes to the row at
       0x40_1B51_59A0, the probe's row is written back, the retired blocks
       decode from memory; white-box, the core holds the programmed
       configuration at every ``clk`` cycle from the fabric reset on
   * - ``workload``
     - the long 2:1 stream starts with a dirty row in every metadata set,
       left by blocks that time out instead of drain all
     - at least one metadata write-back for every 16 blocks of the stream,
       and ``block_cycles_2to1_long`` at most 64/L x 65/64
   * - ``fill``, ``requeue``
     - 72 rounds in bank 0 with TIMEOUT at 64. In each, a partial block
       times out and is filled, and eight partial blocks written 28 to 45
       cycles after it time out on consecutive cycles. The filled block has
       a metadata row of its own and reads are answered at once, so its
       fill line 3 always comes 41 cycles after its eviction decision
     - every block of the part is written once after exactly one fill, and
       BLOCKS and FILLS match; white-box, a requeue and an eviction
       decision in one cycle at each of the 16 queue tails (32 in all, at
       bench seeds 1 to 13)

In every run the bench also holds the form of each ERROR response on the
AHB-Lite port, sampled at the falling edge of ``hclk`` outside the fabric
reset: ``ahb_readyout`` is 0 only in the first of exactly two cycles, both
with ``ahb_resp`` at 1. It was seen to fail on forced faults of
``ahb_resp`` and ``ahb_readyout``.

Each case was seen to fail on a copy of the RTL with one change. A reset
synchronizer whose test term ignores ``test_mode`` held the design in reset
whenever ``test_mode`` was high, and the ``test_mode`` part failed on its
first register read. With the resend flag of the AHB-Lite registers cleared
by ``hresetn`` and without the core's own flag (specification.rst, AXI4
master and registers), the first write after the ``rst_n``-first power-up
was taken only after 36 cycles. A fabric reset that marked a transfer
pending put the core on the reset ``META_BASE``, which ``fabric_pulse``
found. Before the core had its own flag, the ``test_mode`` pulse of
``short_pulse`` between two ``hclk`` edges left the core without a
configuration, and no write was taken in 200 cycles. With drain all put
back before the long stream, the workload run saw 9 write-backs for 4,232
blocks and failed. With every transfer carrying the whole configuration, as
before the transfer mask, ``fabric_rewrite`` saw the core on META_BASE 0,
THRESHOLD 8 and TIMEOUT 1024 for 34 ``clk`` cycles and metadata accesses
at 0x00_091D_09A0, and failed in both revisions. The requeue part failed on 32 copies of
``cwa_bank_stream.sv``, two for each queue slot. In one, bit 1 of
``tail_q`` was inverted in the slot's compare with ``tail_q + 1``. In the
other, the slot took the second entry on a requeue without an eviction
decision. Bank mutants #19 (slot 1) and #96 (slot 14) are two of them.
Every copy wrote a block a second time before its first sector write was
acknowledged, or left a victim in the bank until the watchdog.


PROBES counter run
==================

The upper half of each event counter takes a precomputed increment when the
lower half wraps (``cwa_event_counter``), so its bits above 2^16 change only
after 65,536 events. Run ``+test=probe_count`` of ``tb/cwa_top_tb.sv`` takes
PROBES through both carries into the upper half, at 65,536 and 131,072
answers. It sends 131,372 probes, one outstanding at a time, to 4,096
blocks that are never written, spread over all four banks, so every probe
misses and none touches memory. A probe takes 12 cycles, and the run
1,577,104 cycles. Its watchdog is set to 16 cycles a probe.

PROBES is read exactly at idle points after 4,096, 65,535, 65,536, 65,537,
131,071, 131,072 and 131,372 answers. Each read is made 20 ``hclk`` cycles
after the last answer and must equal the answers that the bench counted,
which must equal the probes sent. While probes run, PROBES is read once for
every 1,024 probes (126 reads). Because a value read is at most 16 ``hclk``
cycles old (interface.rst, When values take effect), such a read must lie
between the answers counted 20 ``hclk`` cycles before it and those counted
when it completes. The run ends with the status check of the other runs, in
which WRITES, BLOCKS and FILLS must read 0.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Target
     - Sources
     - Log
   * - ``probe-count-sim``
     - ``TOP_RTL``, the SRAM models and ``tb/``
     - ``build/cwa_top/checks/probe_count.log``
   * - ``final-probe-count-sim``
     - ``build/final`` after ``make final-sources``
     - ``build/final/cwa_top/checks/probe_count.log``

Both targets run the bench in the simulator with ``+test=probe_count
+seed=1``, and each took about 4 s in run 023
(runs/023_probe_counter.rst). A target fails unless the simulator
exits 0, the log's last line is ``BENCH PASS`` and it holds the run's own
summary line, so a run that falls back to another test or is stopped by
``SIM_TIMEOUT`` fails. In the sign-off command's Verilator build of the
bench the same run took 67 s, while all twelve runs of the design's list
may take 40 s together, and the mutant check repeats those runs for every
mutant. The run is therefore not in ``designs/cwa_top.json``, and the
sign-off bench and its mutant check do not run it. CI runs both targets in
the simulator, and ``make signoff`` runs them among the tops' own checks.

The run was seen to fail on a copy of the RTL in which bit 10 of
``high_next`` in ``u_probes`` was inverted where the upper half loads it,
which is top mutant #25. PROBES read 0x0401_0000 after 65,536 answers, and
every later read up to 131,071 answers was wrong. At the second carry that
fault gives the right value again (0x0002_0000), so only the reads between
the two carries find it.


Bench at 8 codec lanes
======================

The RTL supports 8 and 16 codec lanes (specification.rst, Units), and the
layouts are built at 16. At 8 lanes the codec reads each
full block from its buffer through ``cwa_codec_slicer``, 8 words a cycle,
and that module is not part of the 16-lane design, so no run at 16 lanes,
no layout and no mutant check drawn on it can reach it. Two targets run the
twelve runs of each revision's list at 8 lanes:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Target
     - Sources
     - Logs
   * - ``lanes8-bench``
     - a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/lanes8``, runs
       of ``designs/cwa_top.json``
     - ``build/lanes8/bench/``
   * - ``final-lanes8-bench``
     - a copy of ``build/final`` after ``make final-sources`` in
       ``build/final/lanes8``, runs of ``designs/final/cwa_top.json``
     - ``build/final/lanes8/bench/``

Each target makes its copy anew and sets ``CODEC_LANES`` to 8 in
``rtl/cwa_pkg.sv``, the one edit the specification gives for it. It fails
when that line is not found or another line changed, and when any run does
not end in ``BENCH PASS``. The bench takes its rates from the package: the
2:1 stream must take at most 64/L + 0.1 cycles a block, the long stream on
dirty rows at most 64/L x 65/64, and both at most 64/L + 0.5, which is 4.5
at 16 lanes. At 8 lanes the workload run measured 8.000 cycles a block at
2:1 and on dirty rows in both revisions, and 8.000 (base) and 7.958 (final)
raw (runs/038_codec_lanes8.rst). Every run took 2 s or less in the
simulator. CI runs both targets, and ``make signoff`` runs them among the
tops' own checks (``lanes8``).

CI also sees the final target's runs fail on a copy of its 8-lane sources in
which the slicer's last slice is written as ``SLICE_BITS'(SLICES - 0)``
(``make tree-bench``, step ``lanes8-bench-rejects-slicer-fault``). At 8
lanes that index is 0 in three bits, so every full block ends after its
first slice. All twelve runs failed on their watchdogs, the merge run
with no sector written in 40,000 cycles, and the evict, fabric reset and
in-flight runs failed checks of their own before that.
The step fails unless the fault changed exactly one line, the bench failed,
and at least one log holds an error from a check of the bench.


Final revision's testbench
==========================

The final revision's testbench is a patch like its RTL. ``eco/final/tb.patch``
changes the top-level testbench of ``tb/`` for the forwarding response
(interface.rst, Forwarding response, final revision), and ``make
final-sources`` applies it together with the RTL and model patches in
``build/final/``. The base testbench is not changed. ``make final-bench``
assembles the sources and runs the twelve runs of
``designs/final/cwa_top.json`` in the simulator, with the plusargs of
``designs/cwa_top.json``. It writes one log a run to ``build/final/bench/``
and fails when a run does not end in ``BENCH PASS``.
``signoff/final/cwa_top.toml`` gives the sign-off command the same design
description, so ``signoff run signoff/final/cwa_top.toml --only
design,bench`` runs the final bench in Verilator. The sign-off command also
runs the bench on the synthesised and final netlists and with its mutants, and
its file list is the bench section of the design description, which does not
hold ``tb/cwa_top_taps.sv``.

Checks of every answer
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - forwarded line
     - A hit is the probed line of the writes that memory does not hold
       after j writes, for some j from the writes accepted up to the probe
       to those accepted before ``fwd_valid`` (the reference model's
       ``forward_match``). A write that changes no byte of the copy written
       to memory leaves open which copy it joined, and either is accepted.
   * - memory at a hit
     - No sector write of the block is unacknowledged, memory decodes the
       block to its last retired copy, and no copy holding a write accepted
       after the probe has gone to memory. The one exemption is the answer of
       the forwarding model's finding FM4 (see below), and only when a sector
       write that can hold a later write has started.
   * - eviction hold
     - After every hit but FM4's answer, whatever its mask, no sector write
       of the block is issued up to the 64th edge after ``fwd_valid``.
   * - bus between answers
     - ``fwd_data`` and ``fwd_mask`` are 0 while ``fwd_valid`` or
       ``fwd_hit`` is 0, and from the first ``clk`` edge of a core reset.
   * - probe close
     - A probe operation to the probed bank issues in the cycle after
       ``fwd_valid``, ahead of every other operation. It is part of the
       issue-order check that also counts the write bound.

FM4's answer is the one that reads no buffered copy: the probe waited for a
copy of the block on its way to memory, that copy held every write accepted up
to the probe, and its retire found no open copy, so the answer is a hit with
``fwd_mask`` and ``fwd_data`` 0 and puts nothing under the hold. A write
after the lookup then opens a copy that nothing holds and that can be part way
into memory at the answer (interface.rst, Eviction hold). At the ports the
answer is a hit with mask 0 whose writes up to the probe are exactly those of
one sector write that went to memory, and the bench knows the writes of every
sector write, as the least and most counts of writes that fit it. Every other
hit keeps the memory check, fails when a copy that must hold a later write has
gone to memory before it, and puts the block under the hold. A hit with mask
0 that read an entry whose writes all came after the probe looks the same at
the ports, so it is exempt too. The forwarded-line check runs on every answer,
FM4's included.

Random traffic pairs 15% of its probes with a write to the probed line in the
same cycle. Besides, after each operation's write, with the chance of its
probe percentage, it sends a probe of the line just written 1 to 3 edges
after that write's handshake, while the write is still on its way to the bank, and after half of
them a write of the block 1 to 3 edges after the probe's handshake. A write
that waits ahead of the probe is in its answer, so an answer that leaves it out
forwards a stale copy and fails the forwarded-line check. Hot blocks are often
on their way to memory when they are written again, so many of these probes
wait for a copy while the newer write sits in a copy held on it. These probes
and writes draw from a generator of their own, so the rest of the traffic is
as before. Each run prints how many such probes it sent, how many were
answered after a sector write of their block was acknowledged, and how many
carried the write ahead. The fabric reset run probes its traffic through
``hresetn``.

The directed cases below time what they send by the ports' handshakes: a
probe that trails a write is presented a set number of edges after that
write's handshake, and a write behind a probe a set number of edges after the
probe's, and each case checks at the ports that the handshakes came that far
apart. Their conditions are confirmed from what the ports show, in every run:
an answer later than the probe run's first hit with nothing ahead of it for a
stream on the read slot, the later write in the answer for a write that
reached the row before the read, the block's sector write before ``fwd_valid``
for a copy on its way at the lookup, the first write left out of the answer
for the retire. Where a case sweeps a timing, it must see both outcomes, so
that a pipeline of other depths still puts the case inside its sweep.
``tb/cwa_top_taps.sv`` is bound only by the simulator's file list
(``tb/cwa_top_tb.f``). Where it is bound, the probe close, the write bound,
the issue order and the exact edges of the directed cases (the lookup, the
read slot, the retire, the eviction decision and the entry) are checked as
well, and where it is not, the bench says once for each of these that it is
off. The sign-off command's runs cannot bind it: its bench must not reach into
``dut``, and its netlist runs have none of the internal names.

Base checks under the final rules
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Base check
     - Final revision
   * - ``fwd_data`` and ``fwd_mask`` tied low
     - the bus between answers
   * - a hit is answered once memory holds the writes up to the probe
     - memory at a hit and the forwarded line
   * - probe run, an open block waits for memory
     - answered with its line at the 14th edge, and no AXI transfer follows
       for 200 cycles
   * - probe run, writes after the probe are not waited for
     - they merge into the open entry and are not in the answer
   * - fill run, a probe drains a partial block into a fill
     - a 40-cycle timeout evicts it under the write stream, and a probe of
       it during the fill answers hit with mask 0 once the filled copy has
       retired
   * - metadata run, a probe hit on a block whose code is only in the cache
     - the timeout retires a full copy, a write opens the block again, and
       the answer waits for the row's write-back
   * - in-flight run, a probe drains the block whose sector write is held
     - the probe with the last write answers that line at once; the
       timeout evicts the block after the hold, and a probe of that copy
       waits and answers the held rewrite's line
   * - error run, stray responses around a drained block
     - around a timeout's copy, which a probe waits for and answers with
       mask 0
   * - issue order of probes and writes
     - the probe close is expected in it
   * - no fill of a block written as four full lines, a fill let pass
       after a probe of the block
     - a probe no longer drains, so a probe of the block lets no fill
       pass. A fill is let pass when the threshold is 2 and the probed
       entry of another block of the bank is held while the block is
       written, because the held entry and the block being written are
       then the two open entries

Directed cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Case (design_review.rst, Final revision)
     - Run
     - Check
   * - ``fwd_write_behind_1``, ``fwd_write_behind_2``
     - probe
     - entry 0 held a line of 0xCC of another block; the later write 1 or 2
       edges after the probe's handshake; mask 0 at the 14th edge
   * - ``fwd_write_ahead_1``, ``fwd_partial_line``
     - probe
     - the probe 1 edge after the write's handshake; exact mask and data at
       the 14th edge
   * - ``fwd_stream_slot``, ``fwd_stream_slot_written``
     - probe
     - the probe's handshake 2 to 9 edges after that of the write that
       starts a stream of the bank, the later write 1 edge after the
       probe's; some offset must answer later than an idle hit (a stream on
       the read slot), the later write may be in the written line's answer
       only at such an offset and must be at one, and the unwritten line
       answers mask 0 at every offset. With the taps, at the offset whose
       last stream read takes the first read slot, the read follows the
       write behind the probe by one edge
   * - ``fwd_hold_slow_meta``
     - probe
     - timeout 40, the probe's handshake 42 to 37 edges after that of the
       block's last line, so that the timeout expires 1 edge before to 4
       after the lookup; B of ID 1 and R of ID 3 held back 300 cycles;
       memory decodes the block at ``fwd_valid`` and on each of the next 64
       edges. The sweep must show the probe waiting for the block's copy
       (its sector write before ``fwd_valid``) at its first offsets and the
       block held at the rest. With the taps, the eviction decision comes at
       the offset's edge
   * - ``fwd_hold_drain``
     - probe
     - DRAIN written at the answer; the two partial blocks beside the probed
       one are filled within the hold, so drain all has reached the core,
       and the probed block's sector write comes after it
   * - ``fwd_wait_threshold``
     - probe
     - answered within 2,000 cycles of the first copy's retire with the
       second entry's line
   * - ``fwd_newer_copy``
     - probe
     - the block's only copy in flight, its write response held, timeout 1;
       a full write of line 0 and then lines 1 to 3, swept from 0 to 7 edges
       after the response's handshake. Writes that reach the bank before the
       retire open a copy held on it and are in the answer; from the first
       write left out of the answer on, every answer is a hit with mask 0.
       Both must occur. At the first such write (the one that meets the
       retire), the new copy's sector write is open at the answer and the
       bench takes the answer as FM4's (forwarding model, FM4). With the
       taps, that write reaches the match stage in the retire cycle
   * - ``fwd_held_copy``
     - probe
     - the counterpart of FM4: a write of line 1 before the probe opens a
       copy held on the one in flight, and more lines follow the probe,
       timeout 1 and B of ID 1 held back 300 cycles. The probe of line 0
       answers mask 0 and the probe of line 1, whose held copy is full,
       answers its line; neither is FM4's, and the held copy's sector write
       comes after the hold
   * - ``fwd_retire_reuse``
     - probe
     - the write of another block 2 edges before to 2 after the write that
       met the retire in ``fwd_newer_copy``; mask 0 every time. With the
       taps, the write reaches the match stage at the offset from the retire
   * - ``fwd_hold_every_entry``
     - probe
     - bank 0's probed block written behind 0 to 13 blocks of the bank, so
       that it takes entry 0 to 13; up to 11 of them wait in flight with
       their write responses held, and the rest are written just ahead of
       it. At its first line, all the blocks ahead are unacknowledged. The
       probe's handshake 38 edges after that of its last line, timeout 40
       expiring 2 to 7 edges after the lookup; memory decodes the block at
       ``fwd_valid`` and on each of the next 64 edges, and its sector write
       comes more than 64 and at most 104 edges after ``fwd_valid`` (87 in
       each). With the taps, a lookup must find the block open in each of
       entries 0 to 13, and its eviction decision comes 65 to 72 edges after
       ``fwd_valid`` (69 in each)
   * - ``fwd_reset_after_hit``
     - core_reset
     - the first reset edge one edge after the answer, at it and one edge
       before it, timed by the latency of a hit measured in the same run;
       the bus is 0 from that edge

Entries are allocated lowest first. A write is issued only while
``in_stop`` is low, and the two writes already past the issue decision
still reach the bank after it rises. A bank therefore allocates at most 14
entries, and entries 14 and 15 are never taken, because the two reserve
entries kept for repeater stages (protocol_models.rst, Pipeline model)
cover stages that the spine does not have. ``fwd_hold_every_entry`` stops
at entry 13 for that reason.

The workload run probes blocks that its streams have just written, one
probe at a time, over the whole raw stream and the first 44 blocks of each
2:1 stream. A probe and its close each take the input stage's one issue
slot, and the 2:1 stream needs every slot. With probes inside the measured
2:1 window (a probe every 40 cycles) the figures were 4.167 and 4.209, so
they are kept out of it.

Results
-------

``make final-bench`` at commit ddba2dd, on the final sources with the bench
of run 022 (runs/022_final_bench.rst):

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Run
     - Result
     - Figures
   * - ``+test=workload``
     - pass
     - 4.000, 8.000 and 4.062 cycles a block (the long stream starts on a
       dirty row in every metadata set), 16 lanes, 62 probes, longest
       uncontended write 5 cycles
   * - ``+test=probe +seed=4``
     - pass
     - 273 probes, 80 probe rows checked against the model, 69 directed
       cases; ``fwd_stream_slot`` and ``fwd_empty_strobe`` found a stream
       delaying the read at 4 of their 8 offsets and the later write in the
       answer at those 4, ``fwd_hold_slow_meta`` waited at offsets -1 and 0
       and held at 1 to 4, ``fwd_newer_copy`` had the write in the answer at
       0 and 1 edges after the response and mask 0 from 2 on, with the taps
       ``fwd_hold_every_entry`` reached 14 of 16 entries; 6 answers taken as
       FM4's, all in ``fwd_newer_copy``. 54,092 cycles against 43,504 before
       run 022
   * - the random runs
     - pass
     - probes right behind a write of their line, answered after a sector
       write of their block was acknowledged, with that write in the answer:
       merge 117, 15, 116; backpressure 64, 28, 60; mixed 157, 80, 130;
       core_reset 24, 6, 23; fabric_reset 15, 4, 14; probe 99, 19, 94. No
       answer of the random traffic was FM4's
   * - the other runs
     - pass
     - longest uncontended write 5 cycles in each

``signoff run signoff/final/cwa_top.toml --only lock,design,bench`` passes
all twelve runs in Verilator, 52 s with the build (16 of 16 items) and 15.6 s
of simulation. The longest run is ``evict`` at 3.7 s and the probe run takes
2.2 s, within the design's 9 s a run. Without the taps, each directed case
says which of its white-box checks are off and runs its port checks.
``signoff run signoff/final/cwa_top.toml --only mutants`` at commit ddba2dd
catches 27 of 30 mutants over all modules and 19 of 20 in control logic, as
in the release, with the same survivors (#4, #14, #26 and #97).

Each check was seen to fail on a copy of the final sources with one fault.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Fault
     - Checks that failed
   * - written flag taken at read time (F1)
     - forwarded line (probe, workload), ``fwd_write_behind_1``,
       ``fwd_stream_slot`` at every offset
   * - no skip of the SRAM write register's row
     - read-slot timing of both ``fwd_stream_slot`` cases, and the bank's
       assertion on a read and a write of one row
   * - hold cleared at the bank's answer
     - eviction hold (merge, probe, fabric_reset, inflight, mixed),
       ``fwd_hold_slow_meta`` offsets 1 to 4, ``fwd_hold_drain`` (written
       34 edges after ``fwd_valid``)
   * - no reset of the ``fwd_data`` and ``fwd_mask`` port flops
     - bus between answers at the first reset edge in every run, and
       ``fwd_reset_after_hit``
   * - probe close one cycle late
     - probe close, in every run with a probe
   * - forwarding read one cycle later
     - 14th-edge latency of the directed cases
   * - no wait for an in-flight copy
     - memory at a hit, eviction hold, ``fwd_wait_threshold``,
       ``fwd_hold_slow_meta``, the fill run's probe, the in-flight and
       error runs' probes
   * - recorded entry read after its retire
     - forwarded line, ``fwd_retire_reuse``, ``fwd_wait_threshold``, the
       probes of the fill, in-flight and error runs
   * - answer without waiting for the metadata row
     - memory at a hit, the metadata run's write-back check
   * - line and mask not passed to the port
     - every forwarded-line check of the probe, metadata and in-flight
       runs
   * - ``fwd_hit`` held at 0
     - miss of a buffered block, the directed cases' hit, bus between
       answers
   * - bench timing offsets moved (the bench before run 022, whose cases
       were timed by fixed offsets)
     - read-slot offset search, eviction edges of ``fwd_hold_slow_meta``,
       answer edge of ``fwd_reset_after_hit``
   * - written flag set only by a write with a nonzero strobe
     - ``fwd_empty_strobe`` at stream offsets 2 to 5; in run 022 also
       without the taps, as no offset with the later write in the answer
   * - retire also takes the entry that the later write opens, with the
       write in the captured flag (after run 022)
     - with the taps, the retire edge of ``fwd_newer_copy`` (the first write
       left out of the answer reached the match stage one edge after the
       retire) and of ``fwd_retire_reuse`` at all five offsets. Without the
       taps all twelve runs passed, because at the ports the fault looks like
       a retire one edge later and the sweep found the first write left out
       at 3 edges instead of 2. With the flag left clear,
       ``fwd_newer_copy`` failed with and without the taps (the new copy not
       part way into memory at the answer). Before run 022
       ``fwd_newer_copy`` failed on both, with mask all ones on the first
   * - no forward hold on the copy taken at a retire (run 022)
     - memory at a hit, as a copy with later writes gone to memory before
       the answer, in the mixed (8 answers), backpressure (2) and probe runs
       (``fwd_newer_copy`` at 0 and 1 edges, ``fwd_held_copy`` with the full
       copy); with the release's exemption these 11 answers and the two
       rounds passed. The eviction hold failed seven runs under either rule,
       and five with the release's bench
   * - forward hold set only when the probed line has a write (run 022)
     - eviction hold after hits with mask 0 (merge, probe); the release's
       bench, which held only hits with a mask other than 0, passed all
       twelve runs
   * - probe issued past an older write to its bank that waits in the input
       stage (run 022)
     - forwarded line in the merge run at a probe right behind a write, and
       in the workload run; with the taps, the issue order in seven runs.
       Without the taps the release's bench failed the workload and probe
       runs only
   * - one more register on the retire path, an internal pipeline one edge
       longer (run 022)
     - none: ``fwd_newer_copy`` found the first write left out of the answer
       at 3 edges after the response instead of 2, and ``fwd_retire_reuse``
       swept around it. The release's bench failed ``fwd_newer_copy`` (mask
       all ones) and ``fwd_retire_reuse``'s retire edge
   * - entry 8 never decoded as the entry allocated last (bank mutant
       #23, written by hand)
     - no fill of a block written as four full lines, in the in-flight
       run (the block taken last into entry 8 is filled)
   * - hold flag of entry 11 never set (bank mutant #8, written by hand)
     - eviction hold in ``fwd_hold_every_entry`` with 11 blocks ahead (the
       sector write 12 edges after ``fwd_valid``), and with the taps its
       eviction decision 4 edges before ``fwd_valid``. The same fault on
       each of entries 0 to 13 failed the case at that entry, and on entry
       14 or 15 passed the whole run
   * - entry reserve of 5
     - entry reach of ``fwd_hold_every_entry``, which found the block in
       entries 1 to 3 instead of 11 to 13

The four-state simulation (``make four-state-sim`` with ``FOUR_STATE_RTL``
set to the final sources) passes on the final RTL and reported
``fwd_mask`` unknown with the port flops' reset removed.
