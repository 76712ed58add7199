Release runs of release 1.0.1
=============================

The release runs of every level of both revisions ran in the clone of run
026, pulled to commit c2e54db, on the layouts that run 026 built. Between
9b27ce9 and c2e54db only records, documents, the power breakdown's scripts,
a tool excerpt and the memory figures of ``mk/signoff.mk`` changed, so no
layout input moved. Run 026's record runs had left ``runs/signoff.csv`` as
it was, and each release run's record check compared its figures with that
file.

The four partition runs went side by side, the banks at 2 cores and the
codecs at 5, and the two tops followed at 7 cores each once all four had
ended, so that each top's levels check read its own partitions' release
runs. A second start of the two tops at 12:16, meant to begin the base top
earlier, was refused by the command at once because the first runs held
their folders (``SIGNOFF ERROR: another run is using ...``). It judged
nothing and left the first runs to go on. Its two refusals stand in the
runs' list of times beside the first runs' lines.

::

    cwa_bank         11:28-12:10  SIGNOFF PASS cwa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cwa_codec        11:28-12:05  SIGNOFF PASS cwa_codec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    cwa_bank-final   11:28-12:16  SIGNOFF PASS cwa_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cwa_codec-final  11:28-12:08  SIGNOFF PASS cwa_codec-final: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    cwa_top          12:16-12:58  SIGNOFF PASS cwa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cwa_top-final    12:16-13:01  SIGNOFF PASS cwa_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Every record check passed, 18 items at each partition and 20 at each top,
so every recorded figure lies within 2% of ``runs/signoff.csv``, and each
equals it at the file's precision. The figures are those of runs 021 and 026: setup slack at SS +33.2, +24.3 and
+12.3 ps (bank, codec, top) in the base revision and +34.7, +24.3 and
+18.3 ps in the final one, hold slack at FF +11.9, +5.6, +10.0 and +11.3,
+5.6, +8.9 ps, and workload power at TT 86.66, 13.70 and 397.9 mW against
86.71, 13.69 and 401.5 mW.

The release bars add nothing that this project uses. The rows of
``signoff/pending`` are the project's own, under keys without a colon, so
the command leaves them to ``make signoff``, whose own checks fail on
exactly those rows (run 026). Release 1.0.1 is commit c2e54db.
