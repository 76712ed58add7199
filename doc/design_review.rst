=========================
Sinter-CWA design review
=========================

The design was reviewed against the requirements before any RTL was written.
Each finding below has a failing case worked through the design, and the
specification contains its fix. A finding stays open until the test or run
that covers it exists and passes. Bench runs are those of the top-level
testbench listed in ``designs/cwa_top.json`` and are named by their
``+test`` value. Runs marked "open" belong to a later stage of the work,
which is named.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Valid and dirty bits of the metadata cache were kept in the tag SRAM,
       which starts with arbitrary contents. From an all-ones start every
       set looks valid and dirty, so the first miss writes 16 reserved
       codes back to a wrong address.
     - high
     - Valid and dirty are 512 flops reset by ``rst_n``. The tag SRAM holds
       tags only.
     - bench run test=metadata (the first update after reset reads its row
       and writes nothing back), and the sign-off command's gate-level
       simulation in the whole run of runs/014_closure.rst, which passed
       every bench run on the top's synthesized and routed netlists from an
       all-ones start and from three random starts
   * - R2
     - Toggle-based crossings capture on either edge. ``hresetn`` alone
       flipped the toggle and loaded the default configuration into the
       core in mid-traffic, ``rst_n`` alone lost a programmed value when the
       toggle was back at 0, and the ERROR window after a core reset was
       given in the wrong clock domain.
     - high
     - Four-phase request and acknowledge, captured on the rising request
       only. The ``hclk`` copies of core status are cleared during a core
       reset, and the ERROR window is given in ``hclk`` cycles from each
       ``rst_n`` edge. Since S4 the fabric side resends the whole
       configuration after every core reset, which is the only capture a
       reset causes.
     - bench run test=fabric_reset (``hresetn`` alone in mid-traffic, core
       configuration unchanged until the next register write, a register
       write in the first cycle after the reset ends) and bench run
       test=core_reset (``rst_n`` alone in mid-traffic after two writes of
       each of two registers, value in effect equal to the read-back,
       core-domain accesses at the first ``hclk`` edge after each ``rst_n``
       edge and at the third after the release). The same runs release the
       two resets in both orders (part power_up of test=fabric_reset), pulse
       each reset for its minimum width in mid-traffic (short_pulse of
       test=core_reset, fabric_pulse of test=fabric_reset), and assert
       them with ``test_mode`` high (part test_mode of test=core_reset).
       Since commit f406186 a core that holds no configuration asks for
       one itself, so the resend no longer rests on the fabric side seeing
       the core reset.
   * - R3
     - A metadata read answered with SLVERR or DECERR was installed and
       marked dirty, and its later write-back overwrote the codes of 15
       blocks that were never touched.
     - high
     - A metadata read with an error is never installed and its set stays
       invalid. The code update is dropped with a sticky bit and the block
       retires.
     - bench run test=metadata (SLVERR on a metadata read, sticky bit set,
       no write-back of that set, the code memory held before kept) and
       bench run test=errors (every error response and a reserved code)
   * - R4
     - ``cw_ready``, ``cr_ready`` and the AXI valids were plain
       synchronous-reset flops, so they stayed high for one edge into a
       reset and a write could be taken and lost.
     - medium
     - These outputs are ANDed after their flops with the synchronized
       reset, which asserts asynchronously.
     - testbench assertions in every bench run that no ``cw_``, ``cr_`` or
       AXI4 handshake completes while ``rst_n`` is asserted and that
       ``cw_ready``, ``cr_ready`` and the AXI4 valids are low in it,
       exercised by bench run test=core_reset
   * - R5
     - With ``scan_en`` held at 1 in the flow, the timer sees no clock
       through the clock gates, so hold on shift paths is never repaired,
       while sign-off still times them.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off modes set them by case analysis.
     - the whole sign-off runs of runs/012_signoff_runs.rst and
       runs/014_closure.rst, whose hold slack in mode ``shift`` at FF is
       positive at every level
   * - R6
     - The threshold counted in-flight entries, so a raw stream evicted
       blocks with one line written. Each needed a fill and a second
       stream, far above 8 cycles a block.
     - high
     - The threshold compares open entries only, evicts one block per
       crossing and never takes the entry allocated in the same cycle.
     - bench run test=workload (block-cycle figures printed against their
       limits, no fill read on the full-block streams), figures in
       runs/007_workload.rst
   * - R7
     - A write to an in-flight block was held in the in-order input stage,
       which stopped all four banks for a whole retire latency.
     - medium
     - A write to an in-flight block opens a second entry, held from
       eviction until the first copy retires. Order is kept per bank and
       the second skid entry can pass a stopped head. Banks stop the input
       stage with ``in_stop`` and an entry reserve instead of an input
       queue.
     - bench run test=inflight (a rewrite of an in-flight block in one bank
       while writes to the other banks go on without a stall), with the RTL
       assertions of the 7-cycle write bound active in every bench run
   * - R8
     - At 2:1 the sectors fill every W cycle, so on a stream beyond the
       1 MiB reach of the metadata cache each metadata write-back costs a
       beat, about 4.06 cycles a block.
     - medium
     - The cost is stated in the interface (Throughput). The measured
       streams stay within the cache reach, and a long-stream figure is
       printed.
     - bench run test=workload prints ``block_cycles_2to1_long`` for a long
       stream that starts with a dirty row in every set, and fails above
       4 x 65/64 (4.062 at commit 91f19c1, specification.rst, Block rate).
   * - R9
     - An 80 um spine could not carry its buses. About 2,900 nets crossed
       between the bank pairs in the final revision against about 2,200
       routable tracks, and the base revision hid the return's demand.
     - high
     - The probe return is reduced 2:1 within each pair like the eviction
       stream, each bank keeps a third of its M6 tracks free as a band
       along its spine edge, and the spine is sized for the final
       revision's buses.
     - runs/013_spine_final_demand.rst: the placed top routes globally
       with no overflow with 16% of the spine's M4 and M6 taken off for the
       final revision's extra nets. On the final placement of this
       revision the same model leaves one track of overflow on one M4
       gcell edge near the south banks' pin edge, and none without the
       reserve (runs/014_closure.rst). closed: the final revision's placed
       top, with its own netlist and no modelled reserve, routes globally
       with no overflow, with 1,397 of the spine's 1,665 M4 tracks and 797
       of its 1,248 M6 tracks crossed (runs/019_final_layouts.rst)
   * - R10
     - The bank outline had no room for a credit queue of 3 or 4 entries of
       about 610 bits. Cell densities were mixed, and with the old
       utilization definition 8% more logic gave 52% and not 54%.
     - high
     - No input queue (entry reserve instead). Utilization is cell area
       over the core less the SRAMs, and every outline is derived from the
       first synthesis with room for SRAM hold buffers.
     - runs/001_first_synthesis.rst (cell and area counts per level), the
       outlines derived from it (runs/003_bank_placement.rst,
       runs/004_codec_placement.rst), ``flow/check_floorplan.py``
       (utilization of the placed bank and codec, run by ``mk/ci.sh``) and
       the own utilization check of doc/own_checks.rst (starting 49.90% in
       the bank and 49.80% in the codec, runs/010_partition_routes.rst)
   * - R11
     - Reserved M6 bands over the SRAM row left the SRAMs fed through thin
       M5 straps, with a drop of 5.4% against the bank's 1% share.
     - medium
     - The band moved to the spine edge and M6 straps cross the SRAM row.
     - closed: sign-off read 1.23% (VDD) and 1.24% (VSS) on the routed
       bank, and 1.19% and 1.08% once its M5 straps were widened to
       0.312 um (runs/012_signoff_runs.rst), at the register files' clock
       drivers in the SRAM row. With M2 rails over the M1 rails the bank's
       whole run reads 0.59% and 0.58% (runs/014_closure.rst).

