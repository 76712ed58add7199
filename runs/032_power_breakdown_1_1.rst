Power breakdown of release 1.1
==============================

Release 1.1 gates each SRAM clock pin with its port's enable and the final
top's forwarding port flops with their own gate. This record gives the power
of every level on the workload at TT before and after, by group of cells,
from ``make power-breakdown`` on the whole sign-off runs of run 033 (the
layouts of commit cf5d7f5) against run 026's (release 1.0.1), and it adds
two figures that run 025 left out: the cycles in which a bank's files are
read and written together, and the split of the codec's and the top's
registers into gated and ungated.

Power by level
--------------

.. list-table:: Workload power at TT, mW
   :header-rows: 1

   * - Run
     - Release 1.0.1 (run 026)
     - Release 1.1 (run 033)
     - Budget
   * - ``cwa_bank``
     - 86.660
     - 41.441
     - 41.5
   * - ``cwa_codec``
     - 13.702
     - 13.702
     -
   * - ``cwa_top``, own cells
     - 37.571
     - 32.990
     -
   * - design, base revision
     - 397.911
     - 212.457
     - 215
   * - ``cwa_bank-final``
     - 86.713
     - 40.653
     - 41.5
   * - ``cwa_codec-final``
     - 13.686
     - 13.686
     -
   * - ``cwa_top-final``, own cells
     - 40.995
     - 35.274
     -
   * - design, final revision
     - 401.533
     - 211.573
     - 219

The design's figure is the top's whole run, which counts each bank at the
bank's run and the codec at the codec's. The review's estimate was 208 to
214 mW in the base revision and 212 to 218 mW in the final one (P5), and
both figures fall within it or below. The own check
``checks/power_budget.py`` holds them to the budget in ``make signoff``.
Every SRAM figure rests on the macros' abstract Liberty, so all of these are
estimates.

.. list-table:: Groups of the bank, mW
   :header-rows: 1

   * - Group
     - Base, 1.0.1
     - Base, 1.1
     - Final, 1.0.1
     - Final, 1.1
   * - SRAM macros (with 27 mW of ``power.macro_mw``)
     - 82.722
     - 36.765
     - 82.723
     - 36.759
   * - registers
     - 1.742
     - 1.738
     - 1.752
     - 1.777
   * - clock tree
     - 1.850
     - 2.569
     - 1.861
     - 1.722
   * - combinational logic
     - 0.275
     - 0.280
     - 0.316
     - 0.313
   * - hold buffers
     - 0.071
     - 0.090
     - 0.062
     - 0.082
   * - total
     - 86.660
     - 41.441
     - 86.713
     - 40.653

Each file's clock pins now toggle in 15.7% of cycles at each port, as its
enables do, and take 0.952 mW of the instance's 1.085 mW from the Liberty
beside the 3 mW constant. The bank's clock tree holds 238 gates (the 220
inferred ones and the 18 of the SRAM pins) and, in the base revision, 162
buffers against 122 in the final one: the base bank's tree came out one
level deeper (register mean at SS 249.4 ps against 224.4 ps), which costs it
0.85 mW and leaves it 0.06 mW under its budget.

.. list-table:: Groups of the top, own cells, mW
   :header-rows: 1

   * - Group
     - Base, 1.0.1
     - Base, 1.1
     - Final, 1.0.1
     - Final, 1.1
   * - SRAM macros (with 9 mW of ``power.macro_mw``)
     - 15.333
     - 10.188
     - 15.336
     - 10.186
   * - registers
     - 10.046
     - 9.791
     - 12.013
     - 11.325
   * - clock tree
     - 5.841
     - 6.448
     - 6.753
     - 6.907
   * - combinational logic
     - 5.784
     - 5.774
     - 6.023
     - 6.139
   * - hold buffers
     - 0.568
     - 0.790
     - 0.870
     - 0.718

