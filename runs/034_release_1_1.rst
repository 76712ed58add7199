Release runs of release 1.1
===========================

The release runs of every level of both revisions ran in the clone of run
033, pulled to commit bc266bd, on the layouts that run 033 built. Between
cf5d7f5 and bc266bd only records, documents, an analysis script
(``checks/sram_gate_timing.tcl``), the tools' notes and the equivalence
run's Liberty list changed, so no layout input moved. Run 033's record runs
had renewed ``runs/signoff.csv``, which bc266bd holds, and each release
run's record check compared its figures with that file.

The four partition runs went side by side, the banks at 2 cores and the
codecs at 5, and the two tops followed at 7 cores each once all four had
ended, so that each top's levels check read its own partitions' release
runs.

::

    cwa_codec        17:41-18:16  SIGNOFF PASS cwa_codec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    cwa_codec-final  17:41-18:19  SIGNOFF PASS cwa_codec-final: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    cwa_bank         17:41-18:24  SIGNOFF PASS cwa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cwa_bank-final   17:41-18:27  SIGNOFF PASS cwa_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cwa_top          18:27-19:08  SIGNOFF PASS cwa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cwa_top-final    18:27-19:12  SIGNOFF PASS cwa_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Every record check passed, 18 items at each partition and 20 at each top, so
every recorded figure lies within 2% of ``runs/signoff.csv``. The workload
power at TT is again 41.441, 13.702 and 212.457 mW (bank, codec, design) in
the base revision and 40.653, 13.686 and 211.573 mW in the final one.

The rows of ``signoff/pending`` are the project's own, under keys without a
colon, so the command leaves them to ``make signoff``, whose own checks fail
on exactly those two rows (run 033). The release runs do not run the own
checks.
