Run r44: the top's strip utilization after the frame mends
==========================================================

Runs r41 and r43 placed the top's strip at 62.37%, against the 51 to 57% that the floorplan check accepts around the planned 54%. Release 2.0 placed it at 56.6%. The outline cannot grow, because its bounding box is 7,747,487 um2 against the locked die area of 7,748,000 um2. This run finds where the new area goes and tries three ways to take it out. The forms were synthesized with the project's synthesis script in a scratch clone of commit 93516ca, and those of the second table were placed with ``make place-top check-floorplan-top THREADS=4`` on run r43's partition views. None of them meets the target, and no form of the mended function can, as the last form shows.

Where the area goes
-------------------

The frame assembler's mends cost 63,775 um2 of the top's own logic in synthesis, from 581,760 to 645,535 um2 (21,261 to 26,302 cells, 6,940 to 7,268 registers). The table takes the rules out one at a time from the main branch's frame assembler, with the records left to synthesis, which removes them when nothing reads them.

.. list-table::
   :header-rows: 1

   * - Frame assembler
     - Synthesized (um2)
     - Cells
     - Registers
   * - Main branch
     - 645,535
     - 26,302
     - 7,268
   * - Without the fast port's surplus drop
     - 631,255
     - 25,172
     - 7,236
   * - Also without the held sync word's judgement
     - 618,317
     - 24,108
     - 7,212
   * - Also without the window judgement of a waiting sync word
     - 584,533
     - 21,436
     - 6,964
   * - Release 2.0's (commit 5b9caa9), with an unused input for the FIFO's new output
     - 581,760
     - 21,261
     - 6,940

Each form was made by setting one expression to a constant: ``surplus_open`` and ``surplus_wait`` to 0, ``held_fits`` to 1, and ``far`` to 0. The last form keeps the drop of one frame a wait and the TAP mend.

Placement then adds about 53,000 um2 to both, mostly buffers (5,400 on release 2.0 and 5,900 on the main branch, 1,285 of them on ``scan_en`` alone). They are there for the Liberty's default fanout limit of 8 and its slew and load limits, which the sign-off command also checks.

Attempts
--------

1. Less repair area per unit of slack. The placer's price of repair area against slack, lowered to 0.3 and 0 before global placement, gave 62.3% and 62.2% (run r41), since the repair is for the limits above and not for timing.

2. Synthesis for area, in scratch copies of the synthesis script. Synthesis aimed at area rather than at a balance of area and delay gave 645,455 um2, 0.01% less. Without the kept registers it gave 642,236 um2, 0.5% less, and the sign-off command's rtl check needs them kept. The two higher efforts kept the result of the script's own effort. Neither was placed, since the netlist barely changes.

3. Arrival bits in place of the records (``runs/r44-arrival-bits.patch``). Each port keeps its two oldest unread sync words, each with a word count that stops at 15. For each ordered pair of ports, one bit for each pair of those sync words says whether one came after the other's fifteenth word. The bits of a sync word that is taken are kept for the held sync word's judgement, and the FIFO shows the low bit of its write count, so the assembler sees each new word. This drops the six-bit counts, the subtractions and the comparisons at the frame start. It gave 605,553 um2 and 58.85%, with +0.615 ns of setup slack at placement against +0.157 ns on the main branch. Without the fast port's surplus drop it gave 58.21%. The form was written for its area only and is not correct yet. It fails 68 of the frame assembler bench's 110 checks, 45 of the frame window bench's 488 cases and 40 of the fast port bench's 46. A correct form keeps at least this state, so its area is a lower estimate.

.. list-table:: Placed strip utilization, cells by their centre in the strip
   :header-rows: 1

   * - Top
     - Cells (um2)
     - Strip
     - Setup at placement (ns)
   * - Release 2.0 (commit 5b9caa9, placed again)
     - 633,968
     - 56.63%
     - +0.584
   * - Main branch (runs r41 and r43)
     - 708,280
     - 62.37%
     - +0.157
   * - Arrival bits (attempt 3)
     - 662,804
     - 58.85%
     - +0.615
   * - Arrival bits without the surplus drop
     - 654,460
     - 58.21%
     - +0.571
   * - Without the window, held word and surplus rules
     - 636,987
     - 56.86%
     - not read

What the target leaves
----------------------

The last row is the mended top without the three rules that need the arrival order of the ports' sync words. It leaves 1,769 um2 of placed cells under 57%, which is 28 scan flip-flops with no logic and no buffers. The window judgement alone needs at least one bit for each of the 12 ordered pairs of ports and a word count to fifteen for each port, which is 28 flip-flops before any logic, and the held word and surplus rules need more. No form of the mended function fits the strip at this outline.

At the main branch's cell area the strip needs 12 more rows (45.36 um) for 57%, which makes the die 7,903,479 um2. With the arrival bits it needs 5 more rows, for 7,812,516 um2. Both exceed the locked die area, so the outline and the utilization target need a decision by the owner of the locked limits. Until then the miss stays in ``signoff/pending`` with the main branch's figure of 62.37%, and hand-off goes on from run r43's routed layouts.

Not checked
-----------

Attempt 3 ran only the four frame benches named above, in 22 s, and no layout stage after placement. The forms without rules were placed only, to measure their area.
