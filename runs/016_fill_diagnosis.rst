Fills of full blocks
====================

A bench run was seen to fill a full block in bank 3 after a drain. The block
is 0x0020082f in run ``+test=fill +seed=2``, the last of the twelve full
blocks that the fill test writes into bank 3 before it drains them. Its four
lines were accepted on ``cw_``, but the bank took the block as three lines,
so the fill was of a partial block and is correct under
doc/specification.rst (Eviction, Fill) and the DRAIN field of
doc/interface.rst (CTRL). No RTL change was needed.

Cause
-----

The first line of the block allocated entry 11 of ``u_bank3`` and left four
entries free, so ``in_stop`` rose and line 3 waited in the input stage. The
bench saw every write accepted and set DRAIN, and drain all took entry 11
while line 3 still waited. Line 3 then opened entry 0, held on entry 11, and
each entry went to memory as a partial block with a fill of its own. The
signals below come from the simulator's VCD dump of cycles 2,900 to 3,500 of
that run, with a scratch module outside the repository packing the entries'
written flags (``written_q``) into one vector. Cycles are the bench's
``cycle`` count, and times are those of the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Time (ns)
     - Signals
   * - 3,240
     - 2,876.7
     - line 3 (``cw_addr`` 0x20082fc0) accepted, line 2 issued to bank 3
   * - 3,241
     - 2,877.6
     - ``u_bank3.u_entries.in_stop_q`` = 1 with four entries free, and line
       3 waits in the input stage (``u_input_stage.slot_valid`` = 10)
   * - 3,255
     - 2,890.0
     - ``u_bank3.u_victim.drain`` = 1, one victim a cycle from entry 2 on
   * - 3,264
     - 2,898.0
     - ``victim`` = 0x0800 (entry 11), written flags of entry 11 = 0111
   * - 3,269
     - 2,902.4
     - ``in_stop_q`` = 0, line 3 issued, entry 0 open from cycle 3,272 with
       written flags 1000 and ``held_q[0]`` = 1
   * - 3,320
     - 2,947.7
     - ``u_codec.ln_line_q`` = 3 for entry 11 with ``ln_mask_q`` = 0, so
       ``block_partial`` = 1
   * - 3,329
     - 2,955.7
     - fill read, ``m_axi_arid`` = 2, ``m_axi_araddr`` = 0x20082f00
   * - 3,338 to 3,344
     - 2,963.7
     - four fill lines to entry 11, which streams again at 3,352 with
       written flags 1111 and is encoded
   * - 3,375
     - 2,996.6
     - entry 11 retired, ``victim`` = 0x0001 (entry 0, under drain)
   * - 3,386 and 3,395
     - 3,006.3
     - ``block_partial`` = 1 for entry 0, then the second fill read of
       0x20082f00 at 3,014.3 ns

Splits of the same kind cause 88 of the 92 fill reads of run
``+test=workload``, all in zero blocks written as four full lines: 30 in the
256 blocks written before the long stream and 58 in the blocks that the final
check writes into every metadata set in use. The other 4 are the run's
partial blocks. One of the 30 was traced in the same way. The metadata misses
slow the retires, so every older entry of bank 0 was waiting or held, and
trigger 5 (``in_stop`` with nothing queued or streaming) took the block being
written. Lines 0 to 2 of block 0x04000740 issued at cycles 5,514 to 5,516,
``in_stop_q`` rose at 5,517 (4,898.7 ns), and the victim in that cycle was
entry 6, whose written flags read 0001. Line 1 merged in the decision cycle
and belongs to the evicted block (flags 0011 at 5,518). Line 2 reached the
match stage a cycle later and opened entry 12, held on entry 6.

Check
-----

The reference model now judges every fill read (ID 2) when the block's next
version is seen: its sector write, a later fill read or an idle point, where
that version is all zeros. The filled block's writes are taken as the fewest
pending writes that give the version, and a fill whose writes cover all 256
bytes fails the run. A span that passes through an all-zero state is not
judged, because it can hold an earlier version that sent no sector write.
Each run prints how many fill reads it judged (commit d0176e0).

The check was seen to fail on a scratch copy of the RTL whose codec took
every other full bank-3 block as partial. The message was of the form::

    ERROR: cycle 1365: fill read of block 0060000f, which was full when it left its bank: its first 11 writes since its last sector write cover every byte

