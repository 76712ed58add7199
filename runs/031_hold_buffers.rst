Hold buffers at the top, and the codec's clock tree
===================================================

The top carries 8,684 hold buffers in the base revision and 9,411 in the
final one (runs/025_power_breakdown.rst). This record places each of them on
the chain it delays, finds why the largest groups need them, and measures
the codec's clock tree, whose insertion delay sets the top's. No design,
flow or constraint file was changed.

The layouts are release 1.0.1's, in the build folder of run 026's clone
(``$RELEASE_BUILD`` below)
(base: ``cwa_top``, ``cwa_bank``, ``cwa_codec``; final: the same under
``final/``), read in place. Every new file was written into this tree's
build folder.

Method
------

``checks/hold_buffers.py`` reads a level's ``6_final.v`` with the kit's and
the partitions' Liberty, takes every buffer named ``hold<N>`` (the name hold
repair gives its buffers) and follows its net back and forward through
combinational cells to the nearest timing starts and ends. A start is a
register, a memory, a clock gate, an input port or a partition output pin.
An end is a register or clock gate input, an output port or a partition
input pin. The chain's class follows from the kinds at both ends:

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
   * - top to partition
     - top register or input port
     - partition input pin
   * - partition to top
     - partition output pin
     - top register or output port
   * - within the level
     - register
     - register
   * - partition to partition
     - partition output pin
     - partition input pin
   * - port paths
     - input port or register
     - register or output port, one end a port
   * - other
     - starts or ends of more than one kind, or none found
     -

A chain counts as scan when every end is a scan input (``SI`` or a
``scan_*`` pin). At the top, 1,348 base and 1,170 final hold buffers sit in
cones whose starts are of more than one kind, such as a multiplexer between
a codec output and a top register. For those the script reads the worst
hold path of each end from a table that ``checks/hold_paths.tcl`` writes in
a timing session of the layout tool, and takes the start kind that most of
the ends' worst paths share. The table was made at FF on ``6_final.odb``
with ``6_final.spef``, the partitions' FF Liberty views and the top's SDC in
the flow's own mode, the mode in which hold repair runs, with four threads.
It took about 5 s and 1.1 GB for the base top and 1.3 GB for the final top.

The script also sums the hold repair counts of the four layout logs that
insert hold buffers, by the pattern ``HOLD_REPAIR_COUNT`` of
``tools/tools.mk``, and compares the sum with the count in the netlist. It
fails on a missing netlist or log, a netlist it cannot parse or that ends
without ``endmodule``, a hold buffer that is no buffer, a count that differs
from the logs, and more than 10 buffers in the class other.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``cwa_top``
     - of them on scan
     - ``cwa_top-final``
     - of them on scan
   * - top to partition
     - 24 (2.0 um2)
     - 24
     - 31 (2.6 um2)
     - 25
   * - partition to top
     - 1,570 (124.3 um2)
     - 0
     - 733 (58.2 um2)
     - 0
   * - within the level
     - 3,709 (286.1 um2)
     - 2,892
     - 3,437 (260.5 um2)
     - 2,607
   * - partition to partition
     - 0
     - 0
     - 0
     - 0
   * - port paths
     - 3,381 (284.2 um2)
     - 13
     - 5,202 (419.8 um2)
     - 22
   * - other
     - 0
     -
     - 8 (0.6 um2)
     -
   * - all
     - 8,684 (696.7 um2)
     - 2,929
     - 9,411 (741.6 um2)
     - 2,654

Of the partition to top buffers, 798 (base) and 698 (final) follow the
codec's outputs, and 670 and 118 (base) follow ``u_bank3`` and ``u_bank1``.
The port paths come from ``cw_data`` (2,001 base, 2,766 final),
``m_axi_rdata`` (754, 1,078), ``cw_strb``, ``cr_addr`` and ``cw_addr``, and
in the final revision also ``m_axi_wdata`` (391). In each partition the
chains stay inside: the codec's 2,783 hold buffers are 2,731 within the
level (2,699 on scan) and 52 port paths, the bank's 1,787 (final 1,580) are
1,525 within (411 on scan) and 262 port paths (1,296 and 284).

