Order of metadata write-backs and sector writes
===============================================

Bench run ``+test=backpressure`` fails with ``+seed=32`` on commit b8f7622.
Its sign-off seed 6 passes, and of seeds 12 to 40 only 32 fails. The run
ends with::

    ERROR: cycle 16303: write-back of row 8500300020 gives block 00600045 code 0, expected one of 0000000000001000

Memory received the new code of block 0x00600045 (code 0, raw) in a metadata
write-back before it received the block's sectors, while it still held the
block's old sectors under code 3. A reader of memory in that window decodes
the old sectors with the new code.

Cause
-----

The metadata controller applies a code update as soon as it reaches the
update queue's apply pointer, and the codec sends the update with the first
sector beat of its block into the W buffer. The row then holds a code whose
sectors may still be in the W buffer, on W or unanswered. Any write-back of
that row can carry it, and the AXI4 master sends a metadata write-back ahead
of the next sector burst (doc/specification.rst, AXI4 master and registers).
In run 32 the write-back is the clean of a probe answer, for a probe miss on
block 0x00600040 in the same row. The row is at 0x85_0030_0020 (META_BASE
0x85_0000_0000), holds blocks 0x00600040 to 0x0060004f and travels in lane 0
of its beat. The test holds W ready at 10% in its second phase, so the
sector bursts queue in the W buffer.

The signals below come from the simulator's VCD dump of the run. Cycles are
the bench's ``cycle`` count, as in its messages, and times are those of the
rising edge at which the handshake or register change takes place.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Time (ns)
     - Signals
   * - 16,222
     - 14,405.6
     - AW ID 0 of block 0x00600032, 8 beats, whose W beats leave slowly
   * - 16,225
     - 14,408.2
     - first beat of block 0x00600045 into the W buffer (``wsec_first``),
       with its update (``meta_upd_valid``, code 0)
   * - 16,258
     - 14,437.5
     - probe of 0x6000_4080 accepted
   * - 16,264
     - 14,442.9
     - the bank's miss reaches the controller, ``clean_req`` with
       ``clean_block`` = 0x00600040
   * - 16,267
     - 14,445.5
     - ``apply_done`` for 0x00600045, code 0 written into the open row, which
       turns dirty
   * - 16,271
     - 14,449.1
     - the probe's clean finds the row dirty, ``writeback_valid`` = 1, and
       the write-back waits for the end of the burst of 0x00600032
       (``in_burst_q``)
   * - 16,298
     - 14,473.1
     - AW ID 1, ``m_axi_awaddr`` = 0x85_0030_0020, length 0
   * - 16,301
     - 14,475.7
     - AW ID 0 of block 0x00600045, 0x6000_4500, length 7
   * - 16,303
     - 14,477.5
     - W beat of the write-back, ``wstrb`` = 0x0000_00ff, row code 0 for
       0x00600045. The bench fails here.
   * - 16,328 and 16,332
     - 14,499.7
     - B ID 1, then ``fwd_valid`` with ``fwd_hit`` = 0 for the probe
   * - 16,360
     - 14,528.1
     - last W beat of 0x00600045, 57 cycles after its code
   * - 16,394
     - 14,558.3
     - B ID 0 of 0x00600045, which then retires

Neither doc/specification.rst nor doc/interface.rst states an order between
a block's sector write and a write-back that carries its code. The
specification lets the controller apply updates without waiting for their B
responses (Retire queue, Metadata cache), and interface.rst orders only a
metadata read after a write-back of the same row (AXI4 master, Ordering).
The bench checks each metadata write burst against the reference model: the
code that the row gives a written block must be the code memory held for it
at its first write since the core reset, the code of one of its sector
writes that memory has already taken, or code 1 where the block can be all
zeros. Because writes with IDs 0 and 1 have no order between them at the
slave, only a B response of the sector write shows that memory holds the
sectors.

Check
-----

Run ``+test=metadata`` has a third part, ``meta_order``, after a reset of
both domains. It holds W ready at 0%, so that the burst of a delta-8 block
stops on the W port after its AW with one beat left in the W buffer, and the
blocks sent next queue behind it while their codes reach the metadata cache.
Three operations then make the row of such a block leave: a probe miss on a
neighbour in the row, a conflict miss by a later block of the same set, and
drain all. Every metadata AW to the row of a watched block must come after
that block's sector write response, and each case must see its write-back.
W ready is only ever 0% or 100% in this part, so the order does not depend
on the seed.

On commit 69e6592 (the check on the old RTL) the part failed at seeds 5 and
12 to 21 alike, with six errors each, in the simulator and in the sign-off
bench at the same cycles::

    ERROR: cycle 10934: write-back of row 8b00700000 gives block 00e00001 code 4, expected one of 0000000000000001
    ERROR: cycle 10934: probe of a neighbour: metadata row 8b00700000 written back before the sector write of block 00e00001 was answered
    ERROR: cycle 11755: conflict miss: metadata row 8b00700000 written back before the sector write of block 00e00005 was answered
    ERROR: cycle 12891: drain all: metadata row 8b00700020 written back before the sector write of block 00e00041 was answered

