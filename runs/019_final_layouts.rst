Final revision: first layouts
=============================

The final revision's RTL, bench and model are patches on the base sources
(``eco/final/``), and ``make final-layouts`` builds every level of it with the
base revision's flow, outlines, pin placement, macro placement and power
grid, each level in ``build/final/``. This record gives the first layouts of
commit 761df08 (the patches as carried over to the changed base, and the port
buffer fix of the same commit), the own checks on them, the top's global
route with the final netlist (design review, R9), and the sign-off command's
partial runs (``--only``) on them. No whole sign-off run of the final
revision has been made yet.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Base cells
     - Final cells
     - Base area (um2)
     - Final area (um2)
   * - ``cwa_bank``
     - 13,403
     - 13,713
     - 4,109.6
     - 4,164.4
   * - ``cwa_codec``
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``cwa_top``, own cells
     - 31,693
     - 37,641
     - 6,129.3
     - 7,050.9
   * - flat, four banks and the codec
     - 131,073
     - 138,261
     - n/a
     - n/a

The drop adds 5.5% of cells flat. Most of it is in the top's return path
(1,152 flops of the pair registers and 576 port flops). The bank grows by
2.3% only, because the bank drives ``fwd_data`` and ``fwd_mask`` from its
``ev_`` output flops (design review, F4) and so needs no forwarding flops of
its own. The codec is not changed by the drop, and its final layout equals
the base one.

Starting utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Target, final revision
     - Measured (``checks/utilization.py --revision final``)
     - Base revision
   * - ``cwa_bank``
     - 54%
     - 51.24%, FAIL (tolerance 1 point)
     - 49.90%
   * - ``cwa_codec``
     - 51%
     - 49.80%, FAIL (tolerance 1 point)
     - 49.80%
   * - ``cwa_top``
     - none
     - 20.64%
     - 17.68%

Both targets were set before F4 and before the return's muxing was placed
in the top. The bank's target counted 576 dedicated forwarding flops with
their port buffers (about 227 um2), which F4 replaced by the existing
``ev_`` flops, and the codec's counted a share of the drop's logic that went
to the top instead. The outlines are fixed and no logic is added to reach a
size, so the figures stand as the drop gives them and the two checks stay
failed.

Timing, clock and routing in the flow
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, flow
     - Hold at SS, flow
     - Hold buffers
     - Global route
   * - ``cwa_bank``
     - +28.7 ps
     - +19.2 ps
     - 1,580
     - 30.85% of tracks, no overflow
   * - ``cwa_codec``
     - +12.4 ps
     - +23.0 ps
     - 2,783
     - 34.41%, no overflow
   * - ``cwa_top``
     - +19.7 ps
     - +24.8 ps
     - 9,411
     - 25.58%, no overflow

Flat timing over the final hierarchy (``flat-checks``): setup +12.3 ps at SS,
hold +23.0 ps at SS and +6.2 ps at FF, in both modes. SLVT is 3.97% of
198,383 cells flat.

These flat figures were made before the port-buffer change rebuilt the final
top, and were not made again then. On the rebuilt top, which later runs sign
off, flat setup slack is +6.9 ps at SS and SLVT is 3.86% flat (run 021).

The top's clock tree is deeper than the base's: its registers' latency at SS
runs from 643.8 to 747.4 ps (mean 695.6 ps, skew 103.6 ps), against a target
of at most 60 ps of skew (specification, Clock tree). The drop's 1,728 new
flops in the top carry no clock gates, and the tree builder gave them more
levels. Timing passes with it, but the skew target is missed.

R9: the spine with the final netlist
------------------------------------

``make top-congestion`` on the final revision's placed top, without any
modelled reserve (the final netlist carries the return itself):

.. list-table::
   :header-rows: 1

   * - Layer
     - Guides across the spine
     - Tracks in the spine's 79.9 um
     - Use of the layer over the die
   * - M2
     - 1,333
     - 2,220
     - n/a
   * - M4
     - 1,397
     - 1,665
     - 34.68%
   * - M5
     - n/a
     - n/a
     - 25.38%
   * - M6
     - 797
     - 1,248
     - 26.63%

The global route has no overflow, and the routed top's global route has none
either (25.58%). The same run with the old 16% reserve on top of the final
netlist, which counts the return twice, leaves 2 tracks of overflow on M4.
R9 is therefore closed by the final netlist's own route.

Sign-off, partial runs
----------------------

``signoff run signoff/final/cwa_bank.toml --only
design,frozen,slack,electrical,clocks`` passed: the outline, ports, pins and
pin order equal the base bank's database (frozen, 4 of 4), setup +34.7 ps at
SS and hold +11.3 ps at FF.

The first ``--only frozen,slack,electrical`` run of the final top failed the
electrical check: ``port_buffers: 1 ports meet logic with no buffer or pad
between: ahb_write``. Setup repair in the placement stage had removed the
port's buffer. Commit 761df08 puts such a buffer back after repair. The base
levels lost none, and their databases stayed byte for byte the same. On the
top rebuilt with it, the same run passed: frozen 4 of 4 against the base
top, electrical 13 of 13, and slack 42 of 42 with setup +18.3 ps at SS and
hold +8.9 ps at FF::

    PASS  frozen       4 of 4 items passed, 128 s
    PASS  slack        42 of 42 items passed, 324 s
    figures: period_ns=0.888 setup_slack_ns=0.018307 hold_slack_ns=0.00891

The forwarding response against its 355 ps output budget, read in the flow's
own timing of the same layout (``report_checks -to`` the ``fwd_`` ports with
the final stage's SPEF): setup +48.8 ps at SS (``fwd_data[464]``), hold
+118.9 ps at SS and +43.7 ps at FF.

Not run
-------

No whole sign-off run of any final level, no final coverage, mutants,
gate-level simulation, DRC, LVS or drop.
