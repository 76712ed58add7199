Mutants
=======

The first mutant check stopped before drawing any mutant: the workload run
failed on the RTL as the mutant flow reads it, with metadata write-backs
carrying code 0 for every block but the first of a row. The flow's reading
turned the part-select write ``row_data_q[4*op_nibble +: 4]`` of the metadata
cache into a select that starts below bit 0, which the simulator evaluates
wrongly, so only nibble 0 kept its code. The write became a masked write of
the whole row (commit 521a798), which means the same in every reading.

The check then passed, in 631 s at 4 threads::

    PASS  mutants      2 of 2 items passed, 631 s
      all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Seven mutants survived that run. Better testbench checks followed
(commit f280c4c): a core reset half a cycle before a W beat that the memory
is ready for, a bound of 4.5 cycles a block on both 2:1 streams, the age
order of three blocks in bank 1 from reset, a timeout eviction in every bank
and partial fills in bank 3 over entries whose valid rows were left all ones.
The check on that commit, same draw, in 538 s::

    all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The W valid's reset gating (``rtl/top/cwa_axi_master.sv:370``) and the codec
buffer flag (``rtl/codec/cwa_codec.sv:198``) are now caught. Six mutants
still survive.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no test reaches it yet
   * - ``rtl/bank/cwa_bank_victim.sv:43``
     - reset of the age matrix inverted in ``u_bank1``
     - entries are taken lowest first, and a pair's age bit is written the
       first time either entry is used, so the reset value may never decide
       a victim; not proved
   * - ``rtl/top/cwa_stream_mux.sv:25``
     - second valid of the codec stream mux stuck at 1
     - changes the payload only while the valid is low, which the codec
       ignores; the proof cut the codec out
   * - ``rtl/top/cwa_core_regs.sv:59``
     - bit 31 of the WRITES counter stuck at 0
     - needs 2^31 writes, which no short run reaches
   * - ``rtl/top/cwa_top.sv:589``
     - the bank, input and steer terms of ``front_busy`` stuck at 0
     - STATUS.BUSY is read only while other terms hold it high; caught in
       the earlier run, not in this one
   * - ``rtl/bank/cwa_bank_entries.sv:203``
     - written-flag update condition inverted in ``u_bank3``
     - the new bank-3 fill check catches a hand-made version of it, so the
       drawn version differs; open
   * - ``rtl/bank/cwa_bank_entries.sv:236``
     - reset of the idle counters stuck on in ``u_bank1``
     - the timeout check in every bank catches a hand-made version; open

The "all" group sits exactly at its bar, so a survivor more in another draw
fails it.

Check after the metadata flush
------------------------------

On the RTL with the metadata flush, the configuration resend and the split
event counters, the mutant check at first built no bench. The write-bound
checker and three directed runs read signals inside the design, which the
flattened netlist of the mutant flow does not have. These reads now come
from a tap module (``tb/cwa_top_taps.sv``) that only the simulator's file
list binds into ``cwa_top``. Without it the bench skips the write bound, the
bank SRAM write counts of fill_collision, the configuration timing of
config_resend and the core's META_BASE in fabric_config, and fill_collision
counts fill R beats that meet a waiting write instead of fill lines.

The draw on that bench, in 867 s at 3 threads::

    all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Answer
   * - ``rtl/bank/cwa_bank_victim.sv:43``
     - reset condition of the age bit of entries 5 and 6 inverted in
       ``u_bank1``, so the bit is held at 0 while running
     - drain all must write eleven full blocks of every bank, in entries 0
       to 10, oldest first (evict run)
   * - ``rtl/bank/cwa_bank_entries.sv:236``
     - idle counter of entry 4 held at 0 in ``u_bank1``
     - eleven full blocks a bank, one in each of entries 0 to 10, must each
       be written no earlier than the timeout of 1000 cycles after its last
       write and within 1800 cycles (evict run)
   * - ``rtl/bank/cwa_bank_entries.sv:203``
     - a fill of line 0 no longer sets the written flag of entry 14 in
       ``u_bank3``
     - equivalent: a bank stops at 12 allocated entries and two more writes
       can arrive, so entries 14 and 15 are never allocated, filled or
       streamed
   * - ``rtl/top/cwa_meta_cache.sv:227``
     - the clean-conflict drop of a set's valid bit taken in FETCH instead of
       CHECK, one cycle late
     - equivalent: ``valid_q`` is read only in CHECK, the drop still lands
       before the read result returns to CHECK, and a read that succeeds in
       the same cycle sets the bit after it
   * - ``rtl/top/cwa_stream_mux.sv:25``
     - the codec stream mux loads its payload in every cycle
     - equivalent: the payload changes only while the valid is low, and the
       codec uses its input register only under ``ln_valid_q``, directly or
       through registers loaded under it
   * - ``rtl/top/cwa_event_counter.sv:12``
     - bit 10 of the precomputed upper-half increment of PROBES inverted
     - needs 65,536 probes, and the bench may not deposit a counter value in
       the design; left open