.. list-table:: The twelve runs in the simulator
   :header-rows: 1

   * - Bench
     - Committed RTL
     - Scratch fault
   * - without the check (commit 9db442d)
     - 12 pass
     - 4 fail (workload, fill, evict, backpressure), on counters, the 2:1
       rate and the drain order
   * - with the check (commit d0176e0)
     - 12 pass, 1,918 of 1,960 fill reads judged, both fills of 0x0020082f
       partial (3 writes, then 1)
     - 11 fail on the new check, errors alone passing

The sign-off bench (``signoff run signoff/cwa_top.toml --only bench``)
passed all 16 items in 34.2 s on commit 9db442d and in 33.3 s on commit
d0176e0, run one after the other, and each run judged as many fill reads in
Verilator as in the simulator.

Unchecked
---------

Of the 42 fill reads not judged, 21 belong to blocks whose next version was
cut off by a core reset, 14 to spans with an all-zero state and 7 to versions
equal to memory's old contents. A fill from a zero-coded version reads no
sectors, so the port shows no fill and the check cannot see it. The FILLS
counter is compared exactly only where a test knows the count.

A split costs a fill read of up to eight beats and one more sector write.
The statement that a full-block stream causes no fill (doc/interface.rst,
Throughput) holds only while the bank stays above its entry reserve and no
drain meets a block with lines still in the input stage.

Split by the stop trigger
-------------------------

Commit a056731 added a port-level check: a block whose four lines arrive as
consecutive writes with every strobe bit set must never be filled, unless a
drain, a probe, a timeout or a threshold that can evict a block part way met
it. On the committed RTL run ``+test=workload`` failed it with 81 fill reads
in fault, the first at cycle 5,552::

    ERROR: cycle 5552: fill read of block 04000740, written as four full lines from cycle 5503, with no drain, probe, timeout or threshold that could evict it part way
    blocks written as four full lines: 5386, fill reads in fault: 81, let pass after a drain 7, probe 0, timeout 0, under the threshold 0

These are the splits traced above. Trigger 5 took the oldest eligible
entry, and with every older entry waiting or held that was the entry of the
block being written.

A first fix, on another branch, let trigger 5 fire only while no entry was
QUEUED, STREAM or WAIT. It removed the fills but was rejected. With
THRESHOLD above 12 a bank evicts almost only from its entry reserve, and a
stopped bank then had one block in flight at a time. That variant's figures,
with THRESHOLD 13 or 16 and TIMEOUT 0, were 17.365 cycles a block at 2:1
(7.344 before) and 20.807 raw (9.568 before), and the evict run's longest
``cw_ready`` stall rose from 115 to 205 cycles. It also lost bank mutant
#25 (bit 24 of a tag write port stuck at 0), which only the split had
caught, so the bank scored 25 of 30 against a bar of 85%.

The fix (commit 9332a0e) keeps trigger 5 as it was, but holds it back while
the oldest eligible entry is the entry allocated last, which the age matrix
gives as the entry that every other entry is older than. A stopped bank
with nothing in flight has at least 12 open entries and none held, so the
trigger then always finds an older one. Otherwise an entry in flight
retires without any write to the bank and frees it. The change is one
15-input AND per entry beside the existing oldest-entry search and one AND
on its result. In a synthesis of the bank at SS with ideal clocks and no
wires, read in the static timer, the worst path from the age matrix has
148 ps of slack (216 ps before) and the worst into ``over_threshold_q`` 95 ps
(99.6 ps before). The bank's worst endpoint is elsewhere and is unchanged.

.. list-table:: Fill reads, the twelve runs in the simulator
   :header-rows: 1

   * - Run
     - Before (a056731)
     - After (9332a0e)
   * - workload
     - 92 (81 in fault, 7 after a drain), BENCH FAIL
     - 8 (none in fault, 4 after a drain), BENCH PASS
   * - merge, fill, evict, probe, metadata, backpressure, errors,
       core_reset, fabric_reset, inflight, mixed
     - 258, 38, 326, 99, 3, 362, 3, 43, 243, 1, 492
     - the same, with the same cycle counts, BENCH PASS

The workload run prints the same figures before and after::

    FIGURE block_cycles_2to1 4.000
    FIGURE block_cycles_raw 8.000
    FIGURE block_cycles_2to1_long 4.002
    FIGURE codec_lanes 16

