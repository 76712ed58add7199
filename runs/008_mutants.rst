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
