Bank floorplan and placement
============================

The outline was derived from the first synthesis (run 001): 2,356 um2 of
cells after scan replacement and about 50 um2 of taps at 50% utilization give
4,800 um2, and the nine register files add 2,106.7 um2, so the core is about
6,900 um2. At about 2:1 that is 117.2 x 58.9 um of core (118.3 x 59.9 um die).
The register files stand in one row along the north edge, mirrored in pairs
with 8.4 um pin channels, and the 2,435 signal pins are on the south (spine)
edge on M3 and M5 with the clock pin at its middle. A third of the M6 tracks
is kept free along the south edge.

Run ``make bank-place`` at commit 6d526f1, 4 threads, 32 s from RTL to
detailed placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (with 1,524 taps and end caps)
     - 15,383
   * - Utilization (cells over core less macros)
     - 51.0%
   * - Worst setup slack, SS, ideal clocks
     - +26.3 ps
   * - Total negative slack
     - 0
   * - Worst hold slack, SS, ideal clocks
     - +31.7 ps
   * - SLVT share
     - 3.1%
   * - Scan chains
     - 8 of 531 to 532 flops

The worst path runs from the open-entry count through an adder chain into
``u_entries.over_threshold_q``. The check of the floorplan targets and the
constraint check pass, and the placed netlist was proved equal to the RTL
(``make bank-equiv``, 10 s). Clock tree, hold repair at the fast corner and
routing were not run.

The early sign-off run on the placed DEF gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 5 s
    PASS  exceptions   3 of 3 items passed, 112 s
    PASS  constrained  19 of 19 items passed, 113 s
    PASS  sdc          20 of 20 items passed, 116 s