The top's two RAMs saved 5.1 mW. In the final revision the port flops'
gate took 0.7 mW off the registers. The top's clock tree grew by the 255 and
294 delay buffers that level its leaves (runs/029_top_clock_skew.rst), and
its hold buffers are 13,138 and 10,955 against 8,684 and 9,411
(runs/031_hold_buffers.rst). The codec is unchanged.

Registers by clock gate, release 1.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Gated flops, gates, share of cycles loaded
     - Ungated, loading every cycle
     - Ungated, holding or computing
   * - ``cwa_bank``
     - 3,484, 220, 11.09%
     - 59
     - 708
   * - ``cwa_codec``
     - 13,104, 833, 7.16%
     - 887
     - 94
   * - ``cwa_top``, ``clk``
     - 6,456, 421, 21.11%
     - 733
     - 3,754
   * - ``cwa_top``, ``hclk``
     - none
     - 46
     - 276
   * - ``cwa_top-final``, ``clk``
     - 7,032, 422, 19.40%
     - 734
     - 4,907
   * - ``cwa_top-final``, ``hclk``
     - none
     - 46
     - 276

The SRAM pins' gates drive macro pins, not flops, and are not among these
counts. The share for the ungated flops that hold or compute is only what
their outputs show, because the activity does not record when they load.

The rest of this record gives the same additions on the release 1.0.1
layouts, with the method.

Release 1.0.1 layouts
---------------------

Each ``cwa_bank`` holds nine ``fakeregfile_64x64`` register files, the eight
lines and the valid array, and all nine share one read enable and one write
enable (``cwa_bank_storage``). Run 025 gave the share of cycles in which
each port is enabled, but not how often a read and a write fall in the same
cycle, and it split only the bank's registers into gated and ungated. This
section adds both, for every level of both revisions, on the release 1.0.1
layouts.

The figures come from the release runs of run 027 and their layouts, read in
place in the build folder of run 026's clone (``$RELEASE_BUILD`` below): each run's
``signoff/<run>/activity/activity.tcl``, ``power/instances.tsv`` and
``report.json``, with ``<level>/6_final.v`` for the base revision and
``final/<level>/6_final.v`` for the final one. The scripts are those of
commit 72afcac. The reports were written to a folder of their own::

    make -j 2 power-breakdown BUILD=$RELEASE_BUILD \
        POWER=build/power-101 POWER_RUNS=$RELEASE_BUILD/signoff

Every report passed. The power of every level came out as in run 025, and
the bank's ports are again enabled in 15.72% and 15.71% of cycles.

Reads and writes in the same cycle
----------------------------------

The activity holds each pin's toggle rate and time high alone. The enables
change only at clock edges in a run without delays, so their time high is
their share of cycles. No cell of the bank combines the two enables (the
read enable comes from ``u_stream``, the write enable from
``u_write_path.write_enable_q``), so the cycles with both cannot be read
from the activity, which bounds them only (0 to 15.71%).

