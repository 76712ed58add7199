Sign-off of both revisions and release 1.0
==========================================

This record gives the whole sign-off runs that sign off both revisions at
every level, and the release runs on which release 1.0 rests. All runs were
made in one clone of the repository, kept beside the working tree so that
the lock check reads the locked limits, with its build folder the one that
run 020 filled from empty. The base layouts of run 020 were kept, since no
input of theirs changed. The final revision's layouts were built from empty
in the clone by ``make final-layouts`` in 9 min, and their DEFs equal those
of the working tree's build byte for byte. The sign-off command ran with
``-j 8`` for the record runs and ``-j 10`` for the release runs.

Bench changes before the runs
-----------------------------

Three bench changes came first, each seen to fail on a fault made by hand in
a scratch copy of the RTL.

- The fill run gained a requeue part (commits 241a622 and fbba6cd): bank 0's
  requeue after a fill meets a new eviction decision in the same cycle, twice
  at each of the 16 queue tails. It catches base bank mutants #19 and #96,
  which had survived run 020. The sign-off mutant check on the bank then
  caught 27 of 30 and 17 of 20.
- The final bench's run probe gained fwd_empty_strobe and fwd_newer_copy,
  the bench cases of the forwarding model's findings FM1 and FM4 (commit
  9927729), and fwd_hold_every_entry (commit 63bf37d), which holds a probed
  entry at each index from 0 to 13 and lets its timeout expire inside the
  hold. The last catches the final bank's mutant #8 (the forward hold of
  entry 11 never set), which had survived the first whole run of the final
  bank. Entries 14 and 15 are never allocated, because a bank stops issuing
  at 11 open entries and only the three writes past that decision still
  reach it (doc/protocol_models.rst, Pipeline model).

With these changes the function group of the sign-off command (``--only
function``) passed on all three base levels at commit a5dc1e2.

Record runs of the final revision
---------------------------------

The final revision's whole runs with ``--record`` wrote its figures into
``runs/signoff.csv``, which a release run compares with.

::

    cwa_bank-final   a5dc1e2  21:41-21:51  SIGNOFF PASS cwa_bank-final: 29 passed
    cwa_codec-final  a5dc1e2  21:51-22:11  SIGNOFF FAIL cwa_codec-final: 27 passed; failed: frozen
                                              error run: frozen.start is the final layout itself
    cwa_codec-final  ee26aa7  22:12-22:33  SIGNOFF PASS cwa_codec-final: 27 passed
    cwa_top-final    ee26aa7  22:33-23:04  SIGNOFF PASS cwa_top-final: 30 passed

The drop leaves the codec's RTL alone, and the final flow rebuilds the
base codec byte for byte, so a frozen table whose start is the base codec's
DEF compares the layout with itself, which the command rejects. The final
codec's configuration has no frozen table since commit ee26aa7, and the own
check ``make final-codec-unchanged`` (``checks/unchanged.py``) compares the
two revisions' synthesised netlist, final DEF, final netlist and parasitics
by SHA-256 instead. It was seen to fail on the bank, whose two revisions
differ. The frozen check passes on the final bank and top, against the base
revision's final DEFs (ports, pins, pin order and outline).

The final top's levels check read the final bank's run of a5dc1e2 and the
final codec's of ee26aa7. The record was committed as 73dad7d.

Release runs
------------

The clone was pulled to commit 73dad7d, on which ``make layouts
final-layouts`` changed nothing. The six release runs followed one after
another, partitions first in each revision, so that each top's levels check
read its own partitions' release runs. The release bars add nothing that
this project uses (no ``extra_bench``, no fault marked for release), and
nothing was open in ``signoff/pending``. Each run's record check compared
its figures with ``runs/signoff.csv`` of that commit.

::

    cwa_bank         23:04-23:12  SIGNOFF PASS cwa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cwa_codec        23:12-23:29  SIGNOFF PASS cwa_codec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    cwa_top          23:29-23:53  SIGNOFF PASS cwa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cwa_bank-final   23:53-00:03  SIGNOFF PASS cwa_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cwa_codec-final  00:03-00:20  SIGNOFF PASS cwa_codec-final: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    cwa_top-final    00:20-00:43  SIGNOFF PASS cwa_top-final: 31 passed; not applicable: antenna, rebuilt, faults

The bank's and the top's figures of the base revision equal those of run
020, and those of the final revision equal its record runs, within the
record check's 2%. Release 1.0 is commit 73dad7d.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
     - ``cwa_bank-final``
     - ``cwa_codec-final``
     - ``cwa_top-final``
   * - setup slack, SS
     - +33.2 ps
     - +24.3 ps
     - +12.3 ps
     - +34.7 ps
     - +24.3 ps
     - +18.3 ps
   * - hold slack, FF
     - +11.9 ps
     - +5.6 ps
     - +10.0 ps
     - +11.3 ps
     - +5.6 ps
     - +8.9 ps
   * - static IR drop, VDD / VSS
     - 0.590% / 0.583%
     - 0.450% / 0.369%
     - 1.321% / 1.585%
     - 0.589% / 0.583%
     - 0.450% / 0.368%
     - 1.321% / 1.586%
   * - coverage, lines / branches
     - 100% / 100%
     - 98.66% / 98.49%
     - 99.56% / 98.89%
     - 100% / 100%
     - 98.66% / 98.49%
     - 99.58% / 99.10%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - power, workload at TT
     - 86.66 mW
     - 13.70 mW
     - 397.9 mW
     - 86.71 mW
     - 13.69 mW
     - 401.5 mW
   * - cells after synthesis
     - 13,394
     - 45,768
     - 31,686
     - 13,704
     - 45,768
     - 37,634
   * - cell area
     - 2,718 um2
     - 8,953 um2
     - 8,903 um2
     - 2,762 um2
     - 8,953 um2
     - 10,404 um2
   * - wire length
     - 140,918 um
     - 439,499 um
     - 1,062,082 um
     - 134,375 um
     - 439,499 um
     - 1,268,153 um

