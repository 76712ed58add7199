The top's clock tree
====================

The top's register tree was 505 to 564 ps deep at SS (mean 530.3 ps, run 014,
``checks/clock_SS.txt``), and the clock tree and routing stages added 10,308
hold buffers, most of them on the paths between the partitions and the top.
This record reads where the depth and the hold buffers come from, compares
the trunks that were tried, and gives the top rebuilt with the best of them
(commit 776a783). That trunk was then taken out again (commit 96abf1b),
because on the later RTL its regions drifted apart between the slow and the
fast corner and sign-off found a hold miss at FF (last section). The flow
keeps the tree builder's tree.

The trials ran the clock tree stage on run 014's placed database
(``3_3_place.odb``) at 8 threads, outside the repository's build folder, and
the routed ones went on through the route and final stages in the same way.
The rebuilt top's placement equals run 014's, and the partitions are run
014's.

Where the depth comes from
--------------------------

The tree builder makes an H-tree of nine buffer levels over the whole core.
Its upper levels cross the spine back and forth: the path to
``u_evict_arbiter.ev_grant[0]`` runs from the root at (130.3, 161.9) east to
(189.5, 140.8), back west to (105.8, 90.3), and reaches its third level at
274 ps. The leaves follow at about 490 ps and the registers at 505 to 564 ps.

The codec bounds the depth. The codec's own registers sit 355.6 ps behind
its clock pin (run 014, codec ``final_SS.txt``), and the shortest feed from
the north clock pin to the codec's pin, one buffer over 200 um, arrives at
170.1 ps. The codec's registers therefore cannot be clocked before about
526 ps, and a top tree much shallower than that leaves the codec's registers
behind the top's, which costs hold on every path from the top into the
codec.

Hold paths between the partitions and the top
---------------------------------------------

The worst hold paths of run 014's routed top at FF (``report_checks
-path_delay min -format full_clock_expanded`` on ``6_final.odb`` with its
SPEF):

.. list-table::
   :header-rows: 1

   * - Path
     - Shared clock path
     - Launch clock, unshared
     - Capture clock, unshared
     - Reconvergence credit
     - Slack
   * - ``u_codec/fill_data[108]`` to ``u_fill_path.near_data[108]``
     - port and root buffer, 26.6 ps
     - 64.8 ps to the codec's pin, 210.1 ps inside the codec
     - 263.2 ps
     - 3.4 ps
     - +26.4 ps after buffering
   * - ``u_bank3/ev_mask[11]`` to ``g_pair[1].u_stream_mux.out_payload[523]``
     - root and first level, 88.3 ps
     - 68.1 ps to the bank's pin, 156.4 ps inside the bank
     - 202.9 ps
     - 11.5 ps
     - +55.5 ps
   * - ``u_bank0/scan_out[3]`` to the port
     - port and root buffer, 26.6 ps
     - 148.8 ps to the bank's pin, 148.0 ps inside the bank
     - 277.0 ps
     - 3.4 ps
     - +33.8 ps