The logs' counts, each equal to the netlist's, with the share that the
clock tree stage's two passes inserted (the names found in ``4_1_cts.v``):

.. list-table::
   :header-rows: 1

   * - Level
     - Tree pass
     - Hold pass, FF
     - Route hold, FF
     - Route hold, SS
     - Total
   * - ``cwa_top``
     - 2,660 (13 + 2,647)
     - 2,435
     - 3,080
     - 509
     - 8,684
   * - ``cwa_top-final``
     - 3,360 (8 + 3,352)
     - 2,295
     - 3,403
     - 353
     - 9,411
   * - ``cwa_codec``, both revisions
     - 154 (2 + 152)
     - 1,849
     - 688
     - 92
     - 2,783
   * - ``cwa_bank``
     - 0
     - 1,133
     - 392
     - 262
     - 1,787
   * - ``cwa_bank-final``
     - 4
     - 950
     - 362
     - 264
     - 1,580

The tree pass prints two counts, the first from its setup repair.

The clock tree stage inserted 1,200 of the base top's 1,570 partition to top
buffers and 2,211 of its 3,381 port path buffers.

::

    level cwa_top, $RELEASE_BUILD/cwa_top/6_final.v, 8684 hold buffers named holdN
    inserted by the tree pass (4_1_cts_tree.log): 2660 (13 + 2647)
    ok 8684 hold buffers inserted by the logs, as many named in the netlist
    ok 0 hold buffers fit no class, at most 10 allowed