They are therefore counted in a run of the bench on the RTL, the workload at
0.888 ns, with ``checks/sram_ports.sv`` bound into every bank. It counts at
each clock edge the cycles with ``read_enable``, ``write_enable`` and both.
The base count ran on the RTL of this branch (``sram_ports.log``), the final
one on the release build's final sources (``sram_ports-final.log``).
``checks/clock_activity.py`` takes the count of ``u_bank0``, the instance
that the bank's power run measures, only where its cycles, reads and writes
equal those of the run's activity. They are equal in both revisions::

    SRAM_PORTS cwa_top_tb.dut.u_bank0.u_sram_ports cycles 34345 reads 5400 writes 5397 both 3951
    port counts of cwa_top_tb.dut.u_bank0 by the bench: 34345 cycles, 5400 reads, 5397 writes, 3951 both
      level: read enables from 1 net, write enables from 1; read 15.72%, write 15.71%, both 11.50%, either 19.93% (both by the bench's port counts)

.. list-table::
   :header-rows: 1

   * - Cycles of ``clk``
     - ``cwa_bank``
     - ``cwa_bank-final``
   * - workload
     - 34,345
     - 34,438
   * - read (``ren_in``)
     - 5,400, 15.72%
     - 5,418, 15.73%
   * - written (``wen_in``)
     - 5,397, 15.71%
     - 5,397, 15.67%
   * - read and written
     - 3,951, 11.50%
     - 3,857, 11.20%
   * - read or written
     - 6,846, 19.93%
     - 6,958, 20.20%
   * - ``rclk`` and ``wclk``
     - ungated, 68,690 toggles each
     - ungated, 68,876 toggles each

Every one of the nine SRAMs has these figures, because they share the
enables. Nearly three reads in four fall in a cycle with a write. The other
banks of the bench overlap far less, because their traffic differs (base
revision, 506 cycles at ``u_bank1``, 564 at ``u_bank2`` and 3,919 at
``u_bank3``). Their counts
are not compared with any activity, since the power run measures
``u_bank0`` alone, and every bank is counted at that power.

The RTL of commit c330079 puts each SRAM clock pin behind an integrated
clock gate enabled by its port's enable, and no layout of it exists yet.
For such a pin the script names the gate found on the pin's clock path, its
``GCLK`` toggles and those of the pin. It notes any gate whose passed edges
miss its port's enable by more than 1 point. This path was run only on a
scratch copy of the bank's netlist with the 18 gates and their buffers
inserted by hand::

    u_storage.g_line[0].u_line.u_macro: read 15.72% (5400 cycles), write 15.71% (5397 cycles), both 11.50%, either 19.93%; rclk behind u_storage.g_line[0].u_line.u_read_gate.u_cell, 10800 toggles, GCLK 10800; wclk behind u_storage.g_line[0].u_line.u_write_gate.u_cell, 10794 toggles, GCLK 10794

The counts of the base revision ran on the RTL with those gates. The gates
do not change the enables, and the counts equal the activity of the release
layout, which has no gates.

Gated and ungated registers
---------------------------

A flop is gated when its clock passes a clock gate on the way from the
clock port. A gated flop loads in the cycles its gate passes, which is the
toggle rate of the gate's ``GCLK`` over that of its ``CLK``, averaged here
over the flops. An ungated flop without a path from its own output back to
its D input loads in every cycle. For an ungated flop with such a path the
activity gives only the share of cycles in which its output changes, which
is a lower bound of its loads. The power is that of the flops alone, from
each run's ``power/instances.tsv``, and the three groups of a level add up
to its registers group of run 025. The top's flops are its own, without the
partitions. Every flop of ``hclk`` is ungated.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Flops
     - Gated: flops, gates, loaded, power
     - Ungated, load every cycle: flops, power
     - Ungated, hold or compute: flops, output changes, power
   * - ``cwa_bank``, ``clk``
     - 4,251
     - 3,484, 220, 11.09%, 0.688 mW
     - 59, 0.084 mW
     - 708, 1.93%, 0.970 mW
   * - ``cwa_codec``, ``clk``
     - 14,085
     - 13,104, 833, 7.16%, 2.886 mW
     - 887, 1.432 mW
     - 94, 4.73%, 0.140 mW
   * - ``cwa_top``, ``clk``
     - 10,943
     - 6,200, 405, 21.88%, 2.986 mW
     - 733, 1.005 mW
     - 4,010, 7.24%, 5.896 mW
   * - ``cwa_top``, ``hclk``
     - 322
     - none
     - 46, 0.024 mW
     - 276, 0.26%, 0.135 mW
   * - ``cwa_bank-final``, ``clk``
     - 4,270
     - 3,484, 220, 11.08%, 0.677 mW
     - 61, 0.086 mW
     - 725, 1.89%, 0.989 mW
   * - ``cwa_codec-final``, ``clk``
     - 14,085
     - 13,104, 833, 7.14%, 2.879 mW
     - 887, 1.431 mW
     - 94, 4.72%, 0.140 mW
   * - ``cwa_top-final``, ``clk``
     - 12,673
     - 6,456, 421, 21.09%, 2.960 mW
     - 1,310, 1.798 mW
     - 4,907, 5.88%, 7.095 mW
   * - ``cwa_top-final``, ``hclk``
     - 322
     - none
     - 46, 0.024 mW
     - 276, 0.26%, 0.136 mW

The codec gates 93% of its flops, and its largest ungated group loads every
cycle (``ln_data_q``, 512 flops, 0.936 mW, output changes in 16.62% of
cycles). At the top, ungated flops that hold or compute take 59% of the
register power in the base revision. The largest are
``u_input_stage.slot_data`` (1,024 flops, 1.513 mW) and the two
``u_stream_mux.out_payload`` (612 flops each, 0.894 and 0.868 mW). The
final top adds ``u_probe_return.pair_data`` (1,024 flops, 1.348 mW) and
``u_probe_return.fwd_data`` (512 flops loading every cycle, 0.710 mW).
``u_fill_path.near_data`` loads every cycle at both tops (512 flops, 0.685
and 0.680 mW) while its outputs change in 0.02% of cycles. The lines of
each report::

    registers on clk: 10943 flops, 6200 behind a clock gate, 4743 on the ungated clock: 4010 with a path from their own output to D (hold or compute), 733 without one (load every cycle)
    loads on clk: gated 6200 flops behind 405 gates, 21.88% of cycles by their gates, 2.986 mW of flops; ungated without a path to D 733 flops, every cycle, 1.005 mW; ungated with one 4010 flops, output changes in 7.24% of cycles, loads not in the activity, 5.896 mW
    registers on hclk: 322 flops, 0 behind a clock gate, 322 on the ungated clock: 276 with a path from their own output to D (hold or compute), 46 without one (load every cycle)

Reports
-------

.. list-table::
   :header-rows: 1

   * - Report in ``build/power/``
     - Made from
   * - ``<run>_activity.txt`` for each of the six runs
     - the run's activity, instance power and ``report.json``, the
       level's ``6_final.v`` and ``designs/<level>.json`` (``--clock clk
       hclk`` at the top)
   * - ``sram_ports.log``, ``sram_ports-final.log``
     - the bench's workload on the base RTL and on the final sources, with
       ``checks/sram_ports.sv``, read by the bank's two activity reports

