Power breakdown of the base revision
====================================

Release 1.0 gives the top's power on the workload at TT as 397.9 mW in the
base revision, of which the four banks take 86.66 mW each and the codec
13.70 mW (runs/021_release.rst). This record splits each level's power by
group of cells, gives the bank's SRAM accesses, clock gate enables and
ungated registers on the workload, and counts the top's hold buffers in both
revisions. It is the baseline against which the next release's power and
area work is measured. No design file was changed.

The layouts are those of commit 9377990, built in another working tree and
linked read-only into this tree's build folder. The design is
unchanged since release 1.0 (73dad7d). The scripts that made the figures are
those of commit c2423a9.

Runs
----

Each level ran the sign-off command's power check alone, one run at a time,
partitions first::

    signoff run signoff/cwa_bank.toml --only power --out build/signoff/cwa_bank -j 4
    signoff run signoff/cwa_codec.toml --only power --out build/signoff/cwa_codec -j 4
    signoff run signoff/cwa_top.toml --only power --out build/signoff/cwa_top -j 4
    signoff run signoff/final/cwa_bank.toml --only power --out build/signoff/cwa_bank-final -j 4
    signoff run signoff/final/cwa_codec.toml --only power --out build/signoff/cwa_codec-final -j 4
    signoff run signoff/final/cwa_top.toml --only power --out build/signoff/cwa_top-final -j 4

Every run passed its power check (SIGNOFF PARTIAL, as for any ``--only``
run), on the run ``test=workload`` in mode ``func`` at TT, 34,345 cycles of
``clk`` at 0.888 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - power_mw
     - Check time
     - Release 1.0
   * - ``cwa_bank``
     - 86.660
     - 190 s
     - 86.66
   * - ``cwa_codec``
     - 13.702
     - 394 s
     - 13.70
   * - ``cwa_top``
     - 37.571, own cells only
     - 406 s
     - 397.9 with the partitions
   * - ``cwa_bank-final``
     - 86.713
     - 236 s
     - 86.71
   * - ``cwa_codec-final``
     - 13.686
     - 407 s
     - 13.69
   * - ``cwa_top-final``
     - 40.995, own cells only
     - 363 s
     - 401.5 with the partitions

Neither top run counted its partitions. Their rows in
``power/instances.tsv`` are zero, their runs' reports are not among the
run's inputs, and the run's note names ``cwa_bank`` and ``cwa_codec`` among
the macros whose power is only what Liberty and ``power.macro_mw`` state.
The partition runs here were power runs alone, with the verdict PARTIAL,
where release 1.0 had whole runs that passed. The top's total below is
therefore the sum of the three runs' power_mw, with every bank counted at
the bank's run. It equals the release figures in both revisions (397.911 and
401.533 mW).

::

    u_bank0	cwa_bank	0.0	0.0	0.0	0.0
    u_codec	cwa_codec	0.0	0.0	0.0	0.0

Method
------

