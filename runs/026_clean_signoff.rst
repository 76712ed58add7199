One make signoff of both revisions from a fresh clone
====================================================

``make signoff`` ran once from start to end on a fresh clone of commit
9b27ce9, with an empty build folder, on the 15-core, 47 GB machine. The
clone lay beside the working tree, so the sign-off command's lock check read
the locked limits. The commit holds every change of release 1.0.1 that can
move a sign-off figure: the final bench of run 022, the probe count of run
023, the skew check and the pending rows. Later commits change records,
documents, the power breakdown's scripts and the memory figures of
``mk/signoff.mk``, none of which a run reads.

A run of release 1.0's loop, one whole run at a time at 4 cores, had taken
about seven hours on the same kind of machine. The loop now runs what does
not depend on each other side by side (``mk/signoff.mk``): the layouts of
each revision at the levels' pinned thread counts, then the four partition
runs, then the two tops, whose levels check reads their own partitions'
runs. Each step runs the level's own checks after its run, each check in a
make of its own, and ``checks/pending_agrees.py`` then compares the failed
own checks with ``signoff/pending``.

Times
-----

.. list-table::
   :header-rows: 1

   * - Phase
     - Runs side by side
     - Cores a run
     - Time (UTC)
   * - layouts, base then final
     - one level at a time
     - 4 (bank), 8 (codec, top)
     - 09:34-09:54
   * - partitions, both revisions
     - 4
     - 2 (banks), 5 (codecs)
     - 09:54-10:37
   * - tops, both revisions
     - 2
     - 7
     - 10:37-11:22

The whole target took 1 h 48 min of wall time, at 10.2 cores on average
(``/usr/bin/time``: 1020% of CPU). Before the run, a whole bank run alone at
3 cores had taken 28 min and 84 CPU minutes. The four partition runs, the
banks at 2 cores and the codecs at 5, ended between 10:29 and 10:37. The machine's memory in
use, sampled every 20 s, peaked at 27.8 GB with the four partition runs and
at 36.7 GB with the two tops, and ``mk/signoff.mk`` now counts 8 GB a
partition run and 20 GB a top run from these peaks.

Verdicts
--------

::

    base   cwa_bank   SIGNOFF PASS   own checks PASS, run 09:54-10:33, checks to 10:33
    base   cwa_codec  SIGNOFF PASS   own checks PASS, run 09:54-10:34, checks to 10:34
    final  cwa_bank   SIGNOFF PASS   own checks FAIL (utilization), run 09:54-10:37, checks to 10:37
    final  cwa_codec  SIGNOFF PASS   own checks FAIL (utilization), run 09:54-10:29, checks to 10:29
    base   cwa_top    SIGNOFF PASS   own checks FAIL (clock_skew), run 10:37-11:16, checks to 11:18
    final  cwa_top    SIGNOFF PASS   own checks FAIL (clock_skew), run 10:37-11:20, checks to 11:22
    pending: listed cwa_bank-final.utilization
    pending: listed cwa_codec-final.utilization
    pending: listed cwa_top-final.clock_skew
    pending: listed cwa_top.clock_skew
    pending: agrees, 4 failed own checks, each with its row

The command's own lines::

    SIGNOFF PASS cwa_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwa_codec: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cwa_bank-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwa_codec-final: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwa_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The command passes every level of both revisions. The target exits with an
error, as it must while own checks fail: the final bank's and codec's
starting utilization, and the top's register skew at SS in both revisions,
which are exactly the rows of ``signoff/pending``. The failing reports::

    FAIL starting utilization 51.24% is off the target of 54%
    FAIL starting utilization 49.80% is off the target of 51%
    FAIL skew 75.9 ps over registers exceeds 60.0 ps
    FAIL skew 105.7 ps over registers exceeds 60.0 ps

Every other own check passed: utilization of the base levels, SLVT share,
routing layers, M6 bands, channels, the clock reports at SS and FF, the scan
shift of every level, the flat checks of both tops in both modes at SS and
FF, the four-state simulation, the probe count and the final codec's
identity with the base codec.

Figures
-------

The record runs wrote their figures into ``runs/signoff.csv``, and all 100
of them equal those of run 021 to the last digit, so the file is unchanged.
The mutant figures, which the file does not hold, are those of run 021 as
well: 27 of 30 and 17 of 20 in the base bank, 28 of 30 and 18 of 20 in both
codecs, 28 of 30 and 19 of 20 in the final bank, and 27 of 30 and 19 of 20 in
both tops. The final bench of run 022 leaves the final top's mutant figures
where they were. The setup slack at SS is +33.2 ps (bank), +24.3 ps (codec)
and +12.3 ps (top) in the base revision and +34.7 ps, +24.3 ps and +18.3 ps in
the final one, and the hold slack at FF +11.9, +5.6, +10.0 and +11.3, +5.6,
+8.9 ps.

``make power-breakdown`` on this run's whole runs gives the same groups as
run 025 for every level. The tops' whole runs count their partitions by the
partitions' own runs, 397.911 mW and 401.533 mW.

What was not run
----------------

``make handoff`` and the release runs are not part of ``make signoff``. The
release runs of run 027 followed in the same clone.