Second review
-------------

A second reading of the plan raised five cases. Each has a directed check in
the bench run named, which runs on every commit in the sign-off command's
bench check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 20 40

   * - ID
     - Case
     - Outcome
     - Covered by
   * - S1
     - A code that lived only in a dirty metadata row was lost at a core
       reset after drain all, and a reader of memory after a probe answer
       still found the old code.
     - fixed: a probe is answered only once its block's row is clean in
       memory, and drain all writes back every dirty row before BUSY falls
     - bench run test=metadata (the memory's row holds the block's code at
       every probe answer, hit and miss, and after drain all; a block
       decodes correctly after drain all and a core reset)
   * - S2
     - A fill line and a cache write could need a bank's single SRAM write
       port in the same cycle.
     - already handled: the input stage issues no write to a bank while a
       fill line for it is in the first fill stage
     - bench run test=fill (fill lines for three partial bank-0 blocks
       under back-to-back writes to open bank-0 blocks, SRAM write counts
       and memory image checked) and the RTL assertion that no fill shares
       a cycle with a write
   * - S3
     - One eviction per threshold crossing could leave a bank full with
       nothing in flight until the timeout.
     - already handled: trigger 1 is a level, and trigger 5 evicts while
       ``in_stop`` is high and nothing streams
     - bench run test=evict (thresholds 8, 13 and 16 with the timeout off,
       writes to new bank-0 blocks, no stall of more than 256 cycles)
   * - S4
     - After a core reset alone the core ran on the reset-value
       configuration while AHB read back the programmed one.
     - fixed: the fabric side resends the whole configuration after every
       core reset, and ``cw_ready`` and ``cr_ready`` stay low until the
       core has captured it
     - bench run test=core_reset (ENABLE 0 survives a core reset, metadata
       only under the programmed base, core resets during a transfer)
   * - S5
     - A fabric reset during a configuration transfer could load mixed bits
       into the core.
     - already handled: the held data loads only with the request and
       acknowledge low and is not reset; request and acknowledge now also
       survive ``hresetn``, so a started transfer completes
     - bench run test=fabric_reset (``hresetn`` swept over 3 ``hclk``
       cycles of a META_BASE write, the old or the new base and never a
       mix) and two RTL assertions on the held data

