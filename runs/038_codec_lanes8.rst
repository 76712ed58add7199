Bench at 8 codec lanes
======================

The RTL supports 8 and 16 codec lanes (doc/specification.rst, Units), and
every bench run, layout and mutant check of the project was made at 16. At 8
lanes the codec reads each full block from its buffer through
``cwa_codec_slicer``, which the 16-lane codec does not instantiate
(``g_line_slices`` in ``cwa_codec.sv``). A fault in that module therefore
passed every check of CI at commit 0c0afa5: line 58 of
``cwa_codec_slicer.sv`` with the last slice's index written as
``SLICE_BITS'(SLICES - 0)``. At 8 lanes ``SLICES`` is 8 and ``SLICE_BITS``
is 3, so the index is 0 and every full block ends after its first slice.
This run records the bench at 8 lanes on both revisions and that fault.
No layout was made.

Targets
-------

``make lanes8-bench`` and ``make final-lanes8-bench`` (commit 96f367c)
copy each revision's ``rtl/``, ``tb/`` and ``model/``, set ``CODEC_LANES``
to 8 in the copy's ``cwa_pkg.sv``, check that this one line is all that
changed, and run the twelve runs of ``designs/cwa_top.json`` or
``designs/final/cwa_top.json`` in the simulator
(doc/simulation_checks.rst, Bench at 8 codec lanes).

The workload run's bound on both 2:1 streams was a fixed 4.5 cycles a
block, the 16-lane rate of 4 with a margin. At 8 lanes the encoder takes
8 cycles a block (doc/specification.rst, Block rate), so the first try of
the final revision at 8 lanes failed there with 8.000 cycles a block while
its other eleven runs passed. The bound is now 64/L + 0.5, which is 4.5 at
16 lanes as before; the bound of 64/L + 0.1 on the 2:1 stream and of
64/L x 65/64 on the long stream were already taken from the package.

Results
-------

The figures below are from the CI dry run of commit 96f367c on a clean
clone (logs in ``build/lanes8/bench`` and ``build/final/lanes8/bench``).

========  ===========  ============  =============  ===============
Revision  Runs passed  2:1 (cycles)  raw (cycles)   2:1 on dirty rows
========  ===========  ============  =============  ===============
base      12 of 12     8.000         8.000          8.000
final     12 of 12     8.000         7.958          8.000
========  ===========  ============  =============  ===============

At 16 lanes the base bench (``make bench``) and the final bench (``make
final-bench``) passed 12 of 12 with the changed bound.

The fault
---------

The fault was applied to a copy of the final revision's 8-lane sources, and
``make tree-bench`` ran the twelve runs on it. All twelve failed on their
watchdogs. The merge run wrote no sector in 40,000 cycles::

    ERROR: cycle 40001: watchdog: test merge still running after 40000 cycles
    test merge seed 1: 40001 cycles, 77 writes, 6 probes, 0 sector writes, 4 fill reads, 3 metadata reads, 0 write-backs, 0 probe rows checked
    BENCH FAIL

Three runs failed checks of their own before their watchdogs::

    evict:        ERROR: cycle 1407: first eviction after reset in bank 1 was not its oldest block (sector writes 0 0 0)
    fabric_reset: ERROR: cycle 532: the core took no write and made no AXI transfer while only hresetn was asserted
    inflight:     ERROR: cycle 2413: probed block was not written

CI repeats this as the step ``lanes8-bench-rejects-slicer-fault``, which
fails unless the fault changed exactly one line, the bench failed, and at
least one log holds an error from a check of the bench.

Not done
--------

- The sign-off command's bench, coverage and mutant checks build the design
  at the package's 16 lanes, so they do not draw mutants in the slicer or
  measure its coverage; no 8-lane coverage or mutant figure exists.
- The 8-lane build has no synthesis, layout or equivalence run here.
