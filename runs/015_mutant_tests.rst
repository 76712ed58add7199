Tests for the surviving mutants
===============================

The whole runs of run 014 left seventeen mutants alive in the draws of the
three levels (``runs/014_closure.rst``, Surviving mutants). The RTL has not
changed since, so the mutant check draws the same mutants under the same
numbers; each draw below was repeated on this revision with ``signoff run
signoff/LEVEL.toml --only mutants -j 2`` before and after the bench changes.
Every survivor now has one of three answers: a bench check that catches it,
an argument that it changes no output of ``cwa_top``, or a reason why it
stays. The sign-off bench sees only the top's ports, and the mutant flow
removes the RTL's assertions, so a mutant of a partition counts as caught
only when it changes what ``cwa_top`` does at its ports.

New checks
----------

Both checks run inside existing bench runs, as parts of their own after the
run's first test.

In the evict run, the first test is followed by a part with TIMEOUT at
65535. After an idle point every bank takes entry 0 for the next block, so
one full block in each bank runs entry 0's idle counter through its whole
range. Each block must stay until 65535 cycles after its last write and be
written within 800 cycles after that. The part lifts the watchdog for its 66,000 cycles. A copy of the RTL
whose idle counter of entry 0 stops at 64511 (bank mutant #9) failed the
evict run in the simulator::

    ERROR: cycle 80960: block 00300400 in bank 0 not evicted 66147 cycles after its last write with a timeout of 65535

The fill run adds a case of held fills. A partial block of bank 3 takes codec
buffer 3 while buffers 0 to 2 hold partial blocks whose fills wait at AR
(``ar_ready_percent`` at 0). Those three fills return, their blocks and one
more full block start in other buffers, and three new partial blocks then
take buffers 0 to 2 with their fills held. Once bank 3's fill alone has
returned, its requeued full block must be written within 600 cycles with AR
still closed, which it can only do through buffer 3. Seven block starts in
other buffers fall between the encoder's decision on that block and the end
of its fill. A copy of the RTL in which a block start in another buffer
inverts the encoded flag of buffer 3 (codec mutant #27) left the flag clear
after seven starts, so buffer 3 stayed busy and the fill run failed::

    ERROR: cycle 7055: filled block 00280003 not written while three other partial blocks wait on their fills

Both checks also failed the same runs on the mutant flow's own netlists
(``mutated.v`` of each draw, built with this bench) with the mutant
switched on, and passed with none on.

Equivalent mutants
------------------

Three survivors (bank #0 and #18, top #95) rest on one bound: at most 14
of a bank's 16 entries are ever taken, and entries 14 and 15 are never allocated. Let
occ(t) be the number of entries that are not free in cycle t. The entry
reserve flop ``in_stop_q`` is set in cycle t exactly when occ(t) >= 12. The
input stage issues an operation to a bank in cycle c only if the bank's
``in_stop`` is low, and the operation allocates, if at all, in cycle c + 2
(steer register, then the bank's input register), with at most one operation
per bank and cycle. So occ(c + 3) <= occ(c) + 3 <= 14. Entries are taken
lowest free first, so entry 14 is next free in cycle t only if entries 0 to
13 are all taken in cycle t, that is occ(t) >= 14. An allocation in cycle t
comes from an issue in cycle t - 2 with occ(t - 2) <= 11, and only the
allocations of cycles t - 2 and t - 1 lie between, so occ(t) <= 13, which
contradicts the above. Entry 15 would need occ(t) >= 15.

A property check of the entry table alone proves the bound
(``tb/formal/entry_bound.sby``, run from the project's root with ``sby -f
tb/formal/entry_bound.sby -d build/formal/entry_bound``). It assumes only
that a write reaches the table two cycles after a cycle with ``in_stop``
low and the bank out of reset, and proves in about 10 s that at most 14
entries are taken and that entries 14 and 15 are never allocated. It failed
on a copy of the table with a reserve of 3 entries (15 entries taken in
step 18), and with the bound lowered to 13, so 14 is reached. In a copy of
the RTL with the same assertion and a count of taken entries, all twelve
bench runs passed in the simulator and reached 14 taken entries (evict and
mixed runs) and never 15.

The other arguments use the handshakes between the partitions. The stream
multiplexers load a bank's eviction payload only in a cycle in which that
bank's ``ev_valid`` is high, and the bank's SRAMs take data and masks only
with their write enable.

.. list-table::
   :header-rows: 1
   :widths: 12 34 36 18

   * - Mutant
     - Change
     - Answer
     - Bench run
   * - top #4
     - ``cwa_meta_cache.sv:227``, the CHECK decode of ``drop_valid_q``'s
       logic reads FETCH, so a clean conflict drops the set's valid bit a
       cycle late
     - equivalent, run 008 (``valid_q`` is read only in CHECK, and the
       drop lands before the row read returns)
     -
   * - top #14
     - ``cwa_stream_mux.sv:25``, the codec stream mux loads its payload in
       every cycle
     - equivalent, run 008 (the codec uses its input register only under
       ``ln_valid_q``)
     -
   * - top #25
     - ``cwa_event_counter.sv:12``, ``u_probes.high_next[10]`` inverted
     - open, see below
     -
   * - top #27
     - ``cwa_reset_sync.sv:30``, test term of the core reset's bypass
     - left to the change that adds resets with ``test_mode`` high
     -
   * - top #95
     - ``cwa_bank_entries.sv:203``, written flag of entry 14 in ``u_bank3``
       set in every cycle without a write to its line
     - equivalent: entry 14 is never allocated, so its flags are never
       read
     -
   * - bank #0
     - ``cwa_bank_entries.sv:75``, bit 15 of the next-free search after an
       allocation stuck at 1
     - equivalent: it changes the result only when the allocation takes
       the last free entry, which needs all 16 entries taken
     -
   * - bank #2
     - ``cwa_bank_write_path.sv:79``, SRAM write enable set in reset
     - equivalent at the ports: row 0 is written only in reset and at the
       first edge after it, when every entry is free. The first write to a
       line rewrites its whole valid row, a fill sets it all ones, and the
       stream masks bytes by valid bits and written flags
     -
   * - bank #9
     - ``cwa_bank_entries.sv:228``, idle counter of entry 0 stops at 64511
     - caught: TIMEOUT at 65535
     - evict
   * - bank #18
     - ``cwa_bank_victim.sv:47``, age bit of entries 0 and 14 cleared in
       every cycle without an allocation
     - equivalent: the bit is set only by an allocation of entry 14, so it
       is 0 in both
     -
   * - bank #91
     - ``cwa_bank_stream.sv:190``, ``ev_block``, ``ev_data`` and
       ``ev_mask`` load in every cycle
     - equivalent: in every cycle with ``ev_valid`` high they hold what
       they hold without the mutant, and only then does the stream mux
       take them
     -
   * - bank #99
     - ``cwa_bank_write_path.sv:95``, SRAM write data and bytes load in
       every cycle
     - equivalent: in every cycle with the write enable high they hold
       what they hold without the mutant, and the SRAMs read them only
       then
     -
   * - bank #108
     - ``cwa_bank_entries.sv:169``, the next free entry's tag loads in every
       cycle
     - equivalent: every use of a tag is masked by a state that a free
       entry does not have, and the tag loads again at allocation
     -
   * - codec #5
     - ``cwa_codec_encoder.sv:102``, hold value of ``block_same_q``
       inverted
     - equivalent, run 008 (lines 1 to 3 follow line 0 in consecutive
       cycles)
     -
   * - codec #13
     - ``cwa_codec_packer.sv:208``, ``meta_upd_block`` not reset
     - equivalent, run 008 (taken only with ``meta_upd_valid``)
     -
   * - codec #27
     - encoded flag of buffer 3 inverted at every block start in another
       buffer, set at a start in buffer 3
     - caught: held fills
     - fill
   * - codec #109, #110
     - ``cwa_codec_encoder.sv:74`` and ``:77``, ``base_q`` and the check
       registers load in every cycle
     - equivalent, run 008
     -

Bank mutant #2 is seen by the simulator's bench all the same: the write
bound's tap check (``byte-valid SRAM write in bank slot 0 with no write
issued to it``) and the bank's ``valid_row_only_from_write`` assertion both
fail in the first cycle after reset. Neither reaches the sign-off bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - Seconds
     - After, all / control
     - Seconds
   * - ``cwa_bank``
     - 26 of 30 / 17 of 20
     - 296
     - 27 of 30 / 17 of 20
     - 304
   * - ``cwa_codec``
     - 27 of 30 / 18 of 20
     - 326
     - 28 of 30 / 18 of 20
     - 306
   * - ``cwa_top``
     - 26 of 30 / 19 of 20
     - 895
     - 26 of 30 / 19 of 20
     - 894

The top's survivors are the same five before and after, since none of
them has a new check. With the new parts, the evict run takes 88,715 cycles
(22,456 before) and the fill run 9,771 (8,566). The sign-off's bench check
(``--only bench``) passed all twelve runs and reported 32 s, against 34 s
before the change; nearly all of it is the simulator's build, and the
twelve runs themselves took 6.6 s of simulation together (5.0 s before).
The twelve runs also pass in the simulator through ``tb/cwa_top_tb.f``,
with the white-box taps bound.

Open
----

Top mutant #25 inverts bit 10 of the precomputed upper half of PROBES,
which shows only once the counter passes 65,535. Probes are answered one at
a time, about 12 cycles apart. A scratch copy of the probe run that sent
65,536 probes to unwritten blocks ran 786,552 cycles in 15.0 s in the
sign-off's simulator (Verilator) on this machine, and read PROBES as
0x10000 once the status had crossed to ``hclk``. Added to the probe run, it
would take the twelve runs from 6.6 s to about 21 s and the bench check
from 32 s to about 47 s, over its 40 s, so the mutant stays. FILLS would
need a far longer run. WRITES and BLOCKS pass 65,535 sooner (a write a
cycle, a block in 4 cycles) and can be tested should a draw pick one of
their upper bits.

Apart from the entry bound, the equivalence arguments above are
reasoning, not proofs run by a tool. The bound's one assumption rests on the
input stage and the two registers between it and the entry table, and a
change to either must check it again.
