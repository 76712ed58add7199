Clean sign-off run of the base revision
=======================================

``make signoff`` ran once on a fresh clone of commit 00e2f5c, with its build
folder a link to a new, empty folder under ``/var/cache``. It started at
2026-12-20 17:26:04 UTC and ended at 19:02:52 UTC (1 h 37 min). It built
every level from the RTL to GDS, ran the sign-off command's whole run on the
bank, the codec and the top in that order (``-j 4``, ``--record``), then the
own checks, the flat timing, the four-state simulation and the scan shift
simulation of every level.

The bank and the codec end SIGNOFF PASS. The top ends SIGNOFF FAIL on one
check, its gate-level simulation (20 of 24 items), and passes the other 27.
Every own check and simulation check passes. The miss was listed in
``signoff/pending``, then traced to the bench and mended, and the top's
whole run on the mended bench, in the same clone pulled to commit 4266b31
with the same layouts, ends SIGNOFF PASS (last section). The lock check reads N/A in this run,
since the clone stood outside the folder that holds the locked limits;
``signoff lock`` in the working tree reads LOCK PASS on the same files.

::

    SIGNOFF PASS cwa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cwa_codec: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cwa_top (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record
    four-state-sim: PASS
    scan-shift-sim: PASS   (bank 8 chains, codec 28 chains, top 82 chains)
    signoff: failed: signoff-top

Figures
-------

Sign-off figures are those that the run wrote into ``runs/signoff.csv``;
the others come from the same run's build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - verdict
     - PASS
     - PASS
     - FAIL (gatesim)
   * - setup slack, SS, func
     - +33.2 ps
     - +24.3 ps
     - +12.3 ps
   * - hold slack, FF
     - +11.9 ps
     - +5.6 ps
     - +10.0 ps
   * - static IR drop, VDD / VSS
     - 0.590% / 0.583% (limit 1%)
     - 0.450% / 0.369% (limit 1%)
     - 1.321% / 1.585% (limit 2%)
   * - coverage, lines / branches
     - 100% / 100%
     - 98.66% / 98.49%
     - 99.56% / 98.89%
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - power, workload at TT
     - 86.66 mW
     - 13.70 mW
     - 397.9 mW with the partitions
   * - DRC markers judged
     - 0
     - 0
     - 0
   * - die area
     - 7,091.7 um2 (goal 7,092)
     - 16,643 um2 (goal 16,643)
     - 83,286 um2 (goal 83,286)
   * - starting utilization, own check
     - 50.07%
     - 49.80%
     - 17.62%
   * - SLVT share, own check
     - 2.12%
     - 5.99%
     - 5.06% (flat 4.21%)

Flat timing over the hierarchy, own check: setup +12.4 ps at SS and hold
+6.2 ps at FF in mode func, setup +185.3 ps and hold +6.2 ps in mode shift.
The channels are 11.862 um and 12.000 um, and the partitions' free M6
bands hold 320 of 937 (bank) and 689 of 2,017 (codec) tracks.

The top's clock report gives its registers 483.9 to 559.8 ps of latency at
SS (mean 522.6 ps), 75.9 ps of skew, against the specification's target of
at most 60 ps (Clock tree); sign-off's own clock_skew figure for the top is
66 ps. Setup and hold pass with it. This skew is a miss of the
specification's own target, not of a sign-off limit.

The top's gate-level simulation
-------------------------------

::

    FAIL  gatesim      20 of 24 items passed, 1354 s
        fail synth/test=core_reset,seed=8: fails from seed1, seed2, seed3, ones: ... after a fabric reset in test mode: first CTRL read gave 00000000 with response 0
        fail synth/test=fabric_reset,seed=9: fails from seed1, seed2, seed3, ones: ... power_up, hresetn first: first CTRL read gave 00000000 with response 0
        fail final/test=core_reset,seed=8: (the same on the routed netlist)
        fail final/test=fabric_reset,seed=9: (the same on the routed netlist)

Both runs fail in the parts that the bench gained for power-up in both
orders, the shortest reset pulses and resets in test mode, at the first CTRL
read after the reset. The netlist returned 0x00000000, and after a 5 ns
``hresetn`` pulse in mode func 0x00000400, which is the reset value of
TIMEOUT, where the RTL returns 0x00000001 (ENABLE). The other ten runs pass
on both netlists from every start, and the same run's rtl and equiv checks
pass on the routed netlist.

The sign-off command's Verilator bench, rebuilt with the same command and a
trace, repeats the four errors at the same cycles. In the 5 ns pulse case,
``fabric_rst_n`` rises at 18,129.050 ns in the netlist and in the RTL
alike, and the bench drives the CTRL address at the falling edge of
18,130.300 ns for the address phase at 18,131.550 ns, one cycle after the
reset ends, as the interface allows. In the netlist the address decode nets
keep their values for the previous address (0x08, TIMEOUT) while all their
inputs already read 0, so ``ahb_rdata`` loads 0x400. Each gate of the read
data's cone, evaluated from its traced inputs, gives the right value, so the
netlist is right and the simulation has not settled. Verilator evaluates the
netlist's decode when the falling edge of ``hclk`` or the bus master's
request queue wakes it, and the CTRL read of these parts, made through the
bench's register server since commit ac80bbe, writes the address some
wake-ups later in the same time step, after that evaluation. Every other
register read waits for the edge inside the bus master and passes.

The bus master now drives an aligned access 10 ps after the falling edge
(``tb/cwa_ahb_master.sv``), which leaves the address phase at the same
rising edge. With it all twelve runs pass in the simulator and in the
sign-off bench check at every level, and ``signoff run
signoff/cwa_top.toml --only gatesim`` on the same netlists passes (below).
The whole runs of this record were made before that change::

    PASS  gatesim      24 of 25 items passed, 319 s
        fail pending/*: nothing fails under the pending row cwa_top:gatesim: remove the row

The row was then removed from ``signoff/pending``.

Not run or not judged
---------------------

- The lock check (N/A in the clone, LOCK PASS in the working tree).
- Antenna rules, which the kit does not have.
- The final revision, which ``make signoff`` does not build yet (run 019
  holds its first layouts and partial runs).

The top's whole run after the bench fix
---------------------------------------

The clone was pulled to commit 4266b31, which changes the bench's bus master,
removes the pending row and adds the port-buffer step of commit 761df08 to
the placement stages. ``make signoff-top`` reran the three placement stages,
whose databases came out unchanged, so every later stage and the GDS of
every level stayed as built. The top's whole run started at 19:24:11 UTC and
ended at 20:12:58 UTC::

    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 2758 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS cwa_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal those of the table above (setup +12.3 ps, hold +10.0 ps
at FF, drop 1.32% and 1.59%, coverage 99.56% and 98.89%, mutants 27 of 30
and 19 of 20). The levels check took the bank's and the codec's whole runs
of this record, which ran with the bench before 4266b31. Their bench checks
pass with it in partial runs (``--only bench``, 15 of 15 each).

