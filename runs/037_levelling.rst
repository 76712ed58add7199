Levelling by timed delay buffers, and one make signoff of it
============================================================

Run 036 left the final top's register skew at SS 0.2 ps over its 60 ps
limit. This run records the repeat of run 036, the change to the route
stage's leaf levelling (commit d01a439) with its trial on both tops, and one
``make signoff`` of commit d619378 from a fresh clone.

Repeat of run 036
-----------------

``make signoff`` ran again on a fresh clone of 8b8f748 (which differs from
8c62f5d in records and documents only) with an empty build folder, from
07:02 to 08:21 UTC. Every level ended SIGNOFF PASS, the own checks failed on
the same three rows, and its ``runs/signoff.csv`` equalled the committed one
line for line: run 036 repeats exactly.

Leaf levelling
--------------

The route stage's levelling (``flow/route.tcl``, global pass) put delay
buffers in front of a leaf whose registers lead the mean of the top's
registers by more than the tolerance, as many as the lead divided by a
fixed step of 20 ps. A BUFx2 delays 44 to 47 ps in front of a clock gate and
30 to 38 ps in front of a clock buffer at SS, so the final top's
``r_data_q`` leaf, 11 ps early, ended 29 ps late (run 036).

Each delay buffer now goes in one at a time, is timed in each size of
``leaf_buffer_sizes`` (BUFx2 to BUFx12, ``flow/cwa_top.tcl``), and keeps the
size that leaves the leaf's mean nearest the registers' mean. Where every
size would leave the leaf further off than it was, the buffer goes out again
and the leaf keeps its feed. At most ``leaf_buffer_limit`` (4) buffers go in
front of a leaf.

Trial on the layouts of the change, with the flow's own extraction at SS on
``6_final``:

=============  ====================  ========  =========  ======================
Top            Registers (ps)        Spread    Before     Leaves moved / buffers
=============  ====================  ========  =========  ======================
final          466.2 to 502.6        36.4 ps   60.2 ps    188 / 188
base           546.6 to 584.2        37.6 ps   35.1 ps    282 / 286
=============  ====================  ========  =========  ======================

The flow's setup slack was +22.5 ps (base) and +20.2 ps (final), hold at SS
+29.5 and +31.5 ps.

make signoff of d619378
-----------------------

``make signoff`` ran once on a fresh clone of commit d619378 with an empty
build folder, from 14:15 to 16:45 UTC (2 h 30 min): the layouts of both
revisions to 14:46, the four partition runs side by side to 15:42 and the two
tops to 16:45 (a CI dry run of d619378 ran beside them, nice 19, and passed
20 of 20 checks).

::

    base   cwa_bank   SIGNOFF PASS   own checks PASS, run 14:46-15:37, checks to 15:37
    base   cwa_codec  SIGNOFF PASS   own checks PASS, run 14:46-15:27, checks to 15:28
    final  cwa_bank   SIGNOFF PASS   own checks FAIL (utilization), run 14:46-15:41, checks to 15:42
    final  cwa_codec  SIGNOFF PASS   own checks FAIL (utilization), run 14:46-15:35, checks to 15:36
    base   cwa_top    SIGNOFF PASS   own checks PASS, run 15:42-16:36, checks to 16:39
    final  cwa_top    SIGNOFF PASS   own checks PASS, run 15:42-16:41, checks to 16:45
    pending: FAIL row cwa_top-final.clock_skew of signoff/pending names an own check that did not fail

The final top's skew check passed, so its pending row no longer held.
Commit 5983b78 takes the row out and records this run's figures; on this
run's steps ``checks/pending_agrees.py`` then reads "agrees, 2 failed own
checks, each with its row". The levelling ran as in the trial: 282 of 683
leaves moved by 286 buffers in the base top, 188 of 787 by 188 in the final.
The partitions' figures equal run 036's, since their RTL and flow did not
change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Top, final
   * - setup slack, SS
     - +19.5 ps (+24.0 in run 036)
     - +25.5 ps (+22.4)
   * - hold slack, FF
     - +8.9 ps (+7.7)
     - +4.5 ps (+5.8)
   * - workload power at TT, design
     - 210.599 mW (210.149)
     - 212.037 mW (211.735)
   * - register skew at SS (own check)
     - 37.6 ps, 546.6 to 584.2 ps (35.1)
     - 36.3 ps, 466.2 to 502.6 ps (60.2)
   * - cell area
     - 8,852 um2 (8,863)
     - 10,528 um2 (10,539)

The release runs (``--release``) of these layouts were not run.