Fix
---

The retire queue now drives a flop, ``applied_open``, that is set while an
applied update has not retired, and the controller's EVICT state raises a
write-back only when it is clear (commit 8f70e14). A retire needs the sector
write's B response, so every code in a written-back row has its sectors
acknowledged. The flop holds the previous cycle's compare of the apply and
head pointers. The lag is harmless, because the controller never enters
EVICT in the cycle after an apply (assertion ``evict_after_apply``) and a
late retire only delays the write-back. The change adds one flop and a 5-bit
compare of flops, and the EVICT condition stays a function of flops.

The wait covers every applied update and not only those of the row being
written back. A row-exact wait would compare the row with all 16 queue
entries. Neither rule holds the sector bursts, which retire the applied
updates, so the wait always ends. A probe answer or a conflict miss can be
later by the B latency of the bursts in flight, and the workload figures did
not move.

The specification (Metadata cache) and the interface (AXI4 master,
Ordering, the probe answer's timing, and Ordering and collisions) now state
the order. The second-review table of doc/design_review.rst holds the cases
of that review alone, so this case is recorded here and not there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Old RTL (commit 69e6592)
     - New RTL (commit 8f70e14)
   * - twelve runs at their sign-off seeds, simulator
     - 11 pass, metadata fails
     - 12 pass
   * - backpressure, seeds 12 to 40
     - 28 pass, seed 32 fails
     - 29 pass
   * - metadata, probe, mixed, inflight and errors, seeds 12 to 21
     - 40 pass, metadata fails at all 10 seeds
     - 50 pass
   * - sign-off bench, ``cwa_top``
     - 15 of 16 items, metadata fails
     - 16 of 16 items, 8.4 s of simulation
   * - sign-off bench, ``cwa_bank`` and ``cwa_codec``
     - not run
     - 15 of 15 items each, 7.2 s and 6.6 s
   * - workload figures (simulator and sign-off bench)
     - 4.000, 8.000, 4.002, 16
     - 4.000, 8.000, 4.002, 16
   * - top synthesis, partitions as black boxes
     - 31,974 cells, worst slack -99.7 ps
     - 31,674 cells, worst slack +6.5 ps
   * - mutants of ``cwa_top``, all and control
     - 26 of 30, 19 of 20 (run 014)
     - 26 of 30, 19 of 20

The workload run printed the same lines on both revisions::

    FIGURE block_cycles_2to1 4.000
    FIGURE block_cycles_raw 8.000
    FIGURE block_cycles_2to1_long 4.002
    FIGURE codec_lanes 16

The sign-off bench (``signoff run signoff/cwa_top.toml --only bench``, and
the same with ``cwa_bank.toml`` and ``cwa_codec.toml``) passed in 41 s, 45 s
and 43 s of wall time. Its simulation time was 6.7 s on commit b8f7622,
5.9 s with the check on the old RTL and 8.4 s on the new RTL, on a machine
that other jobs were using. The mutant check of the top (``--only
mutants``) caught the same share as run 014 and left the same survivors
(#4, #14, #25, #27 and control #95, run 014's Surviving mutants). The
four-state simulation passed with no unknown sample.

Synthesis of the top alone (``make top-synth``, bank and codec as black
boxes) gives the new RTL one more register and 300 fewer cells, and its
worst slack by ideal clocks moves from -99.7 ps to +6.5 ps. The new netlist
no longer gates the clock of ``u_axi_master.r_data_q`` (256 bits, enabled
from ``m_axi_rvalid``), which the old one did. Which path held the old
-99.7 ps was not read. The synthesis estimate of the layout misses the clock
by 1 ps on both revisions, on the path from the codec's scan output to
``scan_out[32]``.

Unchecked
---------

No layout, equivalence or whole sign-off run has been made on the new RTL,
so the figures of run 014 belong to commit ff1248b and not to this revision.
The changed clock gating of ``r_data_q`` is seen only in synthesis. Coverage
and the gate-level runs of the sign-off command were not run. The message
model (doc/protocol_models.rst) writes its HOME row back while copies of its
blocks are in flight, but it has no invariant on this order and was not
changed.

The bench checks that no code reaches memory ahead of its sectors, but not
the other order. Between a block's sector write and the next write-back of
its row, memory holds the new sectors under the old code, which the
interface allows (AXI4 master, Responses). Memory is consistent for a block
only at its probe answer and after drain all. The reference model also keeps
every code a block has had as allowed, so a row that carried an older code
of the block after a newer sector write would pass its check.
