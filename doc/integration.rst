======================
Sinter-CWA integration
======================

Sinter-CWA is placed in the SoC as one hard block, ``cwa_top``, once per
cache slice. The four ``cwa_bank`` instances and the ``cwa_codec`` inside it
are hardened partitions, and their views are delivered as well, so that the
top can be timed or checked flat. The block exists in two revisions with the
same outline, pins and constraints. The base revision ties the forwarding
bus low, and the final revision drives it (see Revisions).

Ports and their behaviour are given in interface.rst, and how the block is
built in specification.rst.


Views
=====

``make handoff`` builds every level of both revisions and copies its views
into ``build/handoff/<revision>/<level>/``. ``make handoff-base`` and
``make handoff-final`` make one revision, and ``HANDOFF_LEVELS`` narrows
either to some levels. The target builds whatever is missing from RTL on,
and fails when a view cannot be made or when a stage's recorded inputs no
longer match the checkout. The targets are in ``mk/handoff.mk``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - File
     - View
     - Made by
   * - ``<level>.gds``
     - layout
     - GDS merge of the final stage's DEF (``flow/gds.py``), at the top with
       the partitions' GDS merged in
   * - ``<level>.lef``
     - abstract
     - ``flow/abstract.tcl`` in the slow corner's session
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing
     - ``flow/abstract.tcl``, one session a corner, from the level's SDC
       without ``set_driving_cell``
   * - ``<level>.v``
     - netlist
     - final stage (``flow/final.tcl``), after fill
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - the level's sign-off run where it read this layout, else the final
       stage
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints
     - ``flow/mode_sdc.tcl``, the level's SDC read in each sign-off mode
   * - ``manifest.tsv``
     -
     - ``flow/handoff.py``

The manifest has one row a file, with the revision, level, view, corner,
mode, the make stage or sign-off run that made the file, its commit, its
SHA-256 and a note. For a sign-off run the commit is the newest on the
branch whose files equal the tracked inputs that the run lists.

The platform has one set of extraction rules, so the SS, TT and FF
parasitics of a level are one extraction, and the three files are equal.
Each level of each revision takes them from its whole sign-off run when that
run read the same layout (``build/signoff/<level>`` for the base revision,
``build/signoff/<level>-final`` for the final one), and from the final stage
otherwise. The manifest names which.

The mode constraints are the committed SDC as sign-off reads it in that
mode, written out whole after the extracted wires are read. They hold the
mode's case analysis (``scan_en`` and ``test_mode`` at 0 in ``func`` and at
1 in ``shift``), the clocks, the derates, and the port budgets against this
layout's register nearest the mean clock arrival at SS. Times are in ps and
loads in fF, the units of the ASAP7 Liberty files. The timing views are
written from the flow's own mode, in which ``scan_en`` and ``test_mode`` are
free.


Outlines and pins
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
   * - ``cwa_top``
     - 408.024 x 204.12
     - west (``cw_``, ``cr_``, ``fwd_``) and east (``m_axi_``) on M4 and
       M6; north (``ahb_``, clocks, resets, test) on M5 and M7
     - ``VDD`` and ``VSS`` on M9, the mesh's vertical straps over the
       core's height
   * - ``cwa_bank``
     - 118.314 x 59.94
     - all 2,435 on the long edge that faces the spine (south in R0), on M3
       and M5, ``clk`` at the middle of the edge
     - ``VDD`` and ``VSS`` on M6, the horizontal straps
   * - ``cwa_codec``
     - 128.952 x 129.06
     - ``ln_``, ``fill_`` and ``clk`` on the west edge, ``wsec_``,
       ``rsec_``, ``meta_``, ``rst_n`` and the scan and test ports on the
       east edge, on M4 and M6
     - ``VDD`` and ``VSS`` on M6, the horizontal straps

