Partitions to GDS
=================

The bank and the codec are taken from their placements through the clock
tree, global and detailed route, a final stage and the GDS, with the make
definition ``back_end`` in ``mk/route.mk`` (``make bank-gds codec-gds``,
``THREADS=4`` for the bank and 8 for the codec). The final stage fills every
row with decap and filler cells of all three threshold flavours and writes
``6_final.odb``, ``.def``, ``.v`` and ``.spef``, and ``flow/gds.py`` streams
the DEF with the cells' own layouts. The register files have no layout and
stay empty cells, which sign-off takes as black boxes. Each partition's
abstract and its timing views at SS, TT and FF are then written from the
routed layout with its extracted parasitics, one session a corner.

Figures are the flow's own at commit ed3eca3 (the layouts are unchanged by
later RTL commits, whose assertions synthesis drops), every routed one on
parasitics written and read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwa_bank``
     - ``cwa_codec``
   * - worst setup slack, SS, tree / global route / detailed route / final
     - +26.3 / +23.6 / +27.9 / +27.7 ps
     - +28.8 / +5.8 / +12.9 / +12.4 ps
   * - worst hold slack, SS and FF, final
     - +10.2 / +10.4 ps
     - +23.0 / +6.2 ps
   * - register clock arrival, SS, routed
     - 205.4 to 235.5 ps
     - 337.7 to 373.0 ps
   * - mean register clock arrival, SS, final
     - 202.3 ps
     - 331.5 ps
   * - hold buffers after routing, FF / SS
     - 376 / 352
     - 688 / 75
   * - router DRC
     - 0
     - 0
   * - starting / final utilization (own check)
     - 49.90% / 57.81%
     - 49.80% / 55.08%
   * - SLVT share of cells (own check)
     - 2.79%
     - 5.99%

Cause and fix
-------------

The codec's first detailed route left 11 M6 spacing faults, each between a
signal pin at the west or east edge and the end of an M6 strap that reached
the die edge. The pin placer runs before the grid and cannot see the straps.
The codec's M6 straps now end at the core (``strap_m6_inside``), and the
route is clean.

A physical sign-off run of the bank failed ``electrical`` with 82 ports that
meet logic with no buffer between. Every level now buffers its ports before
the first repair. The codec's slow-corner setup slack then fell to -3.2 ps at
the ``fill_bank`` outputs, whose flops sit late on the tree, so the hold pass
on the routed database repairs setup at SS first, with a 5 ps margin.

Unchecked
---------

Only the flow's extraction and timing stand behind these figures. The
sign-off runs are recorded in run 012.