``make power-breakdown`` (``mk/power.mk``) reads each run's
``power/instances.tsv`` and ``report.json`` with the level's final netlist
and writes one report a run into ``build/power/``. The runs must be made
beforehand. ``checks/power_groups.py`` puts every instance into one group
by its cell, from the TT Liberty of the kit and the macros, the LEF and the
netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Cells
   * - SRAM macros
     - a Liberty cell with a ``memory`` group, plus the run's
       ``power.macro_mw`` for each instance (3 mW for ``fakeregfile_64x64``,
       5 and 4 mW for the top's two RAMs)
   * - registers
     - a Liberty cell with an ``ff`` or ``latch`` group
   * - clock tree
     - every integrated clock gate, and every buffer or inverter reached
       from a clock port through buffers, inverters and clock gate outputs
   * - hold buffers
     - a buffer named ``hold<N>``, the name that hold repair gives the
       buffers it inserts
   * - combinational logic
     - every other cell with an output, ties and port buffers included
   * - partitions
     - ``cwa_bank`` and ``cwa_codec`` at the top, each counted at its own
       run's power_mw
   * - fill, decap and taps
     - LEF class CORE SPACER or CORE WELLTAP, with no power

Area is the LEF footprint. The script fails if an instance has no figure or
fits no group, if a figure is missing, or if the group sums miss the run's
power_mw by more than 0.005 mW, half the command's last printed digit. At a
top it accepts either the sum of its own groups or the sum with the
partitions. The registers, clock tree, combinational and hold buffer groups
add up to the command's own sequential, clock and combinational figures,
and their area to the cell area of release 1.0 at every level.

Power by group
--------------

Power on the workload at TT, in mW, with the share of each level's total.

.. list-table::
   :header-rows: 1

   * - Group
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - SRAM macros
     - 82.722 (95.5%)
     -
     - 15.333 (3.9%)
   * - registers
     - 1.742 (2.0%)
     - 4.458 (32.5%)
     - 10.046 (2.5%)
   * - clock tree, gates and buffers
     - 1.850 (2.1%), 0.334 and 1.515
     - 5.917 (43.2%), 1.453 and 4.464
     - 5.841 (1.5%), 1.040 and 4.801
   * - combinational logic
     - 0.275 (0.3%)
     - 3.246 (23.7%)
     - 5.784 (1.5%)
   * - hold buffers
     - 0.071 (0.1%)
     - 0.081 (0.6%)
     - 0.568 (0.1%)
   * - partitions, by their runs
     -
     -
     - 360.341 (90.6%), 4 x 86.660 and 13.702
   * - sum of the groups
     - 86.660
     - 13.702
     - 397.911
   * - power_mw of the run
     - 86.660
     - 13.702
     - 37.571, equal to the sum without partitions

Instances and area (um2) of each group.

.. list-table::
   :header-rows: 1

   * - Group
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - SRAM macros
     - 9, 2,106.7
     - none
     - 2, 1,053.4
   * - registers
     - 4,251, 1,551.6
     - 14,085, 5,138.9
     - 11,265, 4,177.1
   * - clock tree, gates and buffers
     - 220 and 117, 92.1
     - 833 and 637, 459.6
     - 405 and 411, 204.6
   * - combinational logic
     - 11,326, 935.7
     - 35,639, 3,141.4
     - 41,110, 3,824.2
   * - hold buffers
     - 1,787, 138.9
     - 2,783, 213.5
     - 8,684, 696.7
   * - partitions
     -
     -
     - 5, 45,009.5
   * - fill, decap and taps
     - 18,919, 1,667.5
     - 69,833, 7,411.7
     - 133,922, 23,996.4

The bank's report ends as follows, and those of the other levels end alike::

    SRAM macros                    9      2106.7       54.550         0.012       1.160    27.000    82.722   95.5%
    clock tree: 220 clock gates 0.334 mW, 117 buffers and inverters 1.515 mW
    the run's own split: internal_power_mw 57.076, switching_power_mw 1.413, leakage_power_mw 1.171, clock_power_mw 1.850, sequential_power_mw 1.742, combinational_power_mw 0.346, macro_power_mw 82.722
    ok sum of the groups 86.660 mW, power_mw of the run 86.660 mW, difference +0.0000 mW (tolerance 0.005 mW)

and the top's::

    ok sum of the groups without partitions 37.571 mW, power_mw of the run 37.571 mW, difference +0.0000 mW (tolerance 0.005 mW): the run leaves the partitions out
    total with the partitions by their own runs 397.911 mW

Over the whole design the SRAMs take 346.2 mW (87.0%), four banks at
82.722 mW and the top's two RAMs at 15.333 mW. Of that, 117 mW is the
constant ``power.macro_mw`` of the specification's table of SRAM power for
IR analysis, and 224.2 mW is drawn at the SRAMs' clock pins by their
Liberty. The codec
has three times the bank's cells and a sixth of its power, because it holds
no SRAM, and its largest group is its clock tree.

The bank's SRAMs
----------------

The Liberty of ``fakeregfile_64x64`` charges 1.345 pJ for every edge, rising
or falling, on each of its two clock pins ``rclk`` and ``wclk``, with no
condition on ``ren_in`` or ``wen_in``. A data or enable pin costs 0.013 pJ
a toggle, and leakage is 128.9 uW. Both clock pins of each of the nine
macros are on the bank's clock in every cycle, so each pin draws 1.345 pJ
x 2 x 1.126 GHz = 3.03 mW. Each macro draws 6.059 mW at its clock pins of
its 6.061 mW of internal power::

    u_storage.g_line[0].u_line.u_macro	fakeregfile_64x64	0.006061067804694176	1.173963823930535e-6	0.00012889999197795987	0.006191141903400421
    u_storage.u_valid.u_macro	fakeregfile_64x64	0.006061067804694176	2.460617709587609e-9	0.00012889999197795987	0.006189970299601555

The shares of cycles below come from the sign-off bank run's own workload
activity (``activity/activity.tcl``), the toggle rate and the time high of
every pin of ``u_bank0``, from which the power was computed. No simulation
of the project's own was run. The enables change only at clock edges in a run
without delays, so their time high is their share of cycles. ``checks/clock_activity.py`` gives them, in the
report ``build/power/cwa_bank_activity.txt``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pins toggling
     - Read (``ren_in``)
     - Written (``wen_in``)
     - Clock pin power
     - Instance power
   * - ``u_storage.g_line[0]`` to ``[7]``
     - ``rclk``, ``wclk``, 100% of cycles
     - 15.72%
     - 15.71%
     - 6.059 mW each
     - 9.191 to 9.193 mW each
   * - ``u_storage.u_valid``
     - ``rclk``, ``wclk``, 100% of cycles
     - 15.72%
     - 15.71%
     - 6.059 mW
     - 9.190 mW

All nine share one read enable and one write enable (``cwa_bank_storage``),
so their shares are equal: 5,400 read cycles and 5,397 write cycles of
34,345, the write cycles being 5,393 line writes and 4 fill lines. The share
of cycles with a read or a write lies between 15.72% and 31.43%. It was not
measured, because the activity gives each pin alone. By the Liberty, 45.96
mW of the bank's 54.53 mW at SRAM clock pins falls on edges at which that
pin's port is not enabled, which is 183.8 mW over four banks::

    u_storage.g_line[0].u_line.u_macro (fakeregfile_64x64): rclk 100.0%, wclk 100.0%; read 15.72%, write 15.71%; clock pins 6.059 mW of the instance's 6.191 mW
    clock pins of all SRAMs 54.527 mW, of which 45.956 mW at edges with the pin's port not enabled

The bank's registers and clock gates
------------------------------------

Of the bank's 4,251 flops, 3,484 are clocked through its 220 clock gates.
The share of cycles a gate is enabled is the toggle rate of its ``GCLK``
over that of its ``CLK``, which agrees with the time its ``ENA`` is high
within 1 point for every gate. Gates are grouped by the registers they
clock.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Flops
     - Enabled
     - Power of gates and flops
   * - ``in_data_q``, ``in_strb_q``, ``in_block_q``
     - 38
     - 606
     - 15.70%
     - 0.249 mW
   * - ``u_write_path.stage_data_q``, ``stage_bytes_q``
     - 36
     - 576
     - 15.71%
     - 0.229 mW
   * - ``u_write_path.write_data_q``, ``write_bytes_q``
     - 36
     - 576
     - 15.71%
     - 0.231 mW
   * - ``u_stream.ev_data_q``, ``ev_mask_q``, ``ev_block_q``
     - 38
     - 606
     - 15.72%
     - 0.233 mW
   * - ``u_entries.hold_entry_q``
     - 4
     - 64
     - 15.70%
     - 0.022 mW
   * - ``u_entries.tag_q``, two gates an entry
     - 32
     - 480
     - 0.98% mean, from 0.00% (entries 13 to 15) to 3.69% (entry 11)
     - 0.037 mW
   * - ``fill_data_q``, ``fill_mask_q``
     - 36
     - 576
     - 0.01%
     - 0.022 mW

The other 767 flops are on the ungated clock, reached from ``clk`` through
buffers alone, and take 1.054 mW, 60% of the registers' power with 18% of
the flops. A flop loads without an enable when it is ungated and no path
through combinational cells leads from its own output back to its D input
(the scan multiplexer inside the cell is not seen). 59 flops do so, for
0.084 mW. The other 708 hold their value through a multiplexer or compute
it from itself, as a counter or a state flag does. The share of cycles in
which a flop's output changes is its toggle rate over the clock's cycle
rate.

.. list-table::
   :header-rows: 1

   * - Ungated registers
     - Flops
     - Output changes
     - Power
   * - ``u_entries.idle_q``, the idle counters
     - 256
     - 3.97% of cycles
     - 0.364 mW
   * - ``u_victim.order_q``, the age matrix
     - 120
     - 0.31%
     - 0.159 mW
   * - ``u_entries.written_q``
     - 64
     - 0.49%
     - 0.084 mW
   * - ``u_stream.queue_q``, the eviction FIFO
     - 64
     - 0.10%
     - 0.082 mW
   * - entry flags (``open_q``, ``queued_q``, ``streaming_q``,
       ``waiting_q``, ``free_q``, ``held_q``, ``next_free_q``,
       ``draining_q``) and ``u_probe.wait_mask_q``
     - 144
     - 0.00 to 0.85%
     - 0.199 mW
   * - pointers, rows, lines and single-bit state of the input, write
       path, stream and probe
     - 60
     - 0.00 to 11.79%
     - 0.082 mW
   * - loading without an enable: ``cfg_timeout_q`` (16),
       ``u_entries.expired_q`` (16), ``cfg_threshold_q`` (5),
       ``ret_entry_q`` (4), ``u_entries.next_free_index_q`` (4) and 14
       single-bit valid, request and status flops
     - 59
     - 0.00 to 9.32%
     - 0.084 mW

::

    registers: 4251 flops, 3484 behind a clock gate, 767 on the ungated clock: 708 with a path from their own output to D (hold or compute), 59 without one (load every cycle)

Hold buffers at the top
-----------------------

Hold repair names every buffer it inserts ``hold<N>``. A hold buffer is
counted two ways: the buffers so named in the final netlist, and the sum of
the counts that hold repair reports in the logs of the four steps that run
it (the clock tree, its hold pass, and the routed hold passes at FF and SS),
read by the pattern ``HOLD_REPAIR_COUNT`` of ``tools/tools.mk``. The two
agree at every level of both revisions, and no hold buffer lies on a clock
net. The power is from each
top's run and the area is the LEF footprint.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwa_top``
     - ``cwa_top-final``
   * - named ``hold<N>`` in ``6_final.v``
     - 8,684
     - 9,411
   * - inserted, by the logs (tree, tree hold, route FF, route SS)
     - 2,660 + 2,435 + 3,080 + 509 = 8,684
     - 3,360 + 2,295 + 3,403 + 353 = 9,411
   * - cells
     - 6,490 BUFx2 and 2,183 BUFx4 (RVT), 11 BUFx2 (LVT, SLVT)
     - 7,417 BUFx2 and 1,903 BUFx4 (RVT), 91 others
   * - area
     - 696.7 um2, 7.8% of the top's cell area
     - 741.6 um2, 7.1% of the top's cell area
   * - power at TT
     - 0.568 mW, 1.5% of the top's own 37.571 mW
     - 0.870 mW, 2.1% of the top's own 40.995 mW
   * - in each bank, in the codec
     - 1,787, 2,783
     - 1,580, 2,783

::

    ok hold buffers: 8684 named holdN in the netlist (0 on a clock net), 8684 inserted by hold repair (4_1_cts_tree.log 2660, 4_1_cts_hold.log 2435, 5_2_route_hold.log 3080, 5_2_route_hold_ss.log 509)
    ok hold buffers: 9411 named holdN in the netlist (0 on a clock net), 9411 inserted by hold repair (4_1_cts_tree.log 3360, 4_1_cts_hold.log 2295, 5_2_route_hold.log 3403, 5_2_route_hold_ss.log 353)

Estimates
---------

- The SRAM macros' Liberty is an abstract model, with one energy per clock
  edge whatever the enables, the same for reads and writes, and one view for
  every corner at 0.7 V. The SRAM group, 95.5% of the bank, the idle edge
  figure and the clock gate argument that it suggests are therefore
  estimates of the model, not of a memory.
- ``power.macro_mw`` adds a constant 3, 5 and 4 mW to each macro from the
  specification's table of SRAM power for IR analysis, 117 mW of the total.
- The activity comes from a run without cell delays, so glitches are not
  counted.
- Each bank counts at the power of ``u_bank0``, the instance that the bank's
  run measures.

Checks seen to fail
-------------------

Each case below ran on scratch copies outside the repository and failed
with the message given. The checks pass on the real reports.

- A leakage figure of ``hold3311`` blanked in ``instances.tsv``: a figure
  is missing or not a number.
- The row of ``u_storage.u_valid.u_macro`` removed: an instance without a
  figure, and a sum of 77.470 mW against 86.660 mW.
- ``hold3311`` given a cell that no LEF holds: no LEF, and one instance
  fitting no group.
- ``hold3311`` made an AND2x2 in the netlist: named as a hold buffer but no
  buffer, and 1,786 named against 1,787 inserted.
- power_mw raised by 0.1 mW in ``report.json``: a difference of -0.1000 mW.
- One log reporting 263 hold buffers for 262: 1,787 named against 1,788
  inserted. Logs given without the pattern: the check stops. A pattern that
  matches no line: 1,787 named against 0 inserted.
- ``u_bank0`` given power of its own in the top's table: the partition would
  count twice. The top without the codec's run named: no run given.
- ``ren_in`` of one SRAM removed from the activity: no activity for it. A
  comma in a figure: unparsed figures. ``clk`` stated at 1.0 ns: the
  workload's 0.888 ns fails.
- ``make power-breakdown`` before the final codec's run existed: no rule to
  make its ``instances.tsv``, and the target stopped.

Not run or not judged
---------------------

- Whole sign-off runs, and every check of the command but power. The
  partitions' power at the top rests on their own power runs, added by the
  script, since the top's runs left them out.
- A simulation of the project's own. The share of cycles with a read or a
  write together was not measured.
- The activity of the codec's and the top's registers and clock gates. The
  top's 11,265 flops take 10.046 mW, more per flop than the bank's, and were
  not split into gated and ungated.
- The feedback test is structural. It does not tell a hold multiplexer from
  a counter, and it counts a flop whose D input is constant as loading
  every cycle.
- The hold buffer count rests on the names. A hold buffer removed by a
  later repair and replaced by one of another name would leave both counts
  equal.
- The clock tree group holds every buffer, inverter and clock gate on a
  clock's path. A clock path through any other cell would end there, and
  none was looked for.

Remade on whole runs
--------------------

``make power-breakdown`` was run again on the whole record runs of run 026
(commit 9b27ce9's layouts, built anew in a fresh clone). Every group of every
level came out the same as above. The tops' whole runs count their
partitions by the partitions' own runs, so their power_mw is the total with
the partitions, 397.911 mW and 401.533 mW, and the groups add up to it with
a difference of 0.0000 mW. The partitions were missing from the top only in
the runs made with ``--only power``.
