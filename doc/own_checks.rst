==========
Own checks
==========

Sign-off does not measure every target of Sinter-CWA. The checks below
cover the rest. Each one reads a level's final layout (``6_final.def``,
``6_final.odb``, ``6_final.v`` and ``6_final.spef`` in ``build/<level>``),
writes a short report and fails when its rule is broken. A check that cannot
run also fails: a missing file, a line that cannot be parsed or a report
without a figure is never taken as a pass.

``make own-checks`` runs all of them, and ``bank-own-checks``,
``codec-own-checks``, ``top-own-checks`` and ``flat-checks`` run one level
each. The targets are in ``mk/checks.mk``. Reports are written to
``build/<level>/checks/`` and, for the flat design, to ``build/flat/``. A
failing report is kept as ``<report>.new`` and is also printed.

The layout checks are Python scripts in ``checks/``, which share the DEF and
LEF reader ``checks/layout.py``. The cell, SRAM and technology LEFs are read
from the ASAP7 platform of the flow at run time. Clock and flat timing are
layout tool scripts in ``flow/``.


Checks
======

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Check
     - Rule
     - Source
     - Script and report
   * - Utilization
     - Standard-cell area with taps, over the core less the SRAMs and
       partitions, at the start of placement must be within 1 point of the
       specification's starting utilization for the level and revision.
       Fill and decap cells are left out. The final layout's figure is
       reported only.
     - Sinter-CWA specification, Floorplan and Sizes and margins
     - ``checks/utilization.py``, ``utilization.txt``
   * - SLVT share
     - SLVT cells must be at most 35% of the cells at every level and over
       the flat design (the top's own cells, four banks and the codec).
     - Sinter-CWA specification, Cell mix
     - ``checks/slvt_share.py``, ``slvt.txt``, ``build/flat/slvt.txt``
   * - Channels
     - The gap between a partition and its nearest partition or SRAM on
       each side must be at most 12 um.
     - Sinter-CWA requirements, Targets
     - ``checks/channels.py``, ``cwa_top/checks/channels.txt``
   * - M6 band
     - In each partition, a run of M6 tracks at least a third of the total
       must carry none of the partition's signals, at the bank's spine edge
       or through the codec's middle. Signal wires must use at most two
       thirds of the M6 track length.
     - Sinter-CWA requirements, Targets. Sinter-CWA specification,
       Floorplan and Spine and M6 band
     - ``checks/m6_band.py``, ``m6_band.txt``
   * - Routing layers
     - Every shape of a partition lies on M1 to M6. At the top, signals
       lie on M1 to M7, and M8 and M9 carry power and ground only.
     - Sinter-CWA requirements, Targets. Sinter-CWA specification,
       Floorplan
     - ``checks/routing_layers.py``, ``routing_layers.txt``
   * - Gated SRAM clock pins
     - Every SRAM clock pin sits behind a clock gate of its own: 18 in each
       bank, 2 at the top.
     - Sinter-CWA specification, SRAM clock gates
     - ``checks/gated_macros.py``, ``gated_macros.txt``
   * - Reset terms
     - No register reads the output of a reset synchronizer that does not
       clear it, in its next value or its clock gate's enable.
     - Sinter-CWA specification, AXI4 master and registers
     - ``checks/reset_terms.py``, ``cwa_top/checks/reset_terms.txt``
   * - Clock latency and skew
     - Latency and skew are reported at SS and FF, and a group without a
       figure fails.
     - Sinter-CWA specification, Clock tree
     - ``flow/clock_report.tcl``, ``clock_SS.txt``, ``clock_FF.txt``
   * - Power budget
     - The design's power on the workload at TT must be at most 215 mW in
       the base revision and 219 mW in the final one, and each bank's at
       most 41.5 mW.
     - Sinter-CWA specification, Power
     - ``checks/power_budget.py``, ``cwa_top/checks/power_budget.txt``
   * - Top register skew
     - The skew over the top's registers at SS must be at most 60 ps.
     - Sinter-CWA specification, Clock tree
     - ``checks/clock_skew.py``, ``cwa_top/checks/clock_skew.txt``
   * - Flat timing
     - Worst setup and hold slack of the top with every partition's
       netlist and parasitics must not be negative, in the func and shift
       modes at SS and FF.
     - Sinter-CWA requirements, Targets
     - ``flow/flat_timing.tcl``, ``build/flat/flat_timing_<mode>_<corner>.txt``
   * - Unchanged codec
     - The final revision's codec must equal the base revision's byte for
       byte in its synthesised netlist, final DEF, final netlist and
       parasitics. It stands in for the sign-off command's frozen check,
       which rejects a start equal to the final layout.
     - Sinter-CWA specification, Final RTL drop
     - ``checks/unchanged.py``, ``build/final/cwa_codec/checks/unchanged.txt``
       (``make final-codec-unchanged``)


Rules in detail
===============

Utilization
-----------

The start is the floorplan with its taps, before placement
(``2_4_taps.def``), and the target is the specification's starting
utilization: 50% for the bank and the codec in the base revision, 54% and
51% in the final one. The top has no target, and its figure is reported
only. The final layout's figure, with the tree, repair and hold buffers, is
reported beside the start. The core is the box of the placement rows.

SLVT share
----------

A cell counts as SLVT when its master ends in ``_ASAP7_75t_SL``. Fill, decap
and tap cells are not counted, and every other standard cell is, tie cells
included. The flat count adds the top's own cells to those of each partition
times its number of instances in the top's DEF. A partition instance whose
DEF is not given makes the flat count fail.

Channels
--------

Partition and SRAM boxes are taken from their placement in the top's DEF
and the sizes in their LEFs. For each partition the nearest box on each
side, with an overlapping span, bounds a channel. The gap between two banks
whose pin edges face each other is the spine. It is reported but not held
to the channel limit. Overlapping boxes fail.

M6 band
-------

The tracks are those of the DEF's horizontal M6 track pattern. A wire,
via, patch or pin of a signal net takes every track on which a minimum-width
wire would come closer to it than the track spacing. The band is the run of
free tracks that contains the first track for a bank (its south edge in its
own frame, which faces the spine in both orientations) or the middle track
for the codec. Power straps are not counted against the band but are
reported. The share of track length in use is the merged length of signal
shapes on every track over the number of tracks times the die width.

Routing layers
--------------

Wires, patches, vias (by the metal layers of their definitions) and pins of
every net are counted. Nets with ``USE POWER`` or ``USE GROUND`` are power,
and every other net is a signal. A DEF without routed signal wires fails.

Clock latency and skew
----------------------

The routed database is read with its SPEF at one corner, with the func
mode's constraints and propagated clocks. Latency is the late rising arrival
of ``clk`` at a sink, measured from the clock port, and skew is the spread of
latency within a group. The few ``hclk`` registers at the top are not
balanced against the core clock and are left out. The groups are all registers, the registers that
capture from the level's input ports and launch to its output ports, and the
SRAM clock pins. At the top they also include the partitions' clock pins and
the top registers that feed or are fed by partition pins. Scan, test and
reset ports are left out because they reach every flop. The path-based skew
of every clock is appended to the report.

The port budgets assume 30 ps of skew across a partition boundary (Sinter-CWA
specification, Boundary budgets), which the figures can be compared against.

Gated SRAM clock pins
---------------------

``checks/gated_macros.py`` reads the level's final netlist with the kit's
and the macros' Liberty and follows each clock from its port through
buffers, inverters and clock gates. Each clock pin of an SRAM (a Liberty cell
with a ``memory`` group) must lie on a net of the clock behind a gate whose
enable is not tied high, and no gate may clock two macro pins. The count of
such pins must equal the level's (``GATED_MACRO_PINS_<level>`` in
``mk/checks.mk``). A pin on an ungated net of the clock, a pin that the clock
does not reach, a netlist that cannot be parsed or a wrong count fails. A
gate re-hung on an ungated net by the tree stage would save nothing while the
bench still passes, which is what the check is for. CI runs it on the placed
bank, and on a copy whose first read clock is moved to the clock port, which
must fail.