The top's abstract closes M1 to M9 over the whole die, so nothing of the
chip may be routed over the block. On the north edge ``clk``, ``scan_en``
and ``test_mode`` enter over the channel between the bank columns and
``rst_n`` over the channel east of the banks, and the AHB-Lite ports,
``hclk``, ``hresetn`` and the ``hclk`` scan chain stand above the column
east of the metadata SRAMs. The outputs that fall with ``rst_n``
(``cw_ready``, ``cr_ready``, the AXI valids, ``m_axi_bready`` and
``m_axi_rready``) stand at the north end of their edges.

A partition's abstract closes M1 to M6 over its outline except its M6 band,
which carries none of its signals and is left to the top's buses. The bank's
band is the 20.38 um of M6 along its spine edge, and the codec's runs through
its middle at the spine's height. M7 over the partitions belongs to the top.


Clocks
======

``clk`` (888 ps) clocks every partition and most of the top, and ``hclk``
(2.5 ns, asynchronous to ``clk``) only the AHB-Lite registers and the fabric
side of the two crossings. Both enter on the top's north edge. Every port is
registered next to its pin, and the port budgets count from the mean clock
arrival at the block's registers, not from the clock pin. The chip's clock
must therefore allow for the latency below between the clock pin and the
port registers.

.. list-table:: Latency of ``clk`` from the level's clock pin, min / mean / max (ps)
   :header-rows: 1
   :widths: 12 18 18 17 18 17

   * - Level
     - Registers
     - Base, SS
     - Base, FF
     - Final, SS
     - Final, FF
   * - ``cwa_top``
     - input ports (1,800)
     - 543.6 / 571.5 / 579.7
     - 313.7 / 325.0 / 335.7
     - 664.5 / 692.3 / 703.1
     - 349.8 / 368.9 / 378.3
   * -
     - output ports (349 base, 925 final)
     - 549.3 / 565.7 / 576.6
     - 313.7 / 321.3 / 330.3
     - 664.9 / 690.5 / 702.7
     - 351.6 / 367.3 / 375.0
   * -
     - all (10,945 base, 12,675 final)
     - 540.5 / 570.8 / 593.5
     - 313.4 / 325.7 / 344.3
     - 658.2 / 680.3 / 714.2
     - 349.5 / 364.9 / 387.5
   * - ``cwa_bank``
     - input ports (1,221)
     - 237.9 / 249.2 / 254.5
     - 126.4 / 132.5 / 136.9
     - 218.8 / 224.2 / 228.7
     - 113.8 / 121.4 / 126.2
   * -
     - output ports (618)
     - 239.5 / 249.9 / 254.3
     - 126.8 / 132.7 / 136.8
     - 221.4 / 225.1 / 229.0
     - 116.8 / 121.9 / 126.4
   * - ``cwa_codec``
     - input ports (880)
     - 343.6 / 359.4 / 367.6
     - 180.3 / 190.9 / 197.8
     - as base
     - as base
   * -
     - output ports (992)
     - 340.5 / 356.3 / 366.8
     - 177.9 / 191.4 / 200.7
     - as base
     - as base

The figures are those of the clock report (``checks/clock_SS.txt`` and
``clock_FF.txt`` of each level), the late rising arrival at each register
with extracted wires, on the layouts of run 033 (release 1.1). The final
top's tree is about 110 ps deeper at SS than the base's. The base bank's tree
came out one buffer level deeper than the final bank's. The banks' SRAM
clock pins are clocked 35 ps ahead of their registers at SS by design
(specification.rst, SRAM clock gates). The clock report groups ``clk``
only, so no latency of ``hclk`` to the AHB-Lite port registers is on record.
The timing views carry the clock tree's delays in their arcs.

In mission mode the chip must hold ``scan_en`` and ``test_mode`` at 0, as
mode ``func`` assumes. In mode ``shift`` both clocks run at 10 ns.


Port budgets
============

The budgets of the top are the specification's, set in
``constraints/cwa_top.sdc``. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output loaded with 4 fF in both modes.

