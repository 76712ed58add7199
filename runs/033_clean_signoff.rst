One make signoff of release 1.1
===============================

``make signoff`` ran once on a fresh clone of commit cf5d7f5 beside the
project folder, so that the lock check reads the lock, with an empty build
folder. It built every level of both revisions, ran the six whole sign-off
runs with ``--record`` and each level's own checks, and compared the failed
own checks with ``signoff/pending``.

::

    base   cwa_bank   SIGNOFF PASS   own checks PASS, run 15:54-16:38, checks to 16:39
    base   cwa_codec  SIGNOFF PASS   own checks PASS, run 15:54-16:31, checks to 16:31
    final  cwa_bank   SIGNOFF PASS   own checks FAIL (utilization), run 15:54-16:42, checks to 16:43
    final  cwa_codec  SIGNOFF PASS   own checks FAIL (utilization), run 15:54-16:34, checks to 16:34
    base   cwa_top    SIGNOFF PASS   own checks PASS, run 16:43-17:27, checks to 17:29
    final  cwa_top    SIGNOFF PASS   own checks PASS, run 16:43-17:32, checks to 17:35
    pending: listed cwa_bank-final.utilization
    pending: listed cwa_codec-final.utilization
    pending: agrees, 2 failed own checks, each with its row

The run took 2 h 0 min, from 15:35 to 17:35 UTC: the layouts of both
revisions to 15:54, the four partition runs side by side to 16:43 and the two
tops to 17:35. ``make`` ends with status 2 because own checks failed, as it
must while ``signoff/pending`` holds rows. Every level ends SIGNOFF PASS,
and the failed own checks are exactly the two rows of the final revision's
starting utilization. The top's register skew and the new power budget and
SRAM gate count pass in both revisions.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Codec
     - Top
     - Bank, final
     - Codec, final
     - Top, final
   * - setup slack, SS
     - +36.5 ps
     - +24.3 ps
     - +20.8 ps
     - +17.4 ps
     - +24.3 ps
     - +23.2 ps
   * - hold slack, FF
     - +10.8 ps
     - +5.6 ps
     - +11.1 ps
     - +9.4 ps
     - +5.6 ps
     - +11.3 ps
   * - static IR drop, VDD / VSS
     - 0.30% / 0.34%
     - 0.45% / 0.37%
     - 0.63% / 0.78%
     - 0.26% / 0.32%
     - 0.45% / 0.37%
     - 0.74% / 0.74%
   * - workload power at TT
     - 41.441 mW
     - 13.702 mW
     - 212.457 mW, design
     - 40.653 mW
     - 13.686 mW
     - 211.573 mW, design
   * - mutants caught, all / control
     - 27/30, 17/20
     - 28/30, 18/20
     - 26/30, 19/20
     - 28/30, 19/20
     - 28/30, 18/20
     - 26/30, 19/20
   * - coverage, lines / branches
     - 100 / 100
     - 98.7 / 98.5
     - 99.6 / 98.9
     - 100 / 100
     - 98.7 / 98.5
     - 99.6 / 99.1

.. list-table:: Own checks with a figure
   :header-rows: 1

   * - Check
     - Base revision
     - Final revision
   * - top register skew at SS
     - 52.9 ps (540.5 to 593.5 ps)
     - 55.9 ps (658.2 to 714.2 ps)
   * - power budget
     - 212.457 mW of 215, bank 41.441 of 41.5
     - 211.573 mW of 219, bank 40.653 of 41.5
   * - gated SRAM clock pins
     - 18 a bank, 2 at the top
     - 18 a bank, 2 at the top
   * - starting utilization, bank / codec
     - 50.25% / 49.80%
     - 51.31% / 49.80%, **missed**, in ``signoff/pending``
   * - flat timing, setup at SS / hold at FF
     - +12.3 ps / +6.2 ps
     - +8.3 ps / +6.2 ps
   * - SLVT share, flat
     - 4.51%
     - 3.79%

The record runs renewed 30 of the 100 figures of ``runs/signoff.csv``: the
power, slack, cell area, wire length, synthesized cells and timed and
excepted endpoints of both banks and both tops. The codec's figures are
unchanged. The top's new survivors in the mutant check are #28 (base) and
#29 (final), the SRAM read gate's test enable stuck at 1 in ``u_bank0``,
which opens the gate in every cycle. The macro's own enables stay wired, so
no port changes, and no bench run can see it. The command did not set it
aside as a mutant that shows only when a clock gate's test pin rises, and no
test of the gate's clock edges exists yet. It stands as a survivor, as #25
(the PROBES counter's upper half) does, and the top's score is 26 of 30
against the bar of 26.

The release runs of the release commit are in runs/034_release_1_1.rst.