Reset terms
-----------

``checks/reset_terms.py`` reads the top's synthesized netlist with the
kit's Liberty. A synchronizer output is the kept net ``functional_term`` of
each ``cwa_reset_sync``, and the netlist must hold exactly three. For each
output in turn, the script sets that net to 0, ``test_mode`` and ``scan_en``
to 0, and every other input and register output to unknown, and propagates
constants through the logic. A register whose data pins lie in the output's
fanout, or whose clock gate's enable does, passes only if its next value is
then a constant (and its gate is open). A clear or preset that is then
asserted also passes. A partition pin in the fanout fails, because the
partition's logic is not read, and the output ports in the fanout are
listed. The propagation is three-valued, so a constant that needs logic
reasoning beyond it (such as a term and its inverse) is taken as unknown and
fails. The first stage of a synchronizer, which feeds its ``rst_n_edge``
copy, is not judged. On the netlist of release 1.1 the check listed 1,685
registers (the held configuration words and ``request_q``, the AHB-Lite
response registers, the skid and probe fields and ``r_data_q``). CI feeds one
held configuration bit through an OR with the fabric synchronizer's output,
which must fail.

Power budget
------------

``checks/power_budget.py`` reads the revision's whole sign-off runs of the
top, the bank and the codec (``report.json`` and ``power/instances.tsv``).
Each run's power check must have passed with a ``power_mw`` figure. A whole
top run counts its partitions' runs into its figure, and a power run alone
counts the top's own cells only, with the SRAMs' constant power. The script
tells the two apart by the top's own instances and the partitions' sum,
which differ by over 100 mW, and adds the four banks and the codec where the
run left them out. It was seen to fail on release 1.0.1's runs (397.9 mW
against 215 mW, the bank's 86.7 mW against 41.5 mW) and on a missing run.