.. list-table:: ``cwa_top`` in mode ``func``
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Edge
   * - ``cw_``, ``cr_``
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
     - west
   * - ``fwd_``
     - ``clk``
     -
     - 355 / 0 ps
     - west
   * - ``m_axi_``
     - ``clk``
     - 445 / 0 ps
     - 445 / 0 ps
     - east
   * - ``ahb_``
     - ``hclk``
     - 1.0 ns / 0
     - 1.0 ns / 0
     - north
   * - ``scan_in[80:0]``, ``scan_out[80:0]``
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
     - north
   * - ``scan_in[81]``, ``scan_out[81]``
     - ``hclk``
     - 1.0 ns / 0
     - 1.0 ns / 0
     - north
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 / 0
     -
     - north

``rst_n`` and ``hresetn`` are bounded at 888 ps from the port, without the
clock's latency and without a hold check, because both assert
asynchronously through the reset synchronizers. In mode ``shift`` the
functional ports are false paths, and the scan ports keep the budgets above
against the 10 ns clocks.

The partitions' budgets are the same for every port, set in their SDC
against the partition's own mean register arrival (specification.rst,
Boundary budgets): inputs 266 ps maximum and 44 ps minimum, outputs 577 ps
maximum and 0 minimum, 30% and 65% of 888 ps. The top's tree feeds each
partition's clock pin at the point that brings the partition's registers
nearest the top's mean (specification.rst, Clock tree).


Power
=====

The block has one supply pair, ``VDD`` (0.63 V at SS) and ``VSS``, and no
power domains or switches. The chip's grid joins the top at its M9 straps,
pairs of 1.6 um at a pitch of 10.848 um, which are the top's supply pins.
Sign-off takes every M9 pin shape as an ideal source, so the chip must feed
each strap along its length, through bumps or its own grid above M9, and any
drop up to the straps comes on top of the block's budget.

Inside the top an M8 mesh crosses the M9 straps, M7 straps cross the whole
die, and each partition has an M7 grid of its own over its centre line that
joins the partition's M6 supply straps (specification.rst, Power). A
partition placed on its own is joined the same way, by M7 straps over its M6
supply straps.

The static IR limit of 3% a rail is shared out between the levels, because
their drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 24 18 18 24

   * - Level
     - From, to
     - Share
     - Worst drop, VDD / VSS, base
     - Worst drop, VDD / VSS, final
   * - ``cwa_top``
     - M9 pins to the partitions' pins and the top's cells
     - 2%
     - 0.63% / 0.78%
     - 0.74% / 0.74%
   * - ``cwa_bank``
     - M6 pins to cells
     - 1%
     - 0.30% / 0.34%
     - 0.26% / 0.32%
   * - ``cwa_codec``
     - M6 pins to cells
     - 1%
     - 0.45% / 0.37%
     - as base

The figures are those of the whole sign-off runs of run 033. The top's run
counts each bank and the codec at the power of their own runs (base
41.4 mW and 13.7 mW, final 40.7 mW and 13.7 mW), and puts the whole block
at 212.5 mW in the base revision and 211.6 mW in the final one, on the
workload at TT, with every SRAM clock pin gated by its port's enable. The SRAMs count at the specification's figures (3 mW a
``fakeregfile_64x64``, 5 mW for ``fakeram_256x64`` and 4 mW for
``fakeram7_256x32``).


Reset and power-up
==================

``rst_n`` resets the core side and ``hresetn`` the AHB-Lite port and the
configuration registers. Both are active low and asserted asynchronously,
and each is released through a two-flop synchronizer on its own clock. The
chip must keep both clocks running while either reset is asserted. At
power-up both resets are asserted, and they can be released in either
order. Each pulse must span two rising edges of its clock (1.776 ns for
``rst_n`` and 5.0 ns for ``hresetn`` at the nominal clocks), in
``test_mode`` too.

The memory side of the AXI4 port must be reset with ``rst_n``, because a core
reset abandons the outstanding transactions and the block expects no
response while ``rst_n`` is low. The AHB-Lite master must be reset with
``hresetn`` and issue only IDLE transfers up to the third ``hclk`` edge after
``hresetn`` rises.