The script was run on copies of the codec's folder with bad inputs, in
``/tmp``, and failed (exit 1) on each: a netlist cut off in the middle of a
statement, one cut off between two statements, a folder without the route
hold log at SS, and a folder without a netlist::

    FAIL /tmp/hold_bad/cut/6_final.v: unparsed statement OA332x1_ASAP7_75t_R _64175_ (.A1(net2613),
    FAIL /tmp/hold_bad/cut/6_final.v: no endmodule at the end, the netlist is cut off
    FAIL missing or empty layout log /tmp/hold_bad/nolog/5_2_route_hold_ss.log
    FAIL missing netlist /tmp/hold_bad/missing/6_final.v

Why the port paths need them
----------------------------

The largest class of the base top is within the level (3,709), and 2,892 of
those buffers are on scan shift paths. The port paths are the largest
functional class in both revisions, and the largest class of all in the
final one. Their inputs have a minimum input
delay of 0 at the registers' mean clock arrival, which the SDC takes from
one register near the mean. At FF the hold check places the input at that
register's early arrival and captures at the receiving register's late
arrival, and the two clock paths share only the port and the root buffer,
so there is no reconvergence credit. The reference register itself arrives
at 255.6 ps early and 294.1 ps late in the base top (336.1 and 380.8 ps in
the final one), which makes 38.5 ps (44.7 ps) of the clock difference a
matter of the early and late derates over the whole tree rather than of
skew. A typical path, from ``checks/hold_paths.tcl``'s report::

     0.9  255.6 ^ u_backend.u_axi_master.u_write_buffer.slot_data[3][47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  255.6 v input external delay
     0.9  256.5 v cw_data[23] (in)
    16.7  273.2 v hold32687/Y (BUFx4_ASAP7_75t_R)
    16.6  289.7 v hold32688/Y (BUFx4_ASAP7_75t_R)
    12.1  301.9 v hold32689/Y (BUFx2_ASAP7_75t_R)
    17.8  319.7 v input24446/Y (BUFx4_ASAP7_75t_R)
    14.4  334.0 v _55519_/Y (AO32x1_ASAP7_75t_R)
     0.8  296.3 ^ u_input_stage.slot_data[0][23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  304.3   clock uncertainty
     0.0  304.3   clock reconvergence pessimism
     7.8  312.1   library hold time
          21.9   slack (MET)

Without its three hold buffers (45.4 ps) the path would miss by 23.5 ps.
Of the 56.5 ps it must cover, 40.7 ps is the clock difference between the
reference and the capture register, 8 ps the uncertainty and 7.8 ps the
hold time. The final top's tree is 88 ps deeper at FF (mean 380.9 against
292.9 ps, ``checks/clock_FF.txt``), its derate spread is larger, and the
worst hold path of 14,274 of its 14,354 input port endpoints passes hold
buffers, against 1,341 of 12,768 in the base top.

The scan buffers within the top have the same origin on a shorter scale. A
shift path runs from a register's output straight to the next scan input,
with only the register's clock to output delay (about 42 ps at FF) against
the clock difference. On the 2,075 buffered scan endpoints of the base top
the capture register arrives late 37.6 ps after the launch register arrives
early, before reconvergence credit. The chains are stitched by location,
not by leaf of the clock tree.

The partitions' share
---------------------

At FF the codec's clock pin arrives at 99.7 ps early and 112.3 ps late in
the base top, and the codec's registers sit 175.1 to 204.1 ps behind it
(mean 190.3 ps, codec ``checks/clock_FF.txt``), so their mean arrival of
about 296 ps matches the top's register mean of 292.9 ps. The codec's timing
view gives its earliest register under the early derate as
``min_clock_tree_path``, 152.6 ps at a 20 ps clock slew, against 187.0 ps
for ``max_clock_tree_path``, and each output's clock to output arc holds its
own register's early clock path. The table takes the view's minimum as the
launch registers' internal insertion, which bounds it from below.

.. list-table::
   :header-rows: 1

   * - Base top at FF, buffered endpoints
     - From ``u_codec``
     - From ``u_bank3``
   * - endpoints whose worst hold path passes hold buffers
     - 459 (423 ``fill_data``, 33 ``fill_mask``)
     - 431
   * - partition clock pin, early arrival
     - 99.7 ps
     - 144.6 ps
   * - internal insertion, timing view minimum at 20 ps slew
     - 152.6 ps
     - 95.0 ps
   * - internal insertion, own mean register arrival
     - 190.3 ps
     - 112.8 ps
   * - capture register, late arrival, mean
     - 302.2 ps
     - 300.1 ps
   * - clock difference, capture less launch
     - 49.9 ps
     - 60.6 ps
   * - of which internal, mean less timing view minimum
     - 37.7 ps
     - 17.8 ps
   * - hold buffer delay on the worst path, mean
     - 25.9 ps
     - 23.4 ps

Up to about 38 ps of the codec's 50 ps therefore comes from the codec's own
insertion delay, between its earliest register under the early derate and
its mean, which the top's feed rule balances against the top's mean. The
rest is the top's late capture and the derate on the top's unshared path
from the root. The bank's registers are not balanced in the mean as well:
``u_bank3`` is fed 144.6 to 163.2 ps, so its registers sit about 17 to 36 ps
before the top's mean (the tree pass logged the feed 25.0 ps off the mean at
SS), and 17.8 ps comes from its own internal spread. The codec's worst path
in full::

    61.5   98.8 ^ clkbuf_file_6/Y (BUFx12_ASAP7_75t_R)
     0.9   99.7 ^ u_codec/clk (cwa_codec)
   215.1  314.9 v u_codec/fill_data[339] (cwa_codec)
    17.9  332.8 v hold34387/Y (BUFx2_ASAP7_75t_R)
    11.7  344.4 v hold35510/Y (BUFx2_ASAP7_75t_R)
    11.4  355.9 v hold40975/Y (BUFx2_ASAP7_75t_R)
    12.0  367.8 v hold41160/Y (BUFx2_ASAP7_75t_R)
     2.0  299.0 ^ u_fill_path.near_data[339]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
     8.0  307.0   clock uncertainty
    -4.7  302.3   clock reconvergence pessimism
     6.9  309.2   library hold time
          58.8   slack (MET)

Without its four buffers (53.0 ps) this path would still hold by 5.8 ps on
the final routes, and the codec's 459 buffered endpoints by 16.4 ps on
average, more than the 6 ps margin of hold repair. Two of the four come from
the clock tree stage, where the wires were estimated, and two from the
routed hold passes. Why the routed passes found a need that the final timing
does not show was not traced. In the final top the codec's pin arrives at
180.3 ps early, and its class shrank to 733 buffers.

The codec's clock tree
----------------------

The codec's tree is built by the flow's tree pass with ``-max_skew 30``,
BUFx12 at the root and BUFx4, BUFx8 and BUFx12 below, and clock wires
estimated on M5. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - levels
     - 7 at most, 13,774 registers 6 cells and 311 registers 7 cells from the
       port, gates included
     - ``4_1_cts_tree.log``, a trace on ``6_final.odb``
   * - clock buffers
     - 637: 146 BUFx12, 279 BUFx8, 212 BUFx4, 589 of them leaves
     - ``4_1_cts_tree.log``, ``4_1_cts.v``
   * - clock gates
     - 833
     - ``runs/025_power_breakdown.rst``
   * - leaf loads
     - 4.9 pins on average, clusters spanning 3.7 um (median) and 12.4 um
       (90%)
     - ``4_1_cts.v`` and ``4_1_cts.def``
   * - insertion delay, SS
     - 355.6 ps mean, 337.8 to 373.1 ps
     - ``checks/clock_SS.txt``
   * - insertion delay, TT
     - 249.3 ps mean, 232.7 to 264.7 ps
     - ``flow/clock_report.tcl`` run at TT into this tree's build folder
   * - insertion delay, FF
     - 190.3 ps mean, 175.1 to 204.1 ps
     - ``checks/clock_FF.txt``
   * - clock power at TT
     - 5.917 mW of 13.702 mW (43.2%), buffers 4.464 mW (32.6%), gates
       1.453 mW (10.6%)
     - ``signoff/cwa_codec/report.json`` and ``power/instances.tsv``

On the latest register's clock path at SS, read on ``6_final.odb`` with
its parasitics, each buffer stage costs 44 to 76 ps. The root takes 75.8 ps
because the codec's SDC drives ``clk`` with a BUFx4 (60 ps slew at the
port), and the upper buffers drive two to twelve loads over long M5 wires.
The leaves are lightly loaded.

