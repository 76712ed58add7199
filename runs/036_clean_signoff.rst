One make signoff after the reset mend
=====================================

``make signoff`` ran once on a fresh clone of commit 8c62f5d beside the
project folder, with an empty build folder, from 04:33 to 06:15 UTC
(1 h 42 min): the layouts of both revisions to 04:49, the four partition runs
side by side to 05:30 and the two tops to 06:15.

::

    base   cwa_bank   SIGNOFF PASS   own checks PASS, run 04:49-05:26, checks to 05:27
    base   cwa_codec  SIGNOFF PASS   own checks PASS, run 04:49-05:20, checks to 05:21
    final  cwa_bank   SIGNOFF PASS   own checks FAIL (utilization), run 04:49-05:29, checks to 05:30
    final  cwa_codec  SIGNOFF PASS   own checks FAIL (utilization), run 04:49-05:23, checks to 05:24
    base   cwa_top    SIGNOFF PASS   own checks PASS, run 05:30-06:09, checks to 06:11
    final  cwa_top    SIGNOFF PASS   own checks FAIL (clock_skew), run 05:30-06:12, checks to 06:15
    pending: listed cwa_bank-final.utilization
    pending: listed cwa_codec-final.utilization
    pending: FAIL own check cwa_top-final.clock_skew failed and has no row in signoff/pending

Every level ends SIGNOFF PASS. The final top's register skew at SS missed
its own check by 0.2 ps, and ``signoff/pending`` had no row for it, so the
comparison failed. Commit 7415b26 adds the row with ``--record``'s figures,
and the comparison then agrees (``checks/pending_agrees.py`` on this run's
steps). The partitions' layouts and figures equal release 1.1's, since
their RTL and flow did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Top, final
   * - setup slack, SS
     - +24.0 ps
     - +22.4 ps
   * - hold slack, FF
     - +7.7 ps
     - +5.8 ps
   * - static IR drop, VDD / VSS
     - 0.63% / 0.76%
     - 0.62% / 0.74%
   * - workload power at TT, design
     - 210.149 mW (212.457 in release 1.1)
     - 211.735 mW (211.573)
   * - register skew at SS (own check)
     - 35.1 ps (52.9)
     - 60.2 ps (55.9), **missed**
   * - flat timing, setup at SS / hold at FF (own check)
     - +12.3 / +6.2 ps
     - +8.3 / +6.2 ps
   * - mutants caught, all / control
     - 26/30, 19/20
     - 26/30, 19/20
   * - coverage, lines / branches
     - 99.6 / 98.9
     - 99.6 / 99.1
   * - synthesized cells
     - 29,519 (31,942)
     - 35,163 (37,633)

The banks' and the codec's figures are release 1.1's (``runs/033_clean_signoff.rst``).
The tops lost cells and power because the skid slots' and ``r_data_q``'s
load multiplexers became clock gates: with ``rst_n`` out of their enables,
synthesis infers gates there, as it did not with the reset in the enable
(``runs/030_return_gating.rst``).

Register skew of the final top
------------------------------

The registers span 458.4 to 518.6 ps around a mean of 489.3 ps. The latest
are ``r_data_q`` and the W buffer's ``slot_data``, behind their clock gates.
The route stage's levelling had put a delay buffer ahead of
``clockgate$_14`` (``r_data_q[175:160]``), and that leaf ended 29 ps after
the mean. The levelling sizes its buffers by ``leaf_step``, 20 ps, but the
buffers measured on this layout delay 44 to 47 ps in front of a clock gate's
clock pin and 30 to 38 ps in front of a clock buffer (SS, 6_final). A leaf
11 ps early thus came out 34 ps late.

A trial with steps of 45 and 33 ps, and buffers rounded to the nearest
count, brought the final top to 58.1 ps and the base top to 61.2 ps (from
35.1). In the base top the earliest registers, behind the W buffer's
``clockgate$_36``, had no delay buffer and ended 43 ps ahead of the mean,
so after the levelling something moved that leaf by some 30 ps against the
others. The hold pass at FF that follows the levelling adds 4,134 buffers
in this run's base top (4,831 in the final, 3,856 in the trial's base) and
legalizes the placement again. The clock wiring rerouted there is the
candidate not yet checked. The trial was not taken (its change is not in
the tree), and the row stays in ``signoff/pending``.
