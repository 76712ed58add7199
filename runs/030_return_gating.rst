Clock gates of the final top's return path
==========================================

The final revision adds the probe return path (``cwa_probe_return``) to the
top: each bank pair's answer waits in ``pair_data`` and ``pair_mask`` until
the metadata row is clean, and the answer leaves through the port flops
``fwd_data`` and ``fwd_mask``. In the register record of the last release
(``1_synth_registers.tsv`` of the final ``cwa_top``) none of these 1,728
flops sits behind a clock gate. The sources of this run are those of commit
c330079 with the final patches applied.

Cause
-----

Synthesis infers a gate for an enable shared by 16 bits or more, but keeps
the multiplexer where the enable has no timing, is late, or lies on a path
under a timing exception. Each group was synthesized alone in a changed
copy of the final sources to find which of these applies. The copies marked
as diagnostic change behaviour and were only synthesized.

=================  =====  =====  ===========================================
Group              Bits   Gate   Reason
=================  =====  =====  ===========================================
``pair_data``      1,024  no     the enable is the banks' ``fwd_valid``,
                                 pins of the bank partitions, which are black
                                 boxes in the top's synthesis
``pair_mask``      128    no     as ``pair_data``
``fwd_data``       512    no     no enable, the flops load in every cycle
``fwd_mask``       64     no     as ``fwd_data``
``clean_block``    32     yes    enable from the steer registers
control flags      11     no     single bits, below 16 a set
=================  =====  =====  ===========================================

The form of ``pair_data`` is an ordinary load enable, and the flops are
built with one. Written as an ``if``/``else if`` on the two bank valids they
stayed ungated. Given the ``pair_valid`` register as enable (diagnostic)
all 1,152 bits were gated, so the source of the enable is what blocks the
gate. That trial also gated 1,260 bits of the input stage, which was not
followed up. No timed enable with the same loads was found, so both groups
stay as they are.

For the port flops, three forms with the reset in the enable were tried
(``!rst_n | answer | fwd_valid`` with the reset in the data, the same
enable with plain data, and ``if (!rst_n) .. else if (answer | fwd_valid)``).
None was gated. Without the reset (diagnostic) all 576 bits were gated, so
the reset in the enable is what blocks the gate. The likely cause, not
confirmed, is that the core reset reaches the enable from the ``rst_n`` port
through the reset synchronizer's test bypass, and that port's paths carry
the constraints' reset exceptions. A form that replaced the reset term by "the flops hold a
nonzero word" was gated, but all 12 runs of the final testbench failed it in
four-state simulation, since flops that start at x never saw an enable of 1
in reset and stayed x.

Change
------

``eco/final/rtl.patch`` now gives ``fwd_data`` and ``fwd_mask`` a clock gate
of their own, a ``cwa_clock_gate`` with the enable
``!rst_n | answer | fwd_valid`` and ``scan_en`` as test enable. The flops
keep their reset and data as before, on the gated clock. ``cwa_probe_return``
gains a ``scan_en`` input, which ``cwa_top`` connects.

When the gate is closed the flops hold, and after any reset or answer they
hold zeros while ``fwd_valid`` is low. The original flops load zeros in
those cycles, so the values are the same in every cycle after the first
reset edge. With ``scan_en`` high the gate is open, as the old flops were.

Results
-------

``make final-bench`` passed 12 of 12 runs and ``make final-probe-count-sim``
passed (131,372 probes in 1,577,104 cycles, 18 s). The return path's check
``fwd_valid || (fwd_data == '0 && fwd_mask == '0)``, in the assertions of
``cwa_probe_return.sv``, ran in every bench run.

The counts below come from the register records of the top's synthesis
rule, run at four threads on the final sources (the overrides of
``FINAL_LAYOUT``) and on the base sources. The rebuilt final top before the
change gave a register record identical to the release's.

================================  ========  ========  ==========  ==========
Top                               Gated     Ungated   Return      Return
                                                      gated       ungated
================================  ========  ========  ==========  ==========
base, c330079                     6,456     4,809     32          10
final, c330079 (release alike)    6,456     6,539     32          1,739
final, this change                7,032     5,963     608         1,163
================================  ========  ========  ==========  ==========

The estimate of the final top went from 37,639 cells and area 7,052.1 to
37,640 cells and area 7,048.1, and its clock miss from 0 ps to 6 ps (0.7%),
on a path from the codec's scan output that the change does not touch. The
release's base top record counts 6,200 gated and 5,065 ungated, since it was
built before the SRAM clock gates.

Open
----

No equivalence proof of the new netlist was run beyond the sign-off
command's rtl check in the whole runs. The gate drives 576 flops, and layout
builds the tree behind it. The final top's layout of release 1.1 and its
register skew are in runs/029_top_clock_skew.rst and
runs/033_clean_signoff.rst. ``pair_data`` and ``pair_mask`` (1,152 bits)
remain ungated.