Three changes would make it shallower or faster. Larger leaf clusters
(``-sink_clustering_max_diameter``) let a leaf take more gates. BUFx16f and
BUFx24 in the buffer list would drive the long upper wires with fewer
stages. A looser ``-max_skew`` (the tree builder reports that about 63 ps
leaves it room) would free it from balancing the gated branches. The first
was tried: the tree pass alone on a copy of the codec's ``3_3_place.odb``,
with ``CTS_OPTIONS="-max_skew 30 -sink_clustering_max_diameter 50"`` against
the flow's ``-max_skew 30``, both at four threads. The flow's options
reproduced the release's tree pass exactly.

.. list-table::
   :header-rows: 1

   * - Tree pass, SS unless stated
     - Flow (``-max_skew 30``)
     - Diameter 50 um
   * - levels, path depth
     - 7, 6 to 7
     - 6, 6
   * - latency by the tree builder
     - 332.5 to 355.4 ps
     - 304.9 to 327.5 ps
   * - mean register arrival (pass report)
     - 338.7 ps
     - 309.6 ps
   * - latency after the pass, SS / FF (estimated wires)
     - 300.8 to 373.3 / 154.8 to 204.1 ps
     - 274.2 to 344.1 / 143.1 to 185.8 ps
   * - skew by the tree builder
     - 22.9 ps
     - 22.5 ps
   * - clock buffers (BUFx12, BUFx8, BUFx4), area
     - 637 (146, 279, 212), 104.5 um2
     - 946 (98, 367, 481), 136.2 um2
   * - leaf buffers
     - 589
     - 877
   * - clock wire
     - 50,644 um
     - 50,989 um
   * - worst setup slack, before and after repair
     - +1.1 / +28.8 ps
     - +2.1 / +21.8 ps
   * - worst hold slack, before and after repair
     - -15.8 ps at 51 ends / +13.0 ps
     - -8.0 ps at 26 ends / +10.3 ps
   * - hold buffers of the pass
     - 154
     - 65

