PROBES counter above 2^16
=========================

Top mutant #25 inverts bit 10 of ``high_next``, the precomputed increment of
the upper half of PROBES, at the register's output. It shows only once the
counter passes 65,535, and no run of the design's list gets there in its
time, so it has survived every mutant check of ``cwa_top`` since run 014
(runs/015_mutant_tests.rst, Open). The mutant check at commit 9377990
(``signoff run signoff/cwa_top.toml --only mutants``, 678 s with three jobs)
drew it again with the same text::

    survivor 25 (all): rtl/top/cwa_event_counter.sv:12: u_backend.u_core_regs.u_probes.high_next[10] inverted (Yosys's $dff, pin Q, bit 10 of 16)

That check caught 27 of 30 mutants over all modules and 19 of 20 in control
logic, with survivors #4, #14 and #25 and control #95.

Run
---

Run ``+test=probe_count`` of the top's bench (commit 5a546b0) sends 131,372
probes to blocks that are never written, one outstanding at a time, and
reads PROBES exactly at idle points around both carries into the upper half
and once for every 1,024 probes while they run (doc/simulation_checks.rst,
PROBES counter run). ``make probe-count-sim`` runs it on the base sources
and ``make final-probe-count-sim`` on the final revision's (commit f698bc4).
The run is not in ``designs/cwa_top.json``, so the sign-off command's bench
and mutant checks do not run it.

The fault was made by hand in a copy of ``rtl/`` outside the repository.
``u_probes`` in ``cwa_core_regs.sv`` was pointed at a copy of
``cwa_event_counter`` whose upper half loads ``high_next ^ 16'h0400``, and
the other three counters kept the clean module. ``high_next`` has no other
reader, so the copy behaves as the mutant. The same change was made in a
copy of the final revision's assembled RTL. On both, the run failed at the
first carry::

    ERROR: cycle 786757: PROBES reads 04010000 after 65536 answers
    ERROR: cycle 786833: PROBES reads 04010001 after 65537 answers
    ERROR: cycle 786897: PROBES reads 04010003 while probes run, expected 00010001 to 00010006
    ...
    probe_count: PROBES reads 0401ffff after 131071 answers at cycle 1573306
    probe_count: PROBES reads 00020000 after 131072 answers at cycle 1573382
    BENCH FAIL
    FATAL: tb/cwa_top_tb.sv:502: 66 errors

The faulty increment at the second carry is 0x0402 with bit 10 inverted,
which is the right value, so the count reads true again from 131,072
answers. A test that checked only the second carry or the end would have
missed it. On the clean RTL the run passed on both revisions::

    probe_count: PROBES reads 0000ffff after 65535 answers at cycle 786681
    probe_count: PROBES reads 00010000 after 65536 answers at cycle 786757
    probe_count: PROBES reads 00020000 after 131072 answers at cycle 1573382
    probe_count: PROBES reads 0002012c after 131372 answers at cycle 1577044
    probe_count: 126 reads while probes ran
    test probe_count seed 1: 1577104 cycles, 0 writes, 131372 probes, 0 sector writes, 0 fill reads, 0 metadata reads, 0 write-backs, 0 probe rows checked
    BENCH PASS

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Clean RTL
     - Mutant #25 by hand
     - Wall time
   * - ``make probe-count-sim`` (base)
     - pass
     - fail, 66 errors
     - 3.2 s
   * - ``make final-probe-count-sim`` (final)
     - pass
     - fail, 66 errors
     - 3.9 s
   * - the run in the sign-off command's Verilator build, base
     - pass
     - not run
     - 67.5 s
   * - sign-off ``lock,design,bench``, ``cwa_top``, commit f698bc4
     - pass, 16 of 16 items
     - not run
     - 39.4 s with the build
   * - ``make final-bench``, commit f698bc4
     - 12 of 12 runs pass
     - not run
     - 15.9 s

The wall times are those of single runs on a machine that other jobs were
using (load average 6 to 15). The Verilator run used the binary that the
sign-off bench check had built, with the plusargs of its own runs, and
printed ``cpu 67.394 s on 1 threads``. The patch ``eco/final/tb.patch``
still applies with ``--fuzz=0``, with its later hunks 61 lines down.

Unchecked
---------

The mutant check still counts #25 as a survivor, because it runs only the
design's list, so its bars read 27 of 30 and 19 of 20 as before. The run
was not made under the sign-off command's own mutant switch, only on the
hand-made copies. Every probe of the run misses. Hits raise PROBES through
the same event, but no hit is counted above 65,535. WRITES, BLOCKS and
FILLS use the same module, and no run of this record takes them past
65,535.