Checks seen to fail
-------------------

Each case ran on scratch copies outside the repository and exited 1.

- The bank's activity cut in the middle of a line: an unparsed line. The
  top's activity so cut, through ``make``: the target stopped and kept its
  ``.new`` report.
- The bank's activity cut after 40,000 whole lines: no line applies the
  activity, the file is cut short.
- The codec run without an activity file: missing activity.
- The top's activity without ``hclk``: no activity for the clock port.
- The top run with ``clk`` alone: a clock net of the ``hclk`` registers is
  on no clock's tree.
- ``wen_in`` of ``u_storage.u_valid.u_macro`` removed: no activity for it.
  A comma in one of the codec's figures: unparsed figures.
- The scratch gated netlist without one gate's ``GCLK`` in the activity:
  no activity for it.
- Port counts missing, without ``u_bank0``, with a letter in a count, or
  with 5,401 reads: each fails, the last as reads that differ from the
  activity's. The bench at 1.0 ns instead of 0.888 ns counted 34,035
  cycles against the activity's 34,345, and the bank's report failed.
- The bench given only ``rtl/cwa_pkg.sv`` of the RTL: it did not compile,
  and ``sram_ports.log`` was not made.

Not run or not judged
---------------------

- A layout of the gated RTL. The gated clock path of the SRAMs was run only
  on the scratch netlist above.
- The cycles with a read and a write together in the netlist itself. They
  come from the RTL and are tied to the layout only by equal cycles, reads
  and writes of ``u_bank0``.
- The loads of ungated flops with a path from their own output to D. The
  activity does not show their hold multiplexers' selects.
- The other three banks' power at their own activity. Their overlap of
  reads and writes differs from ``u_bank0``'s.