The larger diameter shortened the latest branches by about 29 ps at SS and
18 ps at FF and removed the seventh level. It did so with more and lighter
leaves, not fewer, and costs 309 clock buffers and 31.7 um2. At the top it
would lower the floor of the top's insertion delay from 526 ps to about
497 ps. By the port path analysis above, the derate spread falls with the
top's insertion delay, about 2 ps at FF for these 29 ps at SS, so it is not
expected to change the top's hold buffers much.

What stayed unchecked
---------------------

- The trial ran the tree pass alone. The hold pass at FF, routing, the
  partition's timing views and the top were not rebuilt, and the clock power
  of the larger tree was not measured.
- The hold need was read on the release's final timing at FF. The clock
  tree stage inserted most of the buffers on estimated wires, so the need at
  that time is inferred, not measured.
- The start of a cone with starts of several kinds is taken from the
  endpoints' worst hold paths. Without that table the script leaves 1,348
  (base) and 1,170 (final) top buffers in the class other and fails.
- Scan chains are recognized by the pin names ``SI`` and ``scan_*``.
- The insertion delay of the timing views was read at a 20 ps clock slew.
  The views' tables change by about 8 ps (FF) between 10 and 40 ps.

Release 1.1
-----------

The same classification on the layouts of run 033 (commit cf5d7f5), with
the hold path table made at FF on each top. The SRAM pins' gates and the
leaf levelling changed the counts as below.

.. list-table:: Hold buffers by step
   :header-rows: 1

   * - Level
     - Tree pass
     - Hold pass, FF
     - Route hold, FF
     - Route hold, SS
     - Total, 1.1
     - Total, 1.0.1
   * - ``cwa_bank``
     - 4
     - 1,485
     - 396
     - 330
     - 2,215
     - 1,787
   * - ``cwa_bank-final``
     - 10
     - 1,507
     - 397
     - 285
     - 2,199
     - 1,580
   * - ``cwa_codec``, both revisions
     - 154
     - 1,849
     - 688
     - 92
     - 2,783
     - 2,783
   * - ``cwa_top``
     - 3,533
     - 4,690
     - 4,823
     - 92
     - 13,138
     - 8,684
   * - ``cwa_top-final``
     - 3,787
     - 2,589
     - 4,296
     - 283
     - 10,955
     - 9,411

.. list-table:: Top hold buffers by class, release 1.1
   :header-rows: 1

   * - Class
     - Base
     - of them on scan
     - Final
     - of them on scan
   * - top to partition
     - 41
     - 37
     - 26
     - 26
   * - partition to top
     - 3,005 (codec 2,089, ``u_bank3`` 902)
     - 4
     - 1,788 (codec 1,713)
     - 0
   * - within the top
     - 6,056
     - 4,799
     - 5,270
     - 4,493
   * - port paths
     - 4,036
     - 6
     - 3,871
     - 17

Three changes moved the top's counts. The route hold passes now repair at a
10 ps margin, where 6 ps had left ``m_axi_rdata[63]`` 1.3 ps short in the
command's slack check (runs/029_top_clock_skew.rst); the route hold pass at
FF inserted 4,823 and 4,296 buffers against 3,080 and 3,403. The levelling
delays 251 and 290 leaves by one buffer after routing, so scan paths from a
leaf that was not moved into one that was need hold buffers, and the
largest class is now the scan shift paths within the top (4,799 and 4,493).
The base top's tree also came out deeper than release 1.0.1's (the tree
builder's latency 504.8 to 526.3 ps against 466.9 to 484.3 ps), which
widens the derate spread on every port path.

The largest class was not mended at its cause. Scan chains are stitched by
location after global placement, before the tree exists, so a chain crosses
leaves with no regard to their arrival. Ordering each chain by its flops'
clock arrival after the levelling, or stitching within leaves, is the fix
that the cause points to, and it is open. The shallower codec tree was not
taken: it saves about 2 ps of derate spread at FF for 309 more clock
buffers in a partition whose tree is already 43% of its power. The hold
buffers take 0.790 mW of the base top's 32.990 mW of own power and 0.718 mW
of the final top's 35.274 mW (runs/032_power_breakdown_1_1.rst).
