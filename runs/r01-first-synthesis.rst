r01: first synthesis and placement
==================================

The first synthesis of each level set the FIR tap count and the outlines. Both levels were synthesized at 7.518 ns at the slow corner with registers kept by name, and placed on the planned floorplan with scan flops and clock gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Planned cells
     - Limit
   * - Partition, 16 taps
     - 14,082
     - 2,341
     - 232,303
     - 18,000
     - 36,000
   * - Top, own logic
     - 20,385
     - 6,526
     - 460,087
     - 16,000
     - 32,000

The accepted range of taps is 12 to 16. With 16, the partition has 14,082 cells, 22% under the planned 18,000, and fewer taps would move it further away. The tap count stays at 16, which is the count nearest the plan. The partition's FIR and LMS datapath takes 8,090 cells and the notch datapath 3,530. The top is 27% over its plan, because the specification's storage is registers: 1,664 FIFO bits, 1,664 frame register bits and 768 pedestal bits give 4,993 flip-flops in the frame path alone. No function was added or cut for size.

The outlines were derived from these areas. The partition's 266,348 um2 of cells after the scan swap and 385,067 um2 of macros, over 53% of a 750.72 um core width, need 1,637 um of core height (434 rows). The top's strip holds 554,932 um2 of cells and 98,977 um2 of buffer macros at 54% over its 2,597 um width, which needs 124 rows (468.72 um). The top die came to 3,278.40 x 2,253.66 um with the notch 600 x 517.86 um.

Placed timing at the slow corner, with scan flops, 5% OCV and 0.225 ns uncertainty, was +0.835 ns in the partition and +1.208 ns in the top, both with ideal clocks.

The median loop (R8) was timed in the placed top of r04 (commit 9988d37) with estimated parasitics. The worst path into the median unit's running register starts at the unprotected flags and arrives at 5.90 ns, against 6.91 ns required after the uncertainty and the flop's 0.38 ns setup, a slack of +1.02 ns. The carry-save tree therefore closes the loop with about 1 ns to spare, where the plan's estimate was 6.2 ns in all.
