Top register skew, third attempt
================================

The specification bounds the skew over the top's registers at SS to 60 ps
(Clock tree). Release 1.0.1 measured 75.9 ps in the base revision and
105.7 ps in the final one (``checks/clock_skew.py`` on ``clock_SS.txt``,
runs/026_clean_signoff.rst). The first two attempts were the tree builder's
own tree and a floorplan trunk (runs/017_top_clock_tree.rst). This record
finds the cause in the clock reports of release 1.1's first top layouts and
gives the fix, a levelling of the tree's leaves on the extracted routes. The
RTL is that of commit c330079 with the SRAM clock gates, and the flow that
of commit 12efcab plus the change of the row.

Cause
-----

Each register's late clock arrival at SS was read on the routed top
(``6_final`` with its SPEF), with the chain of cells from its clock pin back
to the port. On the first base top of release 1.1, built with the tree
stage of 12efcab, the registers spread over 452.2 to 531.2 ps (79.0 ps). The
spread followed the tree's structure, not the floorplan.

.. list-table:: Base top, first layout, registers by clock path
   :header-rows: 1

   * - Clock path, register back to port
     - Registers
     - Late arrival at SS, mean
   * - clock gate and 7 buffers
     - 1,498
     - 474.2 ps (463.8 to 479.5)
   * - clock gate and 8 buffers
     - 4,888
     - 496.3 ps
   * - 9 buffers, no gate
     - 4,219
     - 512.4 ps (464.7 to 531.2)

A gated branch with one buffer less than the free ones led them by a whole
buffer level. The tree builder balances gated branches against the rest on
its own delay model, and setup repair then resized the 423 gates from the x1
R cell to x3 to x8 cells in L and SL, which sped their branches up::

    [WARNING CTS-0927] clk reaches a clock gate or divider 113.6 ps before its last register.
    [INFO CTS-0901]  Latency 504.8 - 526.3 ps, skew 21.5 ps, largest slew at a register 44.9 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 88.1 ps apart, over all ways and edges, derates included.

The tree builder's own figure (21.5 ps) and the timer's (88.1 ps) differed
already at the tree stage. Once routed, whole leaves under one branch of the
tree (``clknet_6_5__f_clk`` in one build, ``clknet_5_4__f_clk`` in the next)
sat 40 to 60 ps from others under a second branch.

Fix
---

The leaves are levelled where the wires are known. The route stage's balance
pass, which already fed each partition's clock pin to the top's mean, now
also reads every leaf of ``clk``: each clock buffer or clock gate that drives
register clock pins, and at the top the two SRAM pins' gates. Where a leaf's
registers lead the registers' mean by more than 10 ps, one ``BUFx2`` goes in
front of the leaf's driver for every further 20 ps of lead, and the clock
gates and these buffers are kept from later resizing (``flow/route.tcl``,
``leaf_balance_tolerance`` in ``flow/cwa_top.tcl``). The new buffers are
routed with the pass's incremental route.

.. list-table:: Attempts on release 1.1's layouts, registers at SS from the own clock report
   :header-rows: 1

   * - Attempt
     - Base top
     - Final top
   * - release 1.0.1
     - 483.9 to 559.8 ps, 75.9 ps
     - 642.0 to 747.7 ps, 105.7 ps
   * - leaves levelled at the tree stage on estimated wires, 471 buffers
     - 579.7 to 654.3 ps, 74.6 ps
     - not built
   * - leaves levelled after routing, flops only (249 leaves, 249 buffers)
     - 484.7 to 593.4 ps, 108.7 ps, the SRAM pins at 484.7 ps and the flops
       within 52.9 ps
     - not built
   * - leaves and SRAM gates levelled after routing
     - 540.9 to 593.7 ps, 52.9 ps (251 of 613 leaves, 255 buffers)
     - 658.3 to 714.2 ps, 55.9 ps (290 of 711 leaves, 294 buffers)

Levelling on the tree stage's estimated wires reached 36 ps at that stage
and lost it in routing: leaves moved on estimated delays overshot by up to
25 ps once routed. The SRAM pins' gates at the top are fed from the trunk on
estimated wires too, and were 86 ps ahead of the registers once routed until
they joined the levelling.

The levelling only delays leaves. The late end of the spread is left as the
tree builder made it, so the figure is set by the latest leaves and the
rounding of one buffer step.

Side effects
------------

A slew repair with a 5% margin was first added to the SS hold pass of every
level. At the final top it buffered 434 nets within the margin, and once
routed again the partition input ``u_bank0/fill_data[48]`` missed setup by
0.4 ps in the command's slack check (23.3 ps in the flow's own timing). The
repair is now made only where a level sets ``route_slew_margin``, the bank.

The whole runs of ``make signoff`` on the final layouts give the figures that
stand (runs/033_clean_signoff.rst).
