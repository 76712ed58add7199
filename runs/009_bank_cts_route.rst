Bank clock tree and routing
===========================

The bank's clock tree is built from the detailed placement of run 003 for the
one clock ``clk``, whose pin lies at the middle of the south edge. Clock wires
are estimated on M5, and the tree is built with a skew limit of 30 ps. The
nine register files are kept off the tree builder, which would give them a
macro tree of their own, and are hung on the register tree afterwards. Each
file's ``rclk`` and ``wclk`` load 25 fF apiece, so a file gets a BUFx12
driver of its own at its clock pins, fed from whichever level of the tree on
the way to its nearest leaf brings the file closest to the registers' mean
arrival. The SDC is then read again with the tree marked built, so that the
port budgets refer to that mean arrival. Setup and hold are repaired at SS,
and hold at FF in a session of its own. The bank is then routed globally and
in detail on M2 to M6, and hold at FF is repaired once more on the extracted
routes.

Run ``make bank-cts bank-route bank-detail-route`` (with ``mk/route.mk``
included and ``CTS_OPTIONS="-max_skew 30"``) on the tree of commit e3d9b04
with the new files, 8 threads, from the placement: 16 s to the tree, 3.4 s to
global route and 15 s to detailed route with its hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Detailed route
   * - worst setup slack, SS
     - +26.3 ps (ideal clocks)
     - +26.8 ps
     - +3.5 ps
     - +78.6 ps
   * - total negative setup slack, SS
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack, SS
     - +31.7 ps (ideal clocks)
     - +5.5 ps
     - +6.0 ps
     - +8.3 ps
   * - worst hold slack, FF
     - not run
     - +6.9 ps
     - not run
     - +6.7 ps
   * - register clock arrival, SS, late
     - ideal
     - 222.7 to 247.3 ps
     - 225.1 to 252.6 ps
     - 141.2 to 164.4 ps
   * - hold buffers (total)
     - 0
     - 2,327
     - 2,327
     - 2,397
   * - movable cell area
     - 2,400 um2
     - 2,604 um2
     - 2,604 um2
     - 2,611 um2

Timing at the tree and at global route is on estimated wires, and after
detailed route on wires extracted with the platform's rules. The tree builder
reported its own tree as::

    [INFO CTS-0018]     Created 124 clock buffers.
    [INFO CTS-0901]  Latency 214.4 - 222.7 ps, skew 8.3 ps, largest slew at a register 45.0 ps, wire 6339 um
    [WARNING CTS-0928] By the timer the registers of clk lie 43.5 ps apart, over all ways and edges, derates included. That passes -max_skew.

The mean register arrival was 217 ps at SS and 114 ps at FF after the tree,
and the register files' clock pins came within 2 to 7 ps of it. The timer's
late arrivals at the registers spread over 25 ps at SS after repair, against
the 8.3 ps that the builder counts for its own tree.

Global route left no overflow (303 tracks short after the first routes, on
248 gcell edges), with every layer's usage between 17% and 38% and one
tightest spot of 111% at (9.1, 30.8) um. Detailed route ended with no
violations, an empty DRC report and every net routed (122,318 um of wire). The
routed netlist was proved equal to the RTL with the ``prove_netlist`` macro of
the equivalence include, in 11 s.

Cause and fix
-------------

At first the register files' clock pins were hung on the nearest leaf net.
Some of these were clock gate outputs, which would have changed the function,
so only leaves reached through the tree's buffers from the files' own net
(``clk``) are accepted now. On a shared leaf the files' 50 fF of clock pins
made them arrive 412 ps at SS against 214 for the registers, and hold repair
added 1,868 buffers at SS and 2,710 at FF. With drivers of their own, fed
from the nearest leaf's parent, the files still came 85 ps late. Picking the
feed among the levels of the tree brought them within 22 ps on paper, but
legalization then moved the drivers and left one file 60 ps late. Legalizing
the drivers before their feed is picked brought every file within 7 ps.

Hold repair on the tree's estimates left about 40 ends into the register files
failing at FF after detailed route (worst -8.5 ps), since the files' 50 ps
hold time is met narrowly. A hold margin of 15 ps at FF on the tree added
376 buffers and still left -2.2 ps, so the margin stayed at 6 ps and a hold
repair at FF on the extracted routes follows detailed route. It added 70
buffers, routed incrementally.

About 1,100 of the ends that hold repair padded at SS are the bank's input
registers (``in_data_q``, ``fill_data_q``, ``in_strb_q``, ``fill_mask_q``),
held against the 44 ps minimum input delay of the port budgets. Most of the
rest at FF are the register files' inputs.

Unchecked
---------

The skew limit is passed to the tree builder through ``CTS_OPTIONS``, which
is empty unless given. The ``-max_skew`` option belongs to the router's own
command set, so its value must go with the tools include. Sign-off's
extraction and timing, hold at FF after global route, antennas and fill were
not run. The extracted clock arrives about 80 ps earlier than the estimate on M5,
which makes the routed setup slack look better than the tree's. This has not
been compared with sign-off. The route uses the bank's own layer settings
(signals M2 to M6, clock M4 to M6) and leaves M1 to the cells' pins and
rails.

Correction
----------

The timer kept its estimates after ``extract_parasitics`` until the
parasitics were written and read back, which the layout tool says only in an
information line. The detailed-route column above is therefore on estimates,
not extracted wires, and the early clock and the +78.6 ps came from that.
Since run 010 every routed figure is taken after ``write_spef`` and
``read_spef``.
