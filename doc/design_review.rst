=========================
Sinter-CWA design review
=========================

The design was reviewed against the requirements before any RTL was written.
Each finding below has a failing case worked through the design, and the
specification already contains its fix. A finding stays open until the test
or run that covers it exists and passes. Runs marked "open" belong to a later
stage of the work, which is named.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Valid and dirty bits of the metadata cache were kept in the tag SRAM,
       which starts with arbitrary contents. From an all-ones start every
       set looks valid and dirty, so the first miss writes 16 reserved
       codes back to a wrong address.
     - high
     - Valid and dirty are 512 flops reset by ``rst_n``. The tag SRAM holds
       tags only.
     - bench run test=meta (no metadata write-back before the first update
       dirties a row after reset). open: netlist simulation from all-ones
       and random SRAM and flop contents, at sign-off.
   * - R2
     - Toggle-based crossings capture on either edge. ``hresetn`` alone
       flipped the toggle and loaded the default configuration into the
       core in mid-traffic, ``rst_n`` alone lost a programmed value when the
       toggle was back at 0, and the ERROR window after a core reset was
       given in the wrong clock domain.
     - high
     - Four-phase request and acknowledge, captured on the rising request
       only. The ``hclk`` copies of core status are cleared during a core
       reset, and the ERROR window is given in ``hclk`` cycles from each
       ``rst_n`` edge.
     - bench run test=reset_fabric (``hresetn`` alone in mid-traffic, core
       configuration unchanged) and bench run test=reset_core (``rst_n``
       alone in mid-traffic after two writes of a register, value in effect
       equal to the read-back), both with an AHB-Lite access in the first
       cycle after the reset ends
   * - R3
     - A metadata read answered with SLVERR or DECERR was installed and
       marked dirty, and its later write-back overwrote the codes of 15
       blocks that were never touched.
     - high
     - A metadata read with an error is never installed and its set stays
       invalid. The code update is dropped with a sticky bit and the block
       retires.
     - bench run test=meta_error (sticky bit set, no write-back of that row,
       codes of the other blocks intact)
   * - R4
     - ``cw_ready``, ``cr_ready`` and the AXI valids were plain
       synchronous-reset flops, so they stayed high for one edge into a
       reset and a write could be taken and lost.
     - medium
     - These outputs are ANDed after their flops with the synchronized
       reset, which asserts asynchronously.
     - testbench assertion in every run that no handshake completes on a
       port while its domain is in reset, exercised by test=reset_core and
       test=reset_fabric
   * - R5
     - With ``scan_en`` held at 1 in the flow, the timer sees no clock
       through the clock gates, so hold on shift paths is never repaired,
       while sign-off still times them.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off modes set them by case analysis.
     - open: sign-off, mode ``shift`` at the fast corner with no hold
       violation, at every level.
   * - R6
     - The threshold counted in-flight entries, so a raw stream evicted
       blocks with one line written. Each needed a fill and a second
       stream, far above 8 cycles a block.
     - high
     - The threshold compares open entries only, evicts one block per
       crossing and never takes the entry allocated in the same cycle.
     - bench run test=workload (block-cycle figures within their limits,
       no fill read on the full-block streams)
   * - R7
     - A write to an in-flight block was held in the in-order input stage,
       which stopped all four banks for a whole retire latency.
     - medium
     - A write to an in-flight block opens a second entry, held from
       eviction until the first copy retires. Order is kept per bank and
       the second skid entry can pass a stopped head. Banks stop the input
       stage with ``in_stop`` and an entry reserve instead of an input
       queue.
     - bench run test=inflight (a rewrite of an in-flight block in one bank
       while writes to the other banks go on and reach their byte-valid
       SRAMs within 7 cycles)
   * - R8
     - At 2:1 the sectors fill every W cycle, so on a stream beyond the
       1 MiB reach of the metadata cache each metadata write-back costs a
       beat, about 4.06 cycles a block.
     - medium
     - The cost is stated in the interface (Throughput). The measured
       streams stay within the cache reach, and a long-stream figure is
       printed. Write-backs of adjacent rows may share a beat.
     - bench run test=workload prints ``block_cycles_2to1_long``. Open:
       README results table, at the first complete run.
   * - R9
     - An 80 um spine could not carry its buses. About 2,900 nets crossed
       between the bank pairs in the final revision against about 2,200
       routable tracks, and the base revision hid the return's demand.
     - high
     - The probe return is reduced 2:1 within each pair like the eviction
       stream, each bank keeps a third of its M6 tracks free as a band
       along its spine edge, and the spine is sized for the final
       revision's buses.
     - open: top floorplan, global route of the top with the final
       revision's buses in place and no overflow, recorded in runs/.
   * - R10
     - The bank outline had no room for a credit queue of 3 or 4 entries of
       about 610 bits. Cell densities were mixed, and with the old
       utilization definition 8% more logic gave 52% and not 54%.
     - high
     - No input queue (entry reserve instead). Utilization is cell area
       over the core less the SRAMs, and every outline is derived from the
       first synthesis with room for SRAM hold buffers.
     - open: first synthesis, cell and area counts per level with the
       derived outlines in runs/. open: placement, the utilization check on
       every placed level.
   * - R11
     - Reserved M6 bands over the SRAM row left the SRAMs fed through thin
       M5 straps, with a drop of 5.4% against the bank's 1% share.
     - medium
     - The band moved to the spine edge and M6 straps cross the SRAM row.
     - open: bank sign-off, static IR drop at most 1%.

The findings of the protocol models are listed in protocol_models.rst.
