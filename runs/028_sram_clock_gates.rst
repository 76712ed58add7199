SRAM clock gates in the bank's tree
===================================

Release 1.1 gates each SRAM clock pin with its port's enable
(doc/specification.rst, SRAM clock gates). The RTL instantiates one kept
clock gate a pin, 18 in each bank and 2 at the top, and the bank's tree stage
was rewritten for the gated nets. This record gives the tree stage's
arrangements that were tried on the bank, their figures at the tree stage,
and the one that was kept. Every figure comes from the flow's own reports
(``cts_*.txt`` and the stage logs) of the base bank, built from commit
c330079 (the RTL) with the tree script of the row.

Tree stage
----------

The tree builder would give the files a macro tree of their own, so their
clock sinks leave the clock net before the tree is built and are hung on the
register tree afterwards. With a gate in front of each pin, the sink that
leaves the net is the gate's clock pin, and the net from the gate to the pin
stays intact (P3). The feed is chosen by the arrival at the macro pin, not at
the gate (P2).

.. list-table:: Bank tree stage, SS, registers' late arrival and hold buffers of the FF pass
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arrangement
     - Registers, ps
     - Setup after the FF pass
     - Hold buffers, FF pass
     - Result
   * - release 1.0.1: one driver a file at its pins, on a tree net
     - 201.5 to 231.0
     - +30.5 ps
     - 1,133
     - baseline
   * - each gate hung on a tree net, x1 gate and a buffer after it
     - 239.7 to 347.0
     - -25.1 ps
     - 1,976
     - the 18 gates' wires slowed two upper nets of the tree by about 100 ps
   * - one driver a file clocking its two gates, the drivers on a tree net
     - 232.0 to 305.7
     - +23.0 ps
     - 1,561
     - the nine drivers' wires still slowed their net by up to 70 ps
   * - the drivers on one trunk, x1 gates and a buffer after each
     - 232.6 to 258.5
     - +11.1 ps
     - 2,125
     - registers within 26 ps; 648 file inputs missed hold at FF by up to
       28 ps
   * - the same with x8 gates and no buffer after them
     - 240.3 to 266.6
     - +12.5 ps
     - 2,675
     - the trunk's nearest level put the pins 12 ps after the mean
   * - x8 gates on the trunk without file drivers
     - 244.0 to 304.1
     - -3.6 ps
     - 3,743, hold -78.1 ps
     - one trunk buffer drove 18 gate clock pins too slowly
   * - **kept:** x8 gates, file drivers on one trunk, pins 35 ps ahead
     - 205.9 to 258.7
     - +29.8 ps
     - 1,485
     - the trunk at the clock port's level, pins 1.5 ps from their aim

The hold misses of the trunk arrangements were all at the files' write
inputs. One of them, at FF before repair::

    clkbuf_files_0/Y (BUFx12_ASAP7_75t_R)           23.0   27.9 ^
    clkbuf_file_6/Y (BUFx12_ASAP7_75t_R)            70.2   98.0 ^
    u_storage.g_line[6].u_line.u_write_gate.u_cell/GCLK  14.8  112.8 ^
    clkbuf_gate_12/Y (BUFx12_ASAP7_75t_R)           24.1  136.9 ^
    u_storage.g_line[6].u_line.u_macro/wclk          4.0  140.9 ^
    library hold time                               50.0  198.9
    data arrival time                                     170.9
    slack (VIOLATED)                                      -28.0

The launching write data register sits behind an inferred clock gate and is
clocked at 114.4 ps. Its clock to output and one inverter take 56.5 ps, less
than the file's 50 ps of hold and 8 ps of uncertainty, so a file pin that
is clocked at or after the registers needs a hold buffer on most of its
inputs. The writes into the files have 237 ps of setup to spare at SS, so
the kept arrangement leads the file pins by 35 ps at SS
(``file_clock_lead`` in ``flow/cwa_bank.tcl``), and the trunk's feed is the
clock port's net, the earliest level. At FF the pins then sit at 122.3 ps
against the registers' 134.0 ps.

