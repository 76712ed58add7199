Runs
====

Every run below was made with the flow's own make targets. Runs 003 to 005
are timed at SS with ideal clocks, and runs 009 to 011 with the clock tree
and routes (run 009 on estimated wires, see its correction; runs 010 and 011
on extracted ones). These slack figures are the flow's. Runs 012, 014, 020, 021, 026, 027, 033, 034, 036 and 037 hold
the sign-off command's whole runs, whose figures are in ``runs/signoff.csv``.
Areas are standard-cell areas without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``001_first_synthesis.rst``
     - 745e81f
     - flat top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,668
   * - ``003_bank_placement.rst``
     - 6d526f1
     - ``cwa_bank``
     - detailed placement
     - +26.3
     - 0
     - +31.7
     - not routed
     - not run
     - 2,444
   * - ``004_codec_placement.rst``
     - 03067cb
     - ``cwa_codec``
     - detailed placement
     - +41.3
     - 0
     - +27.6
     - not routed
     - not run
     - 8,331
   * - ``005_top_placement.rst``
     - 81d96da
     - ``cwa_top``
     - detailed placement, global route
     - +44.1
     - 0
     - not measured
     - 0
     - not run
     - 8,811
   * - ``006_flat_top_synthesis.rst``
     - 745e81f
     - flat top
     - synthesis, SS timing
     - -61.6
     - -11,835
     - +11.1
     - n/a
     - n/a
     - 28,668

   * - ``009_bank_cts_route.rst``
     - 5b88357
     - ``cwa_bank``
     - detailed route, extracted
     - +78.6
     - 0
     - +8.3 (SS), +6.7 (FF)
     - 0
     - 0
     - 2,611 (movable cells)
   * - ``010_partition_routes.rst``
     - ed3eca3
     - ``cwa_bank``
     - GDS
     - +27.7
     - 0
     - +10.2 (SS), +10.4 (FF)
     - 0
     - 0
     - 2,771 (cells and taps)
   * - ``010_partition_routes.rst``
     - ed3eca3
     - ``cwa_codec``
     - GDS
     - +12.4
     - 0
     - +23.0 (SS), +6.2 (FF)
     - 0
     - 0
     - 9,014 (cells and taps)
   * - ``011_top_route.rst``
     - 95caa48
     - ``cwa_top``
     - GDS
     - +5.4
     - 0
     - +24.0 (SS), +8.5 (FF)
     - 0
     - 0
     - 9,861 (cells and taps)
   * - ``012_signoff_runs.rst``
     - 878a6d7
     - ``cwa_bank``
     - whole sign-off run, OPEN
     - +33.4
     - 0
     - +9.1 (FF)
     - 0
     - 3
     - 2,680 (sign-off)
   * - ``012_signoff_runs.rst``
     - 4570e89
     - ``cwa_codec``
     - whole sign-off run, FAIL
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,951 (sign-off)
   * - ``012_signoff_runs.rst``
     - c560154
     - ``cwa_codec``
     - whole sign-off run, PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,951 (sign-off)
   * - ``012_signoff_runs.rst``
     - 78cac50
     - ``cwa_top``
     - whole sign-off run, FAIL
     - -15.7
     - -259
     - +9.4 (FF)
     - 0
     - 3,170
     - 9,471 (sign-off)
   * - ``013_spine_final_demand.rst``
     - 95caa48
     - ``cwa_top``
     - global route, final demand modelled
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
   * - ``014_closure.rst``
     - ff1248b
     - ``cwa_bank``
     - whole sign-off run, PASS
     - +29.8
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 2,689 (sign-off)
   * - ``014_closure.rst``
     - ff1248b
     - ``cwa_codec``
     - whole sign-off run, PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``014_closure.rst``
     - ff1248b
     - ``cwa_top``
     - whole sign-off run, PASS
     - +16.1
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,954 (sign-off)
   * - ``017_top_clock_tree.rst``
     - 776a783
     - ``cwa_top``
     - routed with a clock trunk, sign-off slack and electrical (the trunk
       was taken out again, see the record)
     - +19.2
     - 0
     - +10.9 (FF)
     - 0
     - n/a
     - n/a
   * - ``019_final_layouts.rst``
     - 761df08
     - final revision, every level
     - routed, own checks, sign-off frozen, slack and electrical (partial)
     - +18.3 (top)
     - 0
     - +8.9 (FF, top)
     - 0
     - n/a
     - n/a
   * - ``020_clean_signoff.rst``
     - 00e2f5c
     - ``cwa_bank``
     - clean make signoff, whole run, PASS
     - +33.2
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 2,718 (sign-off)
   * - ``020_clean_signoff.rst``
     - 00e2f5c
     - ``cwa_codec``
     - clean make signoff, whole run, PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``020_clean_signoff.rst``
     - 00e2f5c
     - ``cwa_top``
     - clean make signoff, whole run, FAIL on gatesim only; PASS after the
       bench fix at 4266b31
     - +12.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,903 (sign-off)
   * - ``021_release.rst``
     - 73dad7d
     - ``cwa_bank``
     - release run (whole, ``--release``), PASS
     - +33.2
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 2,718 (sign-off)
   * - ``021_release.rst``
     - 73dad7d
     - ``cwa_codec``
     - release run (whole, ``--release``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``021_release.rst``
     - 73dad7d
     - ``cwa_top``
     - release run (whole, ``--release``), PASS
     - +12.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,903 (sign-off)
   * - ``021_release.rst``
     - 73dad7d
     - ``cwa_bank-final``
     - release run (whole, ``--release``), PASS
     - +34.7
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,762 (sign-off)
   * - ``021_release.rst``
     - 73dad7d
     - ``cwa_codec-final``
     - release run (whole, ``--release``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``021_release.rst``
     - 73dad7d
     - ``cwa_top-final``
     - release run (whole, ``--release``), PASS
     - +18.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 10,404 (sign-off)
   * - ``026_clean_signoff.rst``
     - 9b27ce9
     - ``cwa_bank``
     - whole run of ``make signoff`` (``--record``), PASS
     - +33.2
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 2,718 (sign-off)
   * - ``026_clean_signoff.rst``
     - 9b27ce9
     - ``cwa_codec``
     - whole run of ``make signoff`` (``--record``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``026_clean_signoff.rst``
     - 9b27ce9
     - ``cwa_top``
     - whole run of ``make signoff`` (``--record``), PASS
     - +12.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,903 (sign-off)
   * - ``026_clean_signoff.rst``
     - 9b27ce9
     - ``cwa_bank-final``
     - whole run of ``make signoff`` (``--record``), PASS
     - +34.7
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,762 (sign-off)
   * - ``026_clean_signoff.rst``
     - 9b27ce9
     - ``cwa_codec-final``
     - whole run of ``make signoff`` (``--record``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``026_clean_signoff.rst``
     - 9b27ce9
     - ``cwa_top-final``
     - whole run of ``make signoff`` (``--record``), PASS
     - +18.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 10,404 (sign-off)
   * - ``027_release_1_0_1.rst``
     - c2e54db
     - ``cwa_bank``
     - release run (whole, ``--release``), PASS
     - +33.2
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 2,718 (sign-off)
   * - ``027_release_1_0_1.rst``
     - c2e54db
     - ``cwa_codec``
     - release run (whole, ``--release``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``027_release_1_0_1.rst``
     - c2e54db
     - ``cwa_top``
     - release run (whole, ``--release``), PASS
     - +12.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,903 (sign-off)
   * - ``027_release_1_0_1.rst``
     - c2e54db
     - ``cwa_bank-final``
     - release run (whole, ``--release``), PASS
     - +34.7
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,762 (sign-off)
   * - ``027_release_1_0_1.rst``
     - c2e54db
     - ``cwa_codec-final``
     - release run (whole, ``--release``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``027_release_1_0_1.rst``
     - c2e54db
     - ``cwa_top-final``
     - release run (whole, ``--release``), PASS
     - +18.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 10,404 (sign-off)
   * - ``028_sram_clock_gates.rst``
     - 12efcab
     - ``cwa_bank``
     - clock tree, kept arrangement (flow, SS)
     - +29.8
     - 0
     - +13.6
     - n/a
     - n/a
     - n/a
   * - ``029_top_clock_skew.rst``
     - 8299f51
     - ``cwa_top``
     - routed, partial sign-off (slack, electrical)
     - +20.8
     - 0
     - +11.1 (FF)
     - 0
     - n/a
     - n/a
   * - ``029_top_clock_skew.rst``
     - 8299f51
     - ``cwa_top-final``
     - routed, partial sign-off (slack, electrical)
     - +23.2
     - 0
     - +11.3 (FF)
     - 0
     - n/a
     - n/a
   * - ``033_clean_signoff.rst``
     - cf5d7f5
     - ``cwa_bank``
     - whole run of ``make signoff`` (``--record``), PASS
     - +36.5
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 2,857 (sign-off)
   * - ``033_clean_signoff.rst``
     - cf5d7f5
     - ``cwa_codec``
     - whole run of ``make signoff`` (``--record``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``033_clean_signoff.rst``
     - cf5d7f5
     - ``cwa_top``
     - whole run of ``make signoff`` (``--record``), PASS
     - +20.8
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 9,281 (sign-off)
   * - ``033_clean_signoff.rst``
     - cf5d7f5
     - ``cwa_bank-final``
     - whole run of ``make signoff`` (``--record``), PASS
     - +17.4
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,832 (sign-off)
   * - ``033_clean_signoff.rst``
     - cf5d7f5
     - ``cwa_codec-final``
     - whole run of ``make signoff`` (``--record``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``033_clean_signoff.rst``
     - cf5d7f5
     - ``cwa_top-final``
     - whole run of ``make signoff`` (``--record``), PASS
     - +23.2
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 10,671 (sign-off)
   * - ``034_release_1_1.rst``
     - bc266bd
     - ``cwa_bank``
     - release run (whole, ``--release``), PASS
     - +36.5
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 2,857 (sign-off)
   * - ``034_release_1_1.rst``
     - bc266bd
     - ``cwa_codec``
     - release run (whole, ``--release``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``034_release_1_1.rst``
     - bc266bd
     - ``cwa_top``
     - release run (whole, ``--release``), PASS
     - +20.8
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 9,281 (sign-off)
   * - ``034_release_1_1.rst``
     - bc266bd
     - ``cwa_bank-final``
     - release run (whole, ``--release``), PASS
     - +17.4
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,832 (sign-off)
   * - ``034_release_1_1.rst``
     - bc266bd
     - ``cwa_codec-final``
     - release run (whole, ``--release``), PASS
     - +24.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 8,953 (sign-off)
   * - ``034_release_1_1.rst``
     - bc266bd
     - ``cwa_top-final``
     - release run (whole, ``--release``), PASS
     - +23.2
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 10,671 (sign-off)
   * - ``036_clean_signoff.rst``
     - 8c62f5d
     - ``cwa_top``
     - whole sign-off run, PASS
     - +24.0
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 8,863 (sign-off)
   * - ``036_clean_signoff.rst``
     - 8c62f5d
     - ``cwa_top``, final
     - whole sign-off run, PASS; skew 60.2 ps missed
     - +22.4
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 10,539 (sign-off)
   * - ``037_levelling.rst``
     - d619378
     - ``cwa_top``
     - whole sign-off run, PASS
     - +19.5
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 8,852 (sign-off)
   * - ``037_levelling.rst``
     - d619378
     - ``cwa_top``, final
     - whole sign-off run, PASS; skew 36.3 ps
     - +25.5
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,528 (sign-off)

Run 002 (``002_codec_buffers.rst``) is a throughput study of the codec's own
testbench and has no layout figures. Run 007 (``007_workload.rst``) records
the testbench's throughput figures. Run 015 (``015_mutant_tests.rst``)
records the bench checks and arguments that answer the mutants surviving
run 014. Run 016 (``016_fill_diagnosis.rst``)
explains the fills of blocks that the bench wrote as four full lines, and
records the bench's check that every fill read is of a partial block. Run
018 (``018_metadata_order.rst``) explains a metadata write-back that reached
memory ahead of a block's sectors, and records the check, the RTL change and
the bench runs on both revisions, which have no layout yet. Runs 022 to 025
have no layout figures either. Run 022 (``022_final_bench.rst``) narrows the
final bench's exemption to the forwarding model's finding FM4, adds probes
behind writes to its random traffic and times its directed cases by the
ports. Run 023 (``023_probe_counter.rst``) records the run that takes PROBES
past both carries of its upper half and catches top mutant #25. Run 024
(``024_stop_compare_point.rst``) explains the bank's one compare point that
the sign-off command's rtl check leaves to random cycles. Run 025
(``025_power_breakdown.rst``) splits each level's workload power by group of
cells, as the baseline of later power and area work. Run 030 (``030_return_gating.rst``) reads the final top's register
record and gates its forwarding port flops, with bench runs and register
counts and no layout. Runs 031 (``031_hold_buffers.rst``) and 032
(``032_power_breakdown_1_1.rst``) classify the hold buffers and break the
power down by group on the layouts of release 1.0.1 and of run 033. Run 035 (``035_reset_terms.rst``) records the
configuration mask after a fabric reset, the reset-term check on both tops
before and after the mend, the bench parts and the ``--only`` runs of the new
tops. Run 036 (``036_clean_signoff.rst``) is one ``make signoff`` after that
mend; its partitions' figures are release 1.1's, and it records the final
top's skew miss with a trial of the levelling's step that was not taken. Run 037 (``037_levelling.rst``) records the
route stage's levelling by timed delay buffers and one ``make signoff`` of
it, in which the final top's register skew met its limit. Run 038
(``038_codec_lanes8.rst``) runs both revisions' bench at 8 codec lanes and
sees it fail on a fault of the slicer, which the 16-lane design does not
hold; it has no layout.