Power, cells, area and wire length are of the level itself, with the
partitions of a top counted by their own runs for power only. The codec's
power differs by 0.01 mW between the revisions because its workload runs
inside the final revision's top and bench. The top's worst output slack at SS is +56.7 ps in the
final revision (``m_axi_wvalid``), so every ``fwd_*`` output meets its
355 ps budget in the whole run.

Own checks
----------

The own checks ran in the same clone on the same layouts (``own-checks``,
``final-own-checks``, the four-state simulation of both revisions, the scan
shift simulation of every level of both revisions, and
``final-codec-unchanged``). Every one passes but the final revision's
starting utilization.

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Final revision
   * - starting utilization, bank / codec (targets base 50% / 50%, final
       54% / 51%, 1 point tolerance)
     - 50.07% / 49.80%
     - 51.24% / 49.80%, both FAIL
   * - flat timing, func, setup at SS / hold at FF
     - +12.4 ps / +6.2 ps
     - +6.9 ps / +6.2 ps
   * - SLVT share, flat
     - 4.21%
     - 3.86%
   * - channels
     - 11.862 um and 12.000 um
     - the same
   * - free M6 band, bank / codec
     - 320 of 937 / 689 of 2,017 tracks
     - the same
   * - top's clock skew at SS, own report (target 60 ps)
     - 75.9 ps, missed
     - 103.6 ps, missed
   * - scan shift simulation, every chain of every level
     - PASS
     - PASS
   * - four-state simulation
     - PASS
     - PASS

The final revision's starting utilization is below its targets because the
drop adds less logic than the targets allowed for. The bank drives
``fwd_data`` and ``fwd_mask`` from its ``ev_`` output flops (design review,
F4), so its cells grow by 2.3% only, and the codec does not change at all.
Cells were not added to reach the figures.

Run 019 gave the final flat timing as +12.3 ps at SS and the flat SLVT share
as 3.97%. Those reports were made at 17:24, before the port-buffer change of
commit 761df08 rebuilt the final top at 17:44, and were not made again
then. On the layouts of this record, which are those of commit 761df08 on,
the final flat setup slack is +6.9 ps at SS.

Surviving mutants
-----------------

Every survivor of the release runs has a written argument. The numbers are
each run's own draw, so the same change can carry another number in the
other revision.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Survivors
     - Argument
   * - ``cwa_bank``
     - #0, #2, #18 (all); #91, #99, #108 (control)
     - runs/015_mutant_tests.rst
   * - ``cwa_codec``, ``cwa_codec-final``
     - #5, #13 (all); #109, #110 (control)
     - runs/015_mutant_tests.rst
   * - ``cwa_top``
     - #4, #14, #25 (all); #95 (control)
     - runs/015_mutant_tests.rst; #25 is the PROBES counter bit that needs
       786,552 cycles of probes, and has no test
   * - ``cwa_bank-final``
     - #0, #20 (all); #99 (control). #8, the forward hold of entry 11,
       survived the record run and is caught here by fwd_hold_every_entry
     - the same changes as base #0, #18 and #99 (runs/015_mutant_tests.rst).
       #0 and #20 matter only for entries 14 and 15, which are never
       allocated
   * - ``cwa_top-final``
     - #4, #14, #26 (all); #97 (control)
     - the same changes as base #4, #14, #25 and #95. Run 015 argues base
       #95 for entry 14 of ``u_bank3``; the entry of the final draw was not
       traced

Hand-off
--------

``make handoff`` ran in the clone after the release runs (25 s, the views
having been built while the runs went on). Each of the six folders under
``build/handoff/`` holds the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF at SS, TT and FF and the SDC of modes ``func`` and ``shift``, with a
manifest of 11 rows. Every level of both revisions took its parasitics from
its own release run, for example::

    cwa_top_ss.spef  SPEF  SS  sign-off run build/signoff/cwa_top-final (signoff 1.6d, cwa_top-final, verdict PASS)  73dad7d

Before commit 2fa3089 the final levels looked for runs under the base
revision's names and fell back to the final stage's extraction.

Not run or not judged
---------------------

- ``make signoff`` in its form for both revisions (commit 973deaf) was not
  run from start to end. Its parts were: ``make layouts final-layouts``,
  the six whole runs by the command itself, and every own check and
  simulation check that its loop calls, each by its make target. The loop
  itself ran once in the clone with a stand-in for the sign-off command
  that only prints a verdict line, so that every own check ran on the real
  layouts. It printed one line a revision and level, with ``own checks
  FAIL`` for the final bank and codec (their starting utilization), and
  failed. With the stand-in printing SIGNOFF FAIL for the base codec, that
  line read SIGNOFF FAIL. That dry test led to one change (commit d47974f):
  a failing own check no longer skips the level's scan shift simulation and
  the final codec's identity check.
- Antenna rules, which the kit does not have.
- The top's clock skew target of 60 ps, missed in both revisions.