A gate of the x1 size drives a macro pin's 25 fF with 103 ps of slew at TT
(the cell's table at 23 fF), beyond the clock slew limit of 60 ps, and the
x8 size of the same family with 29 ps (P1). The tree stage swaps the 18
gates to ``ICGx8DC_ASAP7_75t_R`` and stands each beside its pin.

Result
------

``checks/gated_macros.py`` counts 18 gated pins on the bank's netlist, each
behind a gate of its own, and fails on a copy whose first read clock hangs on
the clock port (CI step ``bank-gates-reject-ungated-file``). The bank's and
the final bank's whole layouts pass the sign-off command's slack,
electrical, clock and constraint checks in partial runs, after the SS hold
pass on the routes was given a slew repair: a setup repair buffer that drives
eight mask pins of a file had come out of routing at 0.332 ns against
0.32 ns in the final bank, which placement had estimated within the limit.

.. list-table:: Hold buffers by step, bank
   :header-rows: 1

   * - Step
     - Base, release 1.0.1
     - Base, release 1.1
     - Final, release 1.0.1
     - Final, release 1.1
   * - tree pass, SS
     - 0
     - 4
     - 4
     - 10
   * - hold pass, FF
     - 1,133
     - 1,485
     - 950
     - 1,507
   * - route hold, FF
     - 392
     - 396
     - 362
     - 397
   * - route hold, SS
     - 262
     - 330
     - 264
     - 285
   * - total
     - 1,787
     - 2,215
     - 1,580
     - 2,199

The gated pins cost the bank 428 hold buffers in the base revision and 619
in the final one. The bank's power on the workload at TT fell from
86.66 mW to 41.44 mW (``signoff run signoff/cwa_bank.toml --only power``
on this layout).

Enables and slew
----------------

``checks/sram_gate_timing.tcl`` reads the setup slack at every SRAM gate's
enable and, on the routed layout with its SPEF, the slew at every SRAM clock
pin, in the flow's own timing (scan_en free, as in the flow's constraints).

.. list-table:: Worst setup slack at an SRAM gate's enable, SS
   :header-rows: 1

   * - Level
     - Placement, ideal clock
     - After the tree, estimated wires
     - Routed, extracted
   * - ``cwa_bank``
     - 453.5 ps
     - 105.7 ps
     - 123.0 ps
   * - ``cwa_bank``, final
     - 160.3 ps
     - 58.0 ps
     - 78.0 ps
   * - ``cwa_top``
     - 587.3 ps
     - 352.3 ps
     - 411.4 ps
   * - ``cwa_top``, final
     - 598.8 ps
     - 436.3 ps
     - 480.0 ps

Every worst bank path ends at a read gate. The estimate of over 400 ps held
at placement in the base revision only. The final bank's read enable adds
the forwarding read, a compare of the write row with the forwarding row
behind the read slot's registers, and in both revisions the gate's clock
comes from the trunk at the clock port's level, about 110 ps ahead of the
registers that launch the enable, so the slack after the tree is lower than
at placement.

.. list-table:: Worst slew at an SRAM clock pin, routed
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``cwa_bank``
     - 40.0 ps
     - 25.6 ps
     - 18.1 ps
   * - ``cwa_bank``, final
     - 39.9 ps
     - 25.4 ps
     - 18.0 ps
   * - ``cwa_top``
     - 41.4 ps
     - 26.7 ps
     - 19.2 ps
   * - ``cwa_top``, final
     - 39.6 ps
     - 25.1 ps
     - 17.6 ps

The clock slew limit is 60 ps at TT, and the macro's characterised range
ends at 227 ps.

Not done: the hold buffers were not taken back below release 1.0.1's
count. A feed later than the clock port's net would need a gate and driver
faster than the two cells that the trunk arrangement puts after the feed.
