The top's clock tree
====================

The top's register tree is 505 to 564 ps deep at SS (mean 530.3 ps, run 014,
``checks/clock_SS.txt``), and the clock tree and routing stages add hold
buffers on the paths between the partitions and the top. This record reads
where the tree's depth and the hold buffers come from, and measures a trunk
built from the floorplan against the tree builder's own tree. The figures
come from the layout of commit ff1248b (run 014) and from clock tree stages
run on its placed database (``3_3_place.odb``) at 8 threads, outside the
repository's build folder.

Where the depth comes from
--------------------------

The tree builder makes an H-tree of nine buffer levels over the whole core.
Its upper levels cross the spine back and forth: the path to
``u_evict_arbiter.ev_grant[0]`` runs from the root at (130.3, 161.9) east to
(189.5, 140.8), back west to (105.8, 90.3), and reaches its third level at
274 ps. The leaves follow at about 490 ps and the registers at 505 to 564 ps.

The depth is set by the codec. The codec's own registers sit 355.6 ps behind
its clock pin (run 014, codec ``final_SS.txt``), and the shortest feed from
the north clock pin to the codec's pin, one BUFx12 over 200 um, arrives at
170.1 ps. The codec's registers therefore cannot be clocked before about
526 ps, and the top's registers are balanced to them. A shallower top tree
alone would leave the codec's registers up to 170 ps behind the top's, which
costs that much hold on every path from the top into the codec.

Hold paths between the partitions and the top
---------------------------------------------

The worst hold paths of the routed top at FF (``report_checks -path_delay
min -format full_clock_expanded`` on ``6_final.odb`` with its SPEF):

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
the banks'. The codec's pin is fed from the root, so nothing but the root is
shared, and the part that it could share at most, the trunk up to the point
at which the codec must branch to reach its registers in time, is about
130 ps at SS.

The hold buffers are counted by name in the stage databases of run 014:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers
   * - clock tree, SS pass
     - 3,121
   * - clock tree, FF pass
     - 7,470
   * - detailed routing and its hold passes
     - 10,308

Of the last loads of the 7,470 buffers after the clock tree stage, 825 are
in ``u_backend``, 807 in ``u_fill_path`` (both behind the codec's outputs),
654 in the bank pairs' stream muxes and 195 in the input stage.

Trunk from the floorplan
------------------------

A script built the trunk that the specification named: a root buffer at the
north pin, a hub at the spine's north edge over the channel between the bank
columns, and one tap for each of four regions (the spine west of the hub,
1,816 sinks; east of it up to the codec, 1,652; the column above the codec,
1,125; the memory port column, 313), reached through a repeater at the
codec's north-west corner, with BUFx16f buffers. The tree builder then built
a tree below each tap and below every clock gate (``-clk_nets``), and delay
buffers levelled the taps to the latest one.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Mean register latency at SS
     - Range at SS
     - Hold buffers after the FF pass
     - Clock buffers
     - Setup at SS after the FF pass
   * - tree builder alone (run 014)
     - 528.1 ps
     - 130.8 to 597.7 ps
     - 7,470
     - 954
     - -42.3 ps
   * - trunk, no repeaters, fixed 20 ps delay steps
     - 596.0 ps
     - 119.3 to 819.6 ps
     - 9,661
     - 1,548
     - -101.1 ps
   * - trunk, repeaters every 70 um, measured delay steps
     - 565.1 ps
     - 119.3 to 764.5 ps
     - 7,220
     - 1,560
     - -66.2 ps

The ranges include the ``hclk`` registers. Neither trunk came out better.
The memory port column lies about 400 um of wire from the north pin, and the
trunk's BUFx16f stages took 40 to 45 ps for 45 um at SS, so that column's tap
arrived at 288 ps without repeaters and 352 ps with them. The trees below
the taps were 215 to 245 ps deep, since each clock gate (ICGx1 as
synthesized) got a buffer of its own below it. Every region was then
delayed to the latest one. The trees below the gates are not balanced
against each other, which left the long tails. The clock tree stage keeps
the tree builder's tree.

What would shorten the tree
---------------------------

- The codec's own tree (355.6 ps over 14,085 registers) bounds the top's.
  Every picosecond taken out of it can come out of the top's tree.
- A trunk pays only if its stages are faster per micron than the tree
  builder's, for example on wider clock wires on M7, and if the taps drive
  clusters of the tree builder's lower levels, whose clock gates are
  already sized and balanced, rather than new trees.
- With the codec fed from the trunk towards the east, the codec's paths
  would share about 130 ps more, and about 13 ps of hold pessimism at SS
  would go.

None of these was built in this revision.