Top register skew
-----------------

The specification bounds the skew over the top's registers at SS to 60 ps
(Clock tree). ``checks/clock_skew.py`` reads the ``registers`` group of the
top's ``clock_SS.txt`` and fails above that bound. A report of another
corner, a missing group, a group without sinks or a line that cannot be
parsed also fails. The ``registers`` group holds every edge-triggered clock pin of the core
clock outside a block, which at the top includes the two SRAM clock pins. The
partitions' registers against the top's mean, the
table's last row, are not checked by a script. Their figures follow from
the ``partition clock pins`` group and each partition's own register
latency.

Flat timing
-----------

The top's netlist and the final netlists of the bank and the codec are
linked with the hierarchy kept. The top's SPEF is read first and each
partition's SPEF is then read under its instance (``u_bank0`` to
``u_bank3``, ``u_codec``). The top's SDC is read with ``SIGNOFF_MODE`` set
to ``func`` or ``shift``. Unlike timing with the partition abstracts, the
paths inside the partitions are timed as well.


How each check was seen to fail
===============================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Failing input
   * - Utilization
     - The final revision's bank (51.31% against 54%) and codec (49.80%
       against 51%) fail (runs 026 and 033).
   * - SLVT share
     - The routed bank (5.0%) with ``--limit 0.05``. The flat count fails
       when the codec's DEF is left out.
   * - Channels
     - The placed top fails. The channels between ``u_bank0`` and
       ``u_bank1`` and between ``u_bank2`` and ``u_bank3`` are 12.006 um.
   * - M6 band
     - A copy of the routed bank's DEF with one M6 signal wire moved to
       y = 10 um leaves a free band of 156 tracks of the 313 needed.
       ``--position middle`` on the bank also fails.
   * - Routing layers
     - A copy of the routed bank's DEF with one M4 wire moved to M7.
       ``--signal-top M5`` on the bank also fails, and an unknown word in a
       route fails as unparsed.
   * - Clock latency and skew
     - A run with a SPEF file that does not exist stops before any report
       is written.
   * - Power budget
     - The design's power on the workload at TT must be at most 215 mW in
       the base revision and 219 mW in the final one, and each bank's at
       most 41.5 mW.
     - Sinter-CWA specification, Power
     - ``checks/power_budget.py``, ``cwa_top/checks/power_budget.txt``
   * - Top register skew
     - The routed top of either revision fails it (75.9 ps base, 105.7 ps
       final, at commit 9377990's layouts), as does a report cut after its
       third line. The bank's report passes with 26.0 ps.
   * - Flat timing
     - The placed top and codec without routes or clock tree (their SPEFs
       contained only the clock net) gave -11,483.7 ps of setup slack and
       failed.