With 5% on-chip variation, each path carries about a tenth of its unshared
clock path as pessimism: about 54 ps on the codec's path and 43 to 57 ps on
the banks'. Of the last loads of the 7,470 hold buffers after the clock tree
stage, 825 are in ``u_backend``, 807 in ``u_fill_path`` (both behind the
codec's outputs), 654 in the bank pairs' stream muxes and 195 in the input
stage.

Trunks tried
------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean register latency at SS, clock tree stage
     - Hold buffers after the clock tree stage
     - Clock buffers
     - Hold buffers after routing
     - Setup at SS after routing, flow
   * - tree builder alone (run 014)
     - 528.1 ps
     - 7,470
     - 954
     - 10,308
     - +21.2 ps
   * - new trees below four region taps
     - 565.1 ps
     - 7,220
     - 1,560
     - not routed
     - not routed
   * - the tree builder's fourth level under a trunk, regions levelled to
       the latest one (kept)
     - 541.6 ps
     - 4,860
     - 958
     - 8,125
     - +19.1 ps
   * - the same, regions delayed until the codec can branch from its own
       trunk buffer
     - 587.0 ps
     - 4,652
     - 1,010
     - 9,399
     - +19.6 ps
   * - the same, each partition through a branch buffer at its branch point
     - 603.6 ps
     - 4,964
     - 998
     - 9,823
     - +19.6 ps

The first trunk let the tree builder build a new tree below each region tap
and below every clock gate. Each ICGx1 got a buffer of its own below it, the
trees below the gates were not balanced against each other, and the memory
port column's tap, about 400 um of trunk from the pin, arrived at 352 ps, so
every region waited for it.

The trunk that was kept leaves the tree builder's lower levels as built,
with their clock gates sized and balanced. Its buffers at the fourth level
(17 of them) become clusters, and everything above them is removed. A
BUFx16f root at the north pin drives a hub over the channel between the bank
columns, which feeds the taps of the west and middle spine (5 and 6
clusters), and a buffer beside the codec's clock pin, which feeds the taps
of the column above the codec (3) and of the memory port column (3). BUFx4
delay buffers before the earlier taps level the regions to the latest one
(30 ps steps, measured one buffer at a time). The partitions' clock pins
then branch where the flow's rule for partition feeds finds the arrival
nearest the mean: the banks from the second delay buffer of their region's
trunk, the codec from the root.

Delaying the regions further, so that the codec could branch from its own
trunk buffer and share that trunk with the registers that take its outputs,
cut the hold buffers of the clock tree stage a little more but added about
45 ps of unshared delay between the regions, and routing then added more
hold buffers than it saved. A branch buffer at each partition's branch
point kept the long wires off the trunk but added a stage to the codec's
path, which delayed every region further. BUFx2 delay buffers in 15 ps steps
left the regions 131 ps apart after routing, because their slow edges
varied with the load.

Before and after, on run 014's RTL
----------------------------------

The top rebuilt at commit 776a783 with run 014's partitions. Sign-off figures
come from ``signoff run signoff/cwa_top.toml --only slack,clocks,electrical``
in a folder of its own, and the own checks from ``make top-own-checks
flat-checks top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Trunk
   * - register latency at SS, min / mean / max (clock report)
     - 505.4 / 530.3 / 564.1 ps
     - 527.0 / 556.3 / 594.4 ps
   * - register latency at FF, min / mean / max
     - 286.1 / 303.1 / 321.1 ps
     - 296.2 / 318.9 / 341.4 ps
   * - skew over the top's registers, SS / FF
     - 58.7 / 35.0 ps
     - 67.4 / 45.2 ps
   * - shared clock path, ``u_bank3`` to its stream mux, FF
     - 88.3 ps (root and first level)
     - 129.9 ps (root, hub, two delay buffers)
   * - shared clock path, ``u_bank0`` scan output, FF
     - 26.6 ps
     - 128.4 ps
   * - shared clock path, codec to ``u_fill_path``, FF
     - 26.6 ps
     - 16.6 ps (root)
   * - hold buffers after the clock tree stage / after routing
     - 7,470 / 10,308
     - 4,860 / 8,125
   * - setup at SS, sign-off, mode func
     - +16.1 ps
     - +19.2 ps
   * - hold at FF and SS, sign-off, mode func
     - +6.7 and +20.3 ps
     - +10.9 and +27.1 ps
   * - flat timing, setup at SS / hold at FF, mode func
     - +12.4 / +6.2 ps
     - +6.8 / +4.5 ps
   * - spine's M4 and M6 guides, global route of the placed top
     - 917 of 1,665 and 565 of 1,248 tracks, no overflow
     - the same (placement unchanged)
   * - with the final revision's spine demand modelled
     - one track of overflow on one M4 gcell edge
     - the same (placement unchanged)

The trunk cut the hold buffers after routing by 2,183 (21%) and raised the
top's own setup and hold slack in sign-off. The banks now share 128 to
130 ps of clock path with the top's registers at FF, against 27 to 88 ps. The
codec still branches from the root, since the top's registers reach their
mean before the codec's could through any later point. The tree is 26 ps
deeper on average, and the regions' 30 ps delay steps leave 67 ps of skew at
SS. Flat timing, which times the partitions' own trees with the top's, lost
5.6 ps of setup and 1.7 ps of hold at FF and stays positive.

The congestion figures come from the placed top, before any clock tree, so
they do not change. The hold buffers leave the spine's tracks as they were
at placement, and the global route of the routed top had no overflow.

Why the trunk was taken out
---------------------------

The metadata write-back fix of run 018 changed the top's RTL, and synthesis
no longer gates the clock of ``u_axi_master.r_data_q`` (256 flops), which
now hang straight on the memory port column's leaves. The top rebuilt with
the trunk on that RTL (commit 0caf7e7) and timed by ``signoff run
signoff/cwa_top.toml --only slack,electrical`` failed hold at FF by 9.0 ps,
from ``m_axi_rdata[45]`` into ``u_axi_master.r_data_q[45]``. The input's
budget counts from the registers' mean arrival (a register at 258.1 ps at FF),
and the capture register's clock arrived at 314.8 ps. The regions are
levelled at SS with delay buffers, while the memory port column's trunk is
about 400 um of mostly wire with one repeater, and wire shrinks less than
cells from SS to FF, so at FF that column arrives about 30 ps after the
mean. The flow read the same path at +1.3 ps with its own parasitics, so its
hold repair had left it short of its own 6 ps margin, and sign-off's
extraction put the capture clock another 10.8 ps later.

Both fixes that fit the session were tried on the same placement, with
``signoff --only slack`` on each:

.. list-table::
   :header-rows: 1

   * - Top at commit 0caf7e7's RTL
     - Setup at SS, sign-off
     - Hold at FF, sign-off
     - Hold buffers after routing
   * - trunk, repeaters every 150 um
     - +4.6 ps
     - -9.0 ps
     - 9,022
   * - trunk, repeaters every 70 um
     - -1.0 ps
     - -5.1 ps
     - 9,517
   * - tree builder's tree
     - +23.8 ps
     - +7.5 ps
     - 11,953

A trunk that holds its regions together at both corners needs the same mix
of cells and wire on every branch, for example repeaters at one spacing
everywhere and delay made of the same cells and wire lengths. That was not
built.

What would shorten the tree
---------------------------

- The codec's own tree (355.6 ps over 14,085 registers) bounds the top's.
  Every picosecond taken out of it can come out of the top's tree.
- The trunk's BUFx16f stages take 40 to 45 ps per 45 um at SS on M5.
  Wider clock wires on a thicker layer would make the far regions earlier,
  and with them the whole tree.
- With the codec fed from its own trunk buffer and the regions delayed to
  suit it, the codec's paths would share about 130 ps more. The trial above
  shows what that costs between the regions with delay steps as coarse as
  30 ps.
