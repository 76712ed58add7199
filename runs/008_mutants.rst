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

Seven mutants survived. They still want better tests.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
   * - ``rtl/bank/cwa_bank_victim.sv:43``
     - reset of the age matrix inverted in ``u_bank1``
   * - ``rtl/top/cwa_stream_mux.sv:25``
     - second valid of the codec stream mux stuck at 1
   * - ``rtl/codec/cwa_codec.sv:198``
     - a bit of the buffer select that marks a buffer encoded stuck at 1
   * - ``rtl/top/cwa_core_regs.sv:59``
     - bit 31 of the WRITES counter stuck at 0
   * - ``rtl/top/cwa_axi_master.sv:370``
     - reset gating of ``m_axi_wvalid`` stuck off
   * - ``rtl/bank/cwa_bank_entries.sv:203``
     - written-flag update condition inverted in ``u_bank3``
   * - ``rtl/bank/cwa_bank_entries.sv:236``
     - reset of the idle counters stuck on in ``u_bank1``

The "all" group sits exactly at its bar, so a survivor more in another draw
fails it.
