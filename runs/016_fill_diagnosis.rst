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
