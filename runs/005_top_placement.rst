Top floorplan and placement
===========================

The top places the four banks and the codec as hard macros from abstracts of
their placed databases, which keep every pin and close M1 to M6 except each
partition's M6 band, so that the top can route its buses over the bands. The
die follows from the partition outlines and 12 um channels.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um)
   * - die
     - 408.024 x 204.120
   * - ``u_bank0``, ``u_bank1`` (R0)
     - (2.160, 142.020), (132.480, 142.020)
   * - ``u_bank2``, ``u_bank3`` (MX)
     - (2.160, 2.160), (132.480, 2.160)
   * - ``u_codec``
     - (262.788, 29.9), 128.952 x 129.060
   * - spine
     - x 2.16 to 262.79, y 62.10 to 142.02 (79.92 um tall)
   * - tag and data SRAMs (MY)
     - (262.788, 159.792), (279.548, 159.792)

Run ``make top-place`` and ``make top-congestion`` from the tree of commit
81d96da (4 threads, about 3 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells, taps and end caps included
     - 65,165
   * - utilization of the top's rows
     - 25.5% (spine 22.5%)
   * - worst setup slack, flow constraints, SS, ideal clocks
     - +44.1 ps
   * - worst setup slack, func, clk / hclk
     - +52.8 ps / +903.8 ps
   * - total negative slack
     - 0
   * - global route overflow
     - 0
   * - nets across the spine between the bank pairs
     - 1,936
   * - own scan chains
     - 21 of 516 to 517 flops on clk, one of 316 on hclk

The nets across the spine use 989 of 2,220 M2 tracks, 779 of 1,665 on M4 and
447 of 1,248 on M6 outside the bands. The most crowded place is over the data
SRAM at (279, 164), where the global router sees 119% of what detailed
routing can fill. This run has the base revision's buses only: synthesis
removes the tied-low forwarding return, so design-review finding R9 (global
route with the final revision's buses) is still open. The first placement put
``rst_n`` over ``u_bank1``, and the outputs it gates missed setup by up to
140 ps; over the channel east of the banks they have +118 ps or more.