The sign-off bench passed at every level on 9332a0e: top 16 of 16 items in
29 s, bank 15 of 15 in 30 s, codec 15 of 15 in 33 s, with the same figures.

A scratch copy of the bench, not committed, set THRESHOLD and TIMEOUT at
the start of the workload run. Its own 2:1 limit then fails the run, and
the figures were read from its FIGURE lines.

.. list-table:: Workload streams with TIMEOUT 0, cycles a block
   :header-rows: 1

   * - THRESHOLD
     - RTL
     - 2:1
     - raw
     - 2:1 beyond 1 MB
     - Fill reads
   * - 13
     - a056731
     - 7.344
     - 9.568
     - 7.431
     - 116
   * - 13
     - 9332a0e
     - 7.344
     - 9.568
     - 7.414
     - 4
   * - 16
     - a056731
     - 7.344
     - 9.568
     - 7.431
     - 116
   * - 16
     - 9332a0e
     - 7.344
     - 9.568
     - 7.414
     - 4

The evict run's longest ``cw_ready`` stalls are unchanged at 148, 82, 115
and 82 cycles (THRESHOLD 8, 13, 16 and 16 with gaps of 0, 3, 0 and 3).

The pipeline model now passes over the entry allocated last in its in_stop
eviction. Both models pass: ``messages.m`` 1,060,040 states in 15 s, and
``bank_pipeline.m`` 2,580,183 states in 32 s (4,297,436 states in 54 s with
the old trigger, in the same session), with no deadlock and every cover
reached. A scratch copy that also passed over the oldest entry deadlocked
with two open blocks and ``in_stop`` high after 32,245 states.

