First synthesis and the lane count
==================================

Each level was synthesized at the slow corner (SS, 0.63 V, 100 C) with kept
registers, inferred clock gates and scan-replaceable flops, from the RTL of
commits 66203f6 (bank), b98fe42 (codec) and 9ddee1f (top). The flat top was
synthesized once more from commit 745e81f to count the whole design.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Planned cells
   * - ``cwa_bank`` (each of four)
     - 13,284
     - 4,251
     - 4,101.6 with the nine register files
     - 19,000
   * - ``cwa_codec``, 16 lanes
     - 45,794
     - 14,085
     - 7,053.7
     - 20,000
   * - ``cwa_top`` own logic
     - 35,842
     - 10,857
     - 6,336.9 with the two metadata SRAMs
     - 14,000
   * - flat ``cwa_top``
     - 109,926
     - 41,944
     - 28,668.0
     - 110,000

The flat count meets the specification's 110,000 cells, but the split between the
levels does not. The levels add up to 134,772 cells against the flat
109,926, with the same 41,944 flops: each level synthesized alone keeps
buffers on its ports, a tie cell on each tied-low output and logic on both
sides of each boundary that flat synthesis shares or removes. Placement
counts the levels apart, so the 134,772 is the figure that layout sees. The banks come out 30% under their estimate, and the codec
and the top's own logic more than twice over it. The codec holds four block
buffers and a packer copy of the block (see run 002), and the top holds the
8-beat W buffer, the 16-entry update queue and the skid, steer and stream
registers of 512-bit lines, none of which the estimate counted.

``CODEC_LANES`` stays at 16. At 8 lanes the codec's own trial synthesis gave
30,540 cells against 29,207 at 16 with two buffers, because at 16 lanes the
encoder checks the line in the input register while at 8 it needs a slicer
that reads the buffer. Setting 8 would therefore not bring the design nearer
the planned size, and it would halve the 2:1 block rate. The size check of
sign-off allows 1.5 times the limits' cell counts (38,000 bank, 40,000 codec,
28,000 top), which every level meets.
