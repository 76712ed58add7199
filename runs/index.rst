Runs
====

Every run below was made with the flow's own make targets at 4 threads on
one corner (SS) with ideal clocks, so slack figures are placement estimates,
not sign-off's. Areas are standard-cell areas without fill.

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
   * - :doc:`001_first_synthesis`
     - 745e81f
     - flat top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,668
   * - :doc:`003_bank_placement`
     - 6d526f1
     - ``cwa_bank``
     - detailed placement
     - +26.3
     - 0
     - +31.7
     - not routed
     - not run
     - 2,444
   * - :doc:`004_codec_placement`
     - 03067cb
     - ``cwa_codec``
     - detailed placement
     - +41.3
     - 0
     - +27.6
     - not routed
     - not run
     - 8,331
   * - :doc:`005_top_placement`
     - 81d96da
     - ``cwa_top``
     - detailed placement, global route
     - +44.1
     - 0
     - not measured
     - 0
     - not run
     - 8,811
   * - :doc:`006_flat_top_synthesis`
     - 745e81f
     - flat top
     - synthesis, SS timing
     - -61.6
     - -11,835
     - +11.1
     - n/a
     - n/a
     - 28,668

Run 002 (:doc:`002_codec_buffers`) is a throughput study of the codec's own
testbench and has no layout figures. Run 007 (:doc:`007_workload`) records
the testbench's throughput figures.
