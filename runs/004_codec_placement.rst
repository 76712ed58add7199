Codec floorplan, M6 band and supply drop
========================================

The codec has no macros. Its outline was derived from the first synthesis:
7,054 um2 of cells, 1,027 um2 more once the flops have their scan twins and
62 um2 of taps, at 50% utilization, give a square core of 128 um (die
128.952 x 129.06 um). Line and fill pins stand on the west edge and sector
and metadata pins on the east edge, on M4 and M6.

The first floorplan kept the reserved third of the M6 tracks as a band along
the west edge, which faces the spine. M6 runs east to west, so the band cut
every M6 strap off the west third, and those cells were fed over M1 rails up
to 43 um long (PDN-0178). The static drop, measured with the power-grid
analysis of the layout tool at an input activity of 0.1 and fed from the M6
supply pins, was 18.6% on VDD. The top's buses cross the codec east to west
at the spine's height, so the band was moved to the middle third of the
codec, and the M5 straps under it were widened.

.. list-table::
   :header-rows: 1

   * - Band and M5 straps
     - VDD drop
     - VSS drop
     - Worst setup slack
   * - west edge, 0.12 um at 2.7 um
     - 18.61%
     - 17.42%
     - +68.4 ps
   * - middle, 0.12 um at 2.7 um
     - 2.95%
     - 2.50%
     - +37.7 ps
   * - middle, 0.408 um at 2.7 um (taken)
     - 0.97%
     - 0.81%
     - +41.3 ps

The figures of the last row come from ``make codec-ci`` at commit 03067cb
(4 threads, 49 s from RTL): 48,421 placed cells with 2,138 taps, utilization
50.9%, total negative slack 0, 28 chains of 503 to 504 flops, and no fault in
either check. The worst path runs from the packer's block register to
``wsec_data``. The drop figures are placement-stage estimates at an assumed
activity, not sign-off's, which feeds the grid at its pins with the
workload's power. The bank measured the same way gave 1.03% (VDD) and 1.34%
(VSS), just over its 1% share, and its grid is unchanged so far.
