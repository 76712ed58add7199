Top to GDS
==========

The top is taken from its placement through the clock tree, global and
detailed route, a final stage and the GDS with the partitions' routed
abstracts and timing views (run 010), by the same make definition as the
partitions (``make top-gds``, 8 threads). The GDS merge reads the banks' and
the codec's own GDS. Figures are the flow's, on parasitics written and read
back, at commit 95caa48.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Cells added
   * - placement (ideal clocks)
     - +67.7 ps
     - not timed
     - not timed
     - 
   * - clock tree, after repair at SS and FF
     - -167.0 ps
     - +17.1 ps
     - +6.1 ps
     - 2,974 and 6,407
   * - global route
     - -132.1 ps
     - -14.2 ps
     - not timed
     - 
   * - detailed route
     - -141.7 ps
     - +13.8 ps
     - not timed
     - 
   * - partition clock balance, hold at FF, setup and hold at SS
     - +5.4 ps
     - +24.0 ps
     - +8.5 ps
     - 3 delay buffers, 3,032 and 34
   * - final
     - +5.4 ps
     - +24.0 ps
     - not timed
     - 127,683 fill and decap cells

The router left no violation, and global route no overflow (20.3% of the
tracks used, tightest area 118% at the data memory's pins).

Clock tree
----------

The tree builder drives 10,941 sinks of ``clk`` at a path depth of 8 to 10,
and the registers' mean arrival at SS is 524 ps once routed. The two metadata
memories and the five partitions are taken off the clock before the tree is
built. Each memory then gets a driver at its pins, and each partition a
driver at its clock pin, fed from the level of the tree that brings the
memory's pins, or the partition's registers given its own insertion delay
(bank 202 ps, codec 332 ps), closest to the top's mean. On estimated wires
every partition came within 42 ps. Once routed, the first build read the
partitions' registers up to 150 ps ahead of the top's, and flat timing then
failed hold by 41 ps into ``u_input_stage``. A pass on the extracted routes
now adds delay buffers at each partition's clock pin that runs early by
20 ps or more:

::

    route: u_bank0 registers 31.2 ps off the top's mean of 524.2 ps after 0 delay buffers
    route: u_bank1 registers 49.4 ps off the top's mean of 524.2 ps after 0 delay buffers
    route: u_bank2 registers 11.2 ps off the top's mean of 524.2 ps after 1 delay buffers
    route: u_bank3 registers -14.7 ps off the top's mean of 524.2 ps after 1 delay buffers
    route: u_codec registers 23.3 ps off the top's mean of 524.2 ps after 1 delay buffers

Positive figures are late. Banks 0 and 1 were late on their chosen feed and
the pass cannot make them earlier.

Cause and fix
-------------

- The first clock tree report read -383.8 ps from ``rst_n`` to
  ``m_axi_bready``: the reset inputs' reference pin added the tree's 511 ps
  to a bound that ignores clock latency. They now count from the clock's
  source.
- The same report read -196.7 ps at ``u_backend.u_core_regs.writes[30]``,
  a 25-gate carry chain. The event counters now split their carry at 16 bits.
- In the flow's free mode, setup from ``scan_en`` and ``test_mode`` was
  repaired with long buffer chains (-47 ps into ``u_bank3/scan_en``),
  though no sign-off mode has those paths. The flow's mode now leaves them out.
- Setup at SS after detailed route (-141.7 ps) is repaired on the routed
  database, before hold repair at SS, with 5 ps of margin.
- A physical sign-off run of the previous build read a static drop of 2.29%
  on VDD at the tag memory, against 2%. The memories now have 0.408 um M5
  straps at 1.62 um of their own.

Unchecked
---------

The final-stage figures are the flow's own; sign-off's are in run 012. The
balance pass judges the partitions by the mean register arrival of their own
final reports, not by flat timing.