After ``rst_n`` rises, ``cw_ready`` and ``cr_ready`` stay low until the core
has taken its configuration from the fabric side, at most about 12 ns at the
nominal clocks. When ``rst_n`` rises while ``hresetn`` is still low, or after
``hresetn`` rises but before the next ``hclk`` edge, as it can at power-up,
the transfer waits for the fabric reset. In ``test_mode`` the synchronizers pass both
resets straight through, and the tester holds them. What each port shows
during and after a reset of one domain alone is given in interface.rst,
Reset. A core reset drops the blocks in flight and the metadata cache, so
software drains the block (DRAIN at 1 until STATUS.BUSY reads 0) before a
core reset to keep memory consistent. After a fabric reset alone the core
keeps each configuration register until software writes it again.


Estimates
=========

The SRAMs have a typical Liberty view only, timed at every corner with a 10%
derate, and their power is the specification's figure. The top is signed
off with the partitions' abstracts and timing views. Figures that rest on
either are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Rests on
     - Run
   * - setup and hold slack of the top, base +12.3 ps and +10.0 ps, final
       +18.3 ps and +8.9 ps
     - partition timing views, metadata SRAMs' typical view
     - run 021
   * - slack of paths through the bank's register files
     - typical view
     - run 021
   * - flat setup and hold of the top, base +12.4 ps at SS and +6.2 ps at
       FF, final +12.3 ps and +6.2 ps
     - typical views of every SRAM
     - runs 020 and 019
   * - the top's IR drop, base 1.32% and 1.59%, final 1.32% and 1.59%
     - each partition's current drawn at its centre line, SRAM power
     - run 021
   * - the bank's IR drop and power, 0.59% and 86.7 mW in both revisions
     - SRAM power
     - run 021
   * - arcs of the top's timing views in ``build/handoff``
     - partition timing views, metadata SRAMs' typical view
     -

The codec has no SRAM, and its own figures rest on neither.


Revisions
=========

Both revisions have the same outlines, pins, supply grid, constraints and
budgets. The final revision is the base RTL with ``eco/final/rtl.patch``
applied by ``make final-sources``, laid out by the base flow into
``build/final/`` (``make final-layouts``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - Final revision
   * - ``fwd_data``, ``fwd_mask``
     - tied low
     - the probed line and its byte-valid mask with ``fwd_valid`` and
       ``fwd_hit`` both 1, else 0
   * - ``cr_addr``
     - bits [39:8] name the block
     - bits [39:8] name the block and [7:6] the line
   * - probe hit
     - drains the block, answered once it has retired
     - the block stays open, answered from the 14th edge on (interface.rst,
       Forwarding response, final revision)
   * - eviction after a probe hit
     - the block is drained
     - the copy read is kept until the 64th ``clk`` edge after the answer,
       so ``STATUS.BUSY`` can stay 1 up to 64 cycles longer
   * - cells after synthesis, flat
     - 131,073
     - 138,261 (5.5% more), most in the top's return path (run 019)
   * - starting utilization targets, bank and codec
     - 50%, 50%
     - 54%, 51%
   * - sign-off configuration
     - ``signoff/<level>.toml``
     - ``signoff/final/<level>.toml``, runs named ``<level>-final``, with a
       frozen table against the base layout for the bank and the top; the
       codec is the base codec byte for byte
   * - starting utilization, measured (bank, codec)
     - 50.25%, 49.80%
     - 51.31%, 49.80%, below the targets, because the drop adds less
       logic to the bank than planned (design review, F4) and none to the
       codec
   * - top's clock skew at SS
     - 52.9 ps
     - 55.9 ps
   * - parasitics in ``build/handoff``
     - the level's whole sign-off run
     - the level's whole sign-off run

The sign-off command signs off every level of both revisions (runs 033
and 034). The design is not signed off in full while the own checks listed
in ``signoff/pending`` miss their targets: the final revision's starting
utilization below.


Open items
==========

- The final revision's starting utilization misses its targets of 54% for
  the bank and 51% for the codec (51.31% and 49.80%), for the reasons in
  Revisions. The outlines stay as in the base revision.
- The top's drop is analysed with each partition's current drawn at its
  centre line. A partition's real current, spread over its supply pins, is
  not analysed.
- One surviving mutant at the top, a bit of the PROBES counter above 2^16,
  needs 786,552 cycles of probes and has no test.