The findings of the two protocol models, each with its decision and the
test that covers it, are listed in doc/protocol_models.rst.

Final revision
--------------

The final revision's forwarding change was reviewed in the same way before
its RTL was written, with the base revision's specification and interface as
the description of what it changes. Each finding below has its failing case,
and the fix is now in the specification (Final RTL drop) and the interface
(Forwarding response, final revision). The directed cases named here do not
exist in the base revision's bench. They are to be added by the final
revision's bench patch and run on the final revision's bench, which
``make final-sources`` assembles, and each finding stays open until its
cases pass there. A case named "x in run y" is case x of the bench run with
``+test=y``.

F1 Written flag applied after the SRAM output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity high. A forwarding read masked by the line's written flag as it
stands after the SRAM output can return another block's data. Entry 0 held
block C, whose line 1 was fully valid with bytes 0xCC, and now holds block B.
A probe of B line 1 is accepted in cycle 0 and a write of B line 1 with
strobe 0x1 in cycle 1. The write sets the flag at the end of cycle 4 and
writes the valid row at the end of cycle 6, so a read in cycle 5 or 6 finds
the flag set over C's row and answers mask all ones with 0xCC, where the
answer is mask 0. A read in cycle 3 misses a write accepted just before the
probe.

The fix captures the written flag in the capture cycle and masks the read
with that copy. The read is taken no earlier than three edges after the bank
input register, and never on an edge on which the SRAM write register holds
the probed row.

