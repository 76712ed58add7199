Whole sign-off runs
===================

Each level was run whole by ``make signoff-bank``, ``signoff-codec`` and
``signoff-top`` (``signoff run signoff/LEVEL.toml --record``, 10 cores),
one at a time, partitions first. The figures of each run are in
``runs/signoff.csv``. The flow's own figures for the same layouts are in
runs 010 and 011. The project's own checks ran by ``make own-checks``,
``four-state-sim`` and ``scan-shift-sim`` on the same final layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - commit at the start
     - 878a6d7
     - 4570e89
     - 78cac50
   * - verdict
     - OPEN: 25 passed, ir and drc open
     - FAIL: gatesim, mutants and structure failed
     - FAIL: structure, crossings, ir, lvs and slack failed; drc and levels open
   * - worst setup slack, SS
     - +33.4 ps
     - +24.3 ps
     - -15.7 ps (30 of 28,718 endpoints, -259 ps in all)
   * - worst hold slack, FF, both modes
     - +9.1 ps
     - +5.6 ps
     - +9.4 ps
   * - static IR drop, worst rail
     - 1.19% (limit 1%)
     - 0.47%
     - 7.29% (limit 2%), with the partitions' own power
   * - DRC markers beyond a stock block's
     - 3 (V1.S.3)
     - 0
     - 65 (V1.S.3), and 3,105 M4 markers of the GDS merge
   * - coverage, lines and branches
     - 100%, 100%
     - 98.6%, 98.4%
     - 99.6%, 98.7%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 24 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - power on the top's workload
     - 86.7 mW
     - 14.3 mW
     - 402.8 mW, partitions included

The codec was run whole a second time on commit c560154, once its three
misses were mended: ``SIGNOFF PASS cwa_codec: 26 passed``, with setup
+24.3 ps, hold +5.6 ps, a drop of 0.46%, no DRC marker, coverage 98.7% and
98.5%, and mutants 27 of 30 and 18 of 20. Its figures replace the first
run's in ``runs/signoff.csv``.

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - starting and final utilization
     - 49.90%, 57.0%
     - 49.80%, 55.08%
     - 18.85%, 27.88% (no target)
   * - SLVT share of cells
     - 3.83%
     - 5.99%
     - 2.25%, 3.88% flat
   * - free M6 band
     - 320 of 937 tracks
     - 689 of 2,017 tracks
     - 
   * - channels
     - 
     - 
     - 11.862 um and 12.000 um
   * - routing layers
     - met
     - met
     - met
   * - register clock latency and skew, SS
     - 200.7 to 226.0 ps, 25.4 ps
     - 337.8 to 373.1 ps, 35.4 ps
     - 513.3 to 600.6 ps, 87.4 ps
   * - scan shift through every chain
     - 8 chains, pass
     - 28 chains, pass
     - 82 chains, pass
   * - four-state run, unknown control outputs
     - 
     - 
     - 0

Flat timing of the top with every partition's netlist and parasitics
(``make flat-checks``) reads setup -28.1 ps at SS in ``func`` (register to
register -24.2 ps, the same path as the top's own run) and +129.5 ps in
``shift``, and hold +23.0 ps at SS and +6.2 ps at FF in both modes.

Cause and fix
-------------

- The bank's first whole run (commit 878a6d7 less the bank's M5 change)
  read 1.23% and 1.24% of drop. Its M5 straps went from 0.12 to 0.312 um
  (commit 9a0d0c1) and the drop fell to 1.19% and 1.08%, still over 1% at
  the register files' clock drivers in the SRAM row.
- The codec's run failed gate simulation at time 0 in every run, where an
  RTL assertion of another level judged random state before any reset
  (``cwa_bank.sv:358``). Every assertion now waits for a first reset
  (commit c172e22). Its mutant draw caught 24 of 30; two new workload checks
  raised it to 27 of 30 (commit a125061). Its structure check listed
  ``rsec_last``, which only an assertion reads; it is now allowed with that
  reason. A run of those three checks alone (``--only
  structure,gatesim,mutants``, commit 78cac50 with the ``rsec_last`` entry)
  passes all three: gate simulation 24 of 24, mutants 27 of 30 and 18 of
  20.
- The top's structure check listed 26 constant AXI4 address, length and ID
  bits and 44 unread line-offset and AHB-Lite bits, all as the interface
  defines them; they are now allowed with that reason. The top had no
  ``[[crossing]]`` entries. With entries for the request and acknowledge
  synchronizers, the held words and the two reset chains, a crossings run
  still fails: synthesis merged the reset synchronizer's test bypass into
  the logic behind it, so ``rst_n`` reaches ``front_busy``, the steer
  registers and their clock gates in ``func`` as well.
- The top's setup miss is the codec's ``wsec_valid`` into the enables of the
  256-bit W buffer slots, through the codec's timing view.
- The top's static drop counts each partition copy with its own run's power
  (four banks at 86.7 mW and the codec at 14.3 mW, 402.8 mW in all). A run
  of power and drop alone, made before the partitions' runs existed, read
  2.14%; with them it reads 7.03% on VDD and 7.29% on VSS, worst at the
  banks' M6 supply pins, which the top feeds from M7 straps of 0.544 um at
  10.8 um and the M8 and M9 mesh.
- The top's GDS merge had given the banks and the codec the top's own vias
  where their names matched, and each level's grid names its vias by cut
  rows and pitch alone. LVS found the partitions not drawn as in their own
  GDS, and DRC 3,105 M4 markers at the codec's corner. The merge now keeps
  each partition's vias under the partition's prefix (commit e025663). A run of the decks alone on the new GDS (``--only drc,lvs``)
  passes LVS, and DRC finds rule V1.S.3 alone, 65 markers on 173 of the
  die's 861 windows.

Unchecked
---------

The codec's whole run predates the new workload checks and the
``rsec_last`` entry, and the assertion guard of commit c172e22 was being
written into the working tree while it ran. The bank's run began before the
workload run's new checks landed, so its bench check ran on the earlier
testbench.
