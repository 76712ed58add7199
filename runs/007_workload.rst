Workload throughput
===================

The workload run of the top-level testbench (``+test=workload``) prints the
block-cycle figures. Its first version measured 6.42 cycles a block at 2:1.
A count of stall cycles at every interface showed that the W channel already
carried a beat in every cycle of the window, with 95 five-beat and 93
eight-beat bursts: the stream was not 2:1. The testbench added a random delta
to word 0 as well as to the other words, so its "8-bit" blocks needed 16-bit
deltas and its "16-bit" blocks went raw. The codec chose correctly. Word 0 is
now the base (commit 79321a7), the raw stream uses metadata sets that the 2:1
stream leaves clean, and the window holds 192 blocks so that the alternating
3- and 5-sector stream averages exactly 4 sectors (commit fed3f48).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (sign-off bench check, commit fed3f48)
     - Goal
   * - ``block_cycles_2to1``
     - 6.419
     - 4.000
     - 4.0 at 16 lanes
   * - ``block_cycles_raw``
     - 8.063
     - 8.000
     - 8.0
   * - ``block_cycles_2to1_long``
     - 6.483
     - 4.062
     - stated, about 4.06
   * - ``codec_lanes``
     - 16
     - 16
     -

At 2:1 the input (one write a cycle), the arbiter (one grant every four
cycles) and the W channel (one beat a cycle) are all fully used at once, so
the design has no margin on this figure. Each metadata write-back beyond the
1 MB that the cache covers costs one W beat, which gives the long stream's
4.062 (design-review finding R8). The workload does not yet check that the
measured bursts are 3 and 5 beats long, which would have caught the
testbench error directly.