Covered by, in run probe: fwd_write_behind_1 and fwd_write_behind_2 (the
case above with the later write one and two cycles behind the probe, on an
entry that held a fully valid line of another block, answer mask 0),
fwd_write_ahead_1 (a write of the line accepted one cycle before the probe
is in the answer), fwd_stream_slot (a stream of another block of the bank
whose last read falls on the first read slot, and a write one cycle behind
the probe to a line that had no write before it, answer mask 0 with the read
one edge after that write), fwd_stream_slot_written (the same with the line
written before the probe, answer holding the later write too),
fwd_partial_line (a line with 5 of 64 bytes written, mask and data exact,
zeros outside the mask) and fwd_empty_strobe (a line reached only by a write
with a strobe of zeros, from the forwarding model's finding FM1). The
reference model checks ``fwd_data`` and ``fwd_mask`` of every answer in
every run, and the bank's assertion against a read and a write of one row in
one cycle stays on. The forwarding model finds the failing case when the
flag is taken at the read (doc/protocol_models.rst, Forwarding model).

F2 Eviction of the probed entry after the read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity high. Without the drain, an answer no longer means that memory
holds a consistent block. A probe reads open entry 2 of block B in cycle 3,
the timeout evicts entry 2 in cycle 4, its sectors are acknowledged at about
cycle 120, and its code update waits behind a metadata miss until about
cycle 210, while ``fwd_valid`` leaves at about cycle 9. The cache controller
then reads B's new sectors under B's old code.

The fix keeps the probed open entry from eviction while the probe is
outstanding and for 64 cycles after the answer has left the top, and the
eviction picks another victim. The bank learns of the answer through a probe
close that the input stage sends in the cycle after ``fwd_valid``, because
the top's answer waits for a metadata write-back of unbounded length.

Covered by, in run probe: fwd_hold_slow_meta (B and ID 3 responses of
metadata transfers held back by 300 cycles, the timeout set to expire one
cycle before, at and one to four cycles after the lookup, one run of the
case per offset; at every ``fwd_valid`` and on every edge of the following
64, memory's code for the block decodes memory's sectors to the reference
image) and fwd_hold_drain (drain all set in the cycle after the answer, the
probed block's sector write not before the 64th edge after ``fwd_valid``).
The forwarding model finds a copy of the probed block reaching memory within
the window when the hold ends with the bank's answer, and fwd_newer_copy
covers the stated exception (doc/protocol_models.rst, Forwarding model,
FM4).

F3 Wait rule of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. The base revision's wait hangs or reads a reused entry once
the drain is gone. In the first case, with THRESHOLD 2 and TIMEOUT 0, B's
second entry opens while the first is in flight, a probe records both, the
first retires, and the second, alone under the threshold, never retires, so
the probe and ``cr_ready`` stall until a reset. In the second case, B is only
in flight, in entry 0. Its retire and a write to C that takes entry 0 meet in
one cycle, and the forwarding read of the recorded entry returns C's line.

The fix records only in-flight entries for the wait. At their retire the
block's open entry is taken again and read, or the answer carries
``fwd_mask`` = 0 when there is none, and a retired entry is never read.

Covered by, in run probe: fwd_wait_threshold (the first case, answer within
2,000 cycles of the first copy's retire, carrying the second entry's line)
and fwd_retire_reuse (the second case, with the write to C swept over the
cycles from two before to two after the retire at the bank, one run per
offset, answer ``fwd_mask`` = 0 every time). The forwarding model finds the
first case as a deadlock when the wait also records the open entry, and a
wrong answer when the recorded entry is read after its retire
(doc/protocol_models.rst, Forwarding model).

F4 Flops for the forwarded line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. The bank's four points from 50% to 54% are 196 um²
(core less SRAMs 4,793 um²), and 576 dedicated forwarding flops with their
port buffers take about 227 um² before any multiplexer, so the bank would
start near 54.6% and route near 62%.

The fix drives ``fwd_data`` and ``fwd_mask`` from the bank's ``ev_`` output
flops, which a stream and a forwarding read never load in the same cycle,
and stands the return's last 2:1 at the spine's west end.

Covered by: synthesis and placement of the final bank with the utilization
check at 54% and the floorplan check, recorded in runs/ when the final
revision is built, and the top's global route with the final netlist, which
also closes R9. In run probe, fwd_stream_slot and the workload run on the
final bench check that a stream next to a forwarding read keeps every
``ev_valid`` line and answer intact.

F5 Forwarding outputs without a reset value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity low. ``fwd_data`` and ``fwd_mask`` had no reset value. After a hit
and a core reset the output flops kept the old line, and at power-up they
were unknown, against the interface's rule that outputs are 0 from the first
edge.

The fix loads the port flops with zero in every cycle without an answer and
clears them in a core reset, so they are 0 whenever ``fwd_valid`` is 0.

Covered by: fwd_reset_after_hit in run core_reset (a hit answered one cycle
before ``rst_n`` falls, ``fwd_data`` and ``fwd_mask`` 0 from the first edge
of the reset), the bench's check in every run that both are 0 whenever
``fwd_valid`` is 0 or ``fwd_hit`` is 0, and the four-state simulation of the
final revision with ``fwd_data`` and ``fwd_mask`` among the outputs that must
be known after reset.

Status
~~~~~~

The final revision's bench (``make final-bench``) runs every case named
above, and all twelve of its runs pass. fwd_empty_strobe (F1) and
fwd_newer_copy (F2), from the forwarding model's findings FM1 and FM4, are in
run probe. Each was seen to fail on a fault made in a scratch copy of the
final RTL: fwd_empty_strobe when the written flag is set only by a write
with a nonzero strobe, or when the forwarding read comes one edge later, and
fwd_newer_copy when the retire also takes the entry that the later write
opens. Since run 022 the cases are timed by the ports, and fwd_newer_copy
sweeps its write over the retire. At the ports the last fault looks like a
retire one edge later. Made again after run 022, with the write in the
answer, it failed only the checks of the retire edge through the taps, in
fwd_newer_copy and fwd_retire_reuse, and passed every run without them
(runs/022_final_bench.rst). fwd_empty_strobe was seen to fail on its fault
again in run 022, with and without the taps. F1, F2, F3 and F5 are covered by their passing cases and the
four-state simulation of the final RTL. For F4, the final bank
starts at 51.24%, below the 54.6% that the finding feared, and the final
top's global route has no overflow (runs/019_final_layouts.rst).

Release 1.1: SRAM clock gating
------------------------------

The clock gating of the SRAM pins and the rework of the top's clock were
reviewed against the requirements before the change, with the built
design's RTL, flow and run records for facts. Each finding stays open until
its test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An x1 clock gate cannot drive a macro clock pin. The pin loads 25 fF,
       so the gate's output slew is 152 ps at FF, 224 ps at TT and 364 ps at
       SS, beyond the sign-off clock slew limit, the gate's own 320 ps
       ``max_transition`` and the macro's characterised 227 ps.
     - high
     - The tree stage swaps the 74 SRAM gates to ``ICGx8DC_ASAP7_75t_R`` and
       stands each beside its pin (29 ps of slew at TT at 23 fF by the cell's
       table).
     - the sign-off command's electrical and clock checks at every level;
       the own clock reports give the SRAM pins' latency at SS and FF
   * - P2
     - Balancing the gate's clock input puts each macro pin one gate delay
       late, about 83 ps at FF. With 50 ps of macro hold and 8 ps of
       uncertainty, 1,278 macro inputs a bank fail hold by about 80 ps
       before repair.
     - high
     - The tree is balanced at the macro pin, and the gates are fed from the
       trunk's level chosen by the arrival at the pins. The bank leads the
       pins by 35 ps at SS.
     - runs/028_sram_clock_gates.rst: pin arrival against the registers'
       mean and hold buffers by step before and after; hold at FF in both
       modes in the whole runs
   * - P3
     - The bank's tree script looked the files' leaves up by their pin nets
       after the tree was built. A script that traces through the gate
       would re-hang the pins on ungated nets and save nothing, with the
       bench still passing.
     - medium
     - The gate's clock pin is the file's sink and the net from gate to pin
       stays intact; ``checks/gated_macros.py`` counts the gated pins.
     - ``make signoff`` of every level; the check seen to fail on a pin moved
       to the clock port (CI step ``bank-gates-reject-ungated-file``)
   * - P4
     - Of the final return path's 1,728 ungated flops, 1,152 (``pair_data``,
       ``pair_mask``) already have a load enable, and the other 576 gated on
       "a line returns" would keep the line while ``fwd_valid`` is 0.
     - medium
     - The final netlist's registers were read first. ``fwd_data`` and
       ``fwd_mask`` are clocked through a ``cwa_clock_gate`` enabled by
       ``!rst_n | answer | fwd_valid``.
     - the final bench with the return path's assertion that both are 0
       whenever ``fwd_valid`` is 0; runs/030_return_gating.rst with the flop
       counts before and after
   * - P5
     - The plan's power estimate of 215 mW in the base revision was loose:
       397.9 less 183.8 is 214.1 mW, and the top's RAM gates save up to
       6.1 mW more.
     - low
     - The estimate is 208 to 214 mW base and 212 to 218 mW final.
     - ``make power-breakdown`` on the new layouts
   * - P6
     - The base read enable ``ev_grant_q | read_busy_q`` is not one
       register, and making it one would put logic between the port
       ``ev_grant`` and a flop, which the partition rule forbids.
     - low
     - The gate enable may be an OR of registers.
     - setup at SS on the enable-to-gate paths in both modes, read at
       placement and in the whole runs

Status
~~~~~~

P1, P3 and P6 are closed: the SRAM pins' slew is at most 41.4 ps at SS and
26.7 ps at TT, the gate count is checked on every bank and top netlist and
was seen to fail on a pin on an ungated net, and the worst enable setup
slack is 78.0 ps (final bank, routed, SS; runs/028_sram_clock_gates.rst).
The estimate of over 400 ps held at placement in the base revision only:
the final bank's forwarding read makes its read enable 160.3 ps at
placement. P2 is closed with the bank's pins 35 ps ahead of the registers
at SS, which cost 428 hold buffers a bank in the base revision and 619 in
the final one, not the 3,600 feared. P4 is closed by the port flops' gate
and the final bench (runs/030_return_gating.rst); ``pair_data`` and
``pair_mask`` stay ungated. P5 and the figures of the whole runs are in
runs/032_power_breakdown_1_1.rst and runs/033_clean_signoff.rst.
