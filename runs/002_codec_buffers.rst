Codec block buffers and arbiter credits
=======================================

The eviction arbiter grants a bank only against a free codec block buffer.
The credit loop runs from a buffer's release (``ln_free``) through the
arbiter's grant register, the bank's grant register, SRAM read and ``ev_``
flops and the two stream registers to the codec's input register: six cycles
before the next block's first line arrives, and nine until its last. With two
buffers at least three blocks are always in the loop or in the codec, so one
block every four cycles at 2:1 cannot be reached.

The codec's own testbench (not part of the repository) modelled the loop and
measured these block cycles at 16 lanes:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Loop (cycles)
     - 2:1
     - Raw
     - Codec cells
   * - 2
     - 6
     - 6.00
     - 8.00
     - 29,207
   * - 3
     - 6
     - 4.26
     - 8.00
     - 32,016
   * - 4
     - 6
     - 4.00
     - 8.00
     - 39,467

Four buffers and four arbiter credits were taken (commit b98fe42). The
top-level workload then measured 6.42 cycles a block at 2:1, which came from
an error of the testbench's 2:1 stream, not from the design (run 007). With
that corrected the workload measures 4.000.