With the checks below, same draw, in 708 s::

    all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The age bit and the idle counter are caught. The three equivalent mutants
and the PROBES counter survive.

Every run now also checks the metadata row at each probe answer, as the
meta_flush run did: the row in memory must hold the probed block's code and
its write-back must be answered. A block written again after the probe is
skipped, and a block that may be all zeros can also hold code 1, because a
zero version leaves no sector write that gives its code. The check was seen
to fail in the merge, mixed and probe runs on a copy of the metadata cache
whose probe flush never writes back.

The two new evict checks were seen to fail on copies of the RTL: the drain
order with the age bit of entries 5 and 6 held at 0, and the timeouts with
the idle counter of entry 4 held at 0 (open block 4 of every bank was never
written). Both also fail the evict run on the mutant flow's own netlist with
the drawn mutant switched on.

Codec draw
----------

The codec-level draw (mutants from ``rtl/codec`` only) caught 24 of 30
(80 %, bar 85 %) and 18 of 20 in control. Two new checks in the workload run
answer three of the survivors, each seen to fail the workload run on a copy
of the RTL with the mutant made by hand:

* Before the long 2:1 stream, a partial write to one block of every bank is
  drained, so the four partial blocks stand in all four codec buffers at
  once. Both 2:1 streams must then reach the block rate of Sizes and margins,
  64/L cycles a block plus 0.1 for the long stream's write-backs (4.1 at 16
  lanes). A buffer that is never released leaves three, and the long stream
  takes 4.251.
* Sixty-four constant blocks with one word raised by one, at every word
  position, must each be written once, in the code the model picks. A block
  coded constant decodes to the wrong data.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Answer
   * - ``rtl/codec/cwa_codec.sv:198``, ``:178``
     - encoded flag of buffer 1, and of buffer 2, never set
     - a partial block in that buffer is never released; caught by the
       block rate after the partial blocks
   * - ``rtl/codec/cwa_codec_encoder.sv:92``
     - sameness of lane 1 ignored
     - words 1, 17, 33 and 49 off the constant give code 2; caught by the
       constant blocks
   * - ``rtl/codec/cwa_codec_encoder.sv:102``
     - hold value of ``block_same_q`` inverted
     - equivalent at the top's ports: the flag is read only for lines 1 to
       3, which follow line 0 in consecutive cycles, so it is always the
       value loaded the cycle before
   * - ``rtl/codec/cwa_codec_encoder.sv:74``
     - ``base_q`` also loaded in cycles without a line
     - equivalent at the top's ports by the same argument: no cycle without
       a line falls between line 0 and line 3 of a block
   * - ``rtl/codec/cwa_codec_encoder.sv:77``
     - check registers loaded in every cycle
     - equivalent: they are read only when ``check_valid`` shows they were
       loaded with a line; a code taken without ``decide_valid`` is
       replaced by the late code before any beat or update
   * - ``rtl/codec/cwa_codec_packer.sv:208``
     - ``meta_upd_block`` not reset
     - equivalent: the update queue takes it only with ``meta_upd_valid``
   * - ``rtl/codec/cwa_codec.sv:194``
     - at every block start in another buffer the flag of buffer 3 is
       inverted (set when buffer 3 starts)
     - open: a partial block in buffer 3 whose fill ends after an odd number
       of block starts keeps its buffer until the next block start, which
       frees it a cycle later; only the timing of a later block changes,
       and only when the other three buffers are held by slow fills

The check on this bench, same draw, in 330 s at 4 threads::

    all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The sign-off bench passes, its twelve runs taking 11 s together.