The bank's mutants (``signoff run signoff/cwa_bank.toml --only mutants``,
305 s, on 9332a0e) fall below the bar::

    FAIL  mutants      1 of 2 items passed, 305 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
            note: survivor 23 (all): rtl/bank/cwa_bank_victim.sv:64: '~order_q[pair(candidate, other)]' stuck at 0, in the logic of u_victim.newest
            note: survivor 28 (all): in_block_q[24] stuck at 0 in 'memwr_v2', in the logic of u_entries.tag_q (Yosys's $memwr_v2, pin DATA, bit 24 of 30)

Survivor 28 is the tag bit that only the split had caught (#25 before the
change renumbered the draw). Survivor 23 is new logic: one term of the
entry-allocated-last decode held at 0, so that one entry can again be taken
by trigger 5 while it is the newest, and its workload run matches the
correct RTL cycle for cycle. The control draw keeps its earlier survivors
(91, 99 and 108). Neither survivor has a port-level check yet, so the bank
is below its bar on this branch. The top's mutant run was not finished.

Checks for survivors 23 and 28
------------------------------

Run 015 (Tests for the surviving mutants) is not on this branch, so its
rows for the two survivors are kept here. Both checks are new parts of
``+test=inflight +seed=10`` with THRESHOLD 31 and TIMEOUT 0, after the
run's held rewrite, and both see the design only at its ports.

Survivor 28 holds bit 24 of the tag that entry 12 stores at 0, so the
entry keeps a block 0x0400_0000 below its own. The first part stops bank 0
with twelve single-line writes, and the next write, which the stop lets
through, allocates entry 12 for a block with block-address bit 26 set. Its
partner with that bit clear is written line by line in turn with it, with
other content. Survivor 23 holds at 0 the age term of entry 12 in the
decode of entry 8 as the entry allocated last, so trigger 5 can take entry
8 while it is the newest. The second part frees entry 8 by a probe while
entries 9 to 11 stay taken, holds the sector-write responses of the blocks
in entries 8 and 0, and releases entry 8's once entries 0 to 10 are in
flight. A full block then takes entry 8 last and stops the bank before its
last line, with every older entry in flight, and the check that a block
written as four full lines is never filled sees a split of it.

.. list-table::
   :header-rows: 1
   :widths: 12 34 36 18

   * - Mutant
     - Change
     - Answer
     - Bench run
   * - bank #23
     - ``cwa_bank_victim.sv:64``, ``~order_q[pair(8, 12)]`` held at 0 in
       ``u_victim.newest``
     - caught, fill read of the block that entry 8 takes last
     - inflight
   * - bank #28
     - ``u_entries.tag_q[12]``, bit 24 of the write port held at 0
     - caught, sector write of the high block whose content matches none
       of its writes
     - inflight

Each check failed the inflight run in the simulator on a scratch copy of
the RTL with its mutation written by hand, and the committed RTL passes::

    ERROR: cycle 1757: sector write of block 04b00034 matches no prefix of its 4 pending writes: word 0 is 9d4a240e, the writes give d2eea4d6
    ERROR: cycle 2632: fill read of block 00b01030, written as four full lines from cycle 2593, with no drain, probe, timeout or threshold that could evict it part way

The inflight run grows from 1,865 to 3,878 cycles. The twelve runs pass in
the simulator with no fill read in fault. The bank's mutant check
(``signoff run signoff/cwa_bank.toml --only mutants -j 3``, 185 s) now
passes::

    PASS  mutants      2 of 2 items passed, 185 s
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - 9332a0e
     - With the two checks
   * - all
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The survivors left are 0, 2, 9 and 18 in the full draw and 91, 99 and 108
in the control draw, as before the trigger-5 change. The sign-off bench
passes at every level with the same figures: top 16 of 16 items in 30 s,
bank 15 of 15 in 29 s, codec 15 of 15 in 37 s. The top's mutant check was
not run on this revision.

In-flight run after the metadata write-back order
-------------------------------------------------

The metadata write-back waits for every applied code update to retire since
commit 8f70e14 (run 018), so a probe answer waits for its row's write-back.
The survivor-23 part of ``+test=inflight`` waited for the answer to its
probe of entry 8 while the sector write of entry 0 was held, and released
entry 0 only after it. On the merged branch the run deadlocked::

    ERROR: cycle 5573: probe not answered after 3000 cycles

The part now frees entry 8 without a probe, in the way the final revision's
bench does (commit 44badcf). Under a timeout of 1,000 the blocks in entries
0 to 7 retire while entry 8, written 600 cycles after them, stays open.
With the timeout off, a threshold of 11 takes entry 8 as the oldest open
entry once entries 0 to 7, 9 and 10 are taken again, and entry 8's retire is
awaited through its sector write response. A first attempt kept the probe
and only awaited the retire in place of the answer. It passed on the
hand-mutated copy, because both fill reads that the mutation added were let
pass after a drain. The testbench patch of the final revision was written
again against the new base, and gives the same final testbench as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 2cc062d
     - 916381b
   * - twelve runs at their sign-off seeds, simulator
     - 11 pass, inflight fails
     - 12 pass
   * - inflight, seed 10, committed RTL
     - fails after 6,860 cycles
     - passes in 5,815 cycles
   * - inflight, seeds 10 and 12 to 31, survivor 23 written by hand
     - fails on the probe answer
     - fails at every seed with a fill read of block 00b01030
   * - sign-off bench, ``cwa_top``, ``cwa_bank``, ``cwa_codec``
     - not run
     - 16 of 16, 15 of 15 and 15 of 15 items, in 37 s, 35 s and 33 s
   * - bank mutants, all and control
     - not run
     - 26 of 30, 16 of 20
   * - ``make final-bench``
     - 12 of 12
     - 12 of 12

The sign-off bench simulated for 7.7 s, 6.7 s and 7.4 s of those times. An
earlier pass on a busier machine took 43 s for ``cwa_codec``.

The mutated copy fails with::

    ERROR: cycle 4560: fill read of block 00b01030, written as four full lines from cycle 4521, with no drain, probe, timeout or threshold that could evict it part way

The bank's mutant check (``signoff run signoff/cwa_bank.toml --only
mutants -j 3``, 269 s) passes with 86.7% of the full draw (at least 85) and
80% of the control draw (at least 70), and the in-flight run catches #23
and #28::

    PASS  mutants      2 of 2 items passed, 269 s
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The survivors are 0, 2, 18 and 19 in the full draw and 91, 96, 99 and 108
in the control draw. The first attempt, with the probe kept, left the same
survivors, so the new sequence loses no mutant. On 17ae30c #19 was caught
by the probe run and #96 by the mixed run, and #9 survived, so the changes
merged since then moved those three and not this one. The workload figures
are 4.000, 8.000, 4.062 and 16 lanes on both commits.

Note that on the merged branch the workload run also fails on the mutated
copy, with a fill read of block 04000500 at cycle 5,661, so the first
attempt's mutant check caught #23 in that run. Why the workload run now
splits a block was not traced, and the in-flight run stays the directed
check of the case. The top's mutant check was not run.
