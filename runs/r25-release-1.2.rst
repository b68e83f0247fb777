Runs r25 to r28: release 1.2, engineering change 1
==================================================

Release 1.2 is release 1.1 with the status counters saturating at 63, made in metal only on the top. The RTL change is ``eco/eco1/rtl.patch``, and the model and testbench changes are ``eco/eco1/model.patch`` and ``eco/eco1/tb.patch``. ``make eco1`` applies them to a copy under ``build/eco1``, synthesizes the patched RTL with the unchanged script as the reference, and runs the layout stage ``eco/eco1/route.tcl`` on release 1.1's final top DEF.

Gate-level change
-----------------

Frames dropped gains at most one a cycle, so its increment is gated with "not all ones" (three NAND2, a NOR2, two inverters and an AOI21, the NAND of bits 4 and 5 made from an OAI21 with one input tied low). The two adder inputs on the drop pulse are found as the pulse's loads whose fan-out reaches the counter alone, and move to the gated increment. Writes dropped and downlink errors gain at most 4 and 2, so a count passes 63 exactly when the old bit 5 is set and the sum's bit 5 is clear. That overflow is ORed into the sum's bits 0 to 4, and bit 5 becomes the sum's bit 5 OR the old bit 5, the same function. An OR is a NOR and an inverter, or a MUX2 with its 1 input on the cluster's tie-high cell. 32 gates in all, in clusters c13, c14, c15, c28 and c30 (the integration notes, section Metal-only changes, list them).

Layout
------

The router moves untouched nets, so the stage works on a scratch copy of the DEF in which every other net's wiring is held as special wiring, routes the 71 touched nets on Metal2 to Metal4, and splices their DEF entries into release 1.1's DEF. The splice checks that the scratch copy's components, vias and supply wiring equal the start's and that the other 26,453 net entries are unchanged byte for byte.

.. code-block:: text

   eco: 71 nets touched
   eco: 26437 nets held as special wiring
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   splice: 39 nets rerouted, 32 new, 26453 untouched nets identical
   splice: wire length added 5175.3 um, layers Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   mask diff: 7 of 38 layers changed: Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0
   mask diff: PASS, no change on Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

The first cluster choice put the downlink error counter's gates in c13, 130 um from its flip-flops. Its sum bit 5, driven by a ``sg13g2_xnor2_1``, then ran 316 um, and the counter's worst setup slack fell from 1.905 to 0.474 ns. The next run put that counter's overflow and bits 2 to 5 in c14 among its flip-flops, with a buffer of the cluster driving the overflow to bits 0 and 1, and moved the frames counter, with over 5 ns of slack, to c13.

.. list-table:: Counters' D paths and the top, flow extraction (sign-off's top figures in the last rows)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Frames dropped, worst setup, slow (ns)
     - +5.089
     - +4.144
   * - Writes dropped, worst setup, slow (ns)
     - +2.940
     - +1.633
   * - Downlink errors, worst setup, slow (ns)
     - +1.905
     - +0.882
   * - Counters' worst hold, fast (ns)
     - +0.242
     - +0.279
   * - Top setup, func and bist, slow, sign-off (ns)
     - +1.016 (r24)
     - +0.883 (r25)
   * - Top hold, fast, every mode, sign-off (ns)
     - +0.069 (r24)
     - +0.069 (r25)
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted, goal at most 71
     -
     - 71

Runs
----

r25, in the working checkout at commit a32b6ca: the partition's whole run gave SIGNOFF PASS (30 checks), and ``signoff run signoff/cns_top_eco1.toml --record`` gave SIGNOFF PASS (31 checks, frozen 12 of 12, goals, lock, drc and lvs with the extra rules, bench with the saturation tests, gatesim on the changed netlist, mutants 28 of 30 and 19 of 20) in 25 minutes, and wrote its figures to ``runs/signoff.csv``. Release 1.1's top had its whole runs in r23 and r24 on the same layout.

r26, ``make signoff SIGNOFF_RUN_ARGS=--release`` in a fresh clone of a32b6ca: SIGNOFF PASS for ``cns_part`` and ``cns_top`` with the release bars, and all 16 own checks on release 1.1 passed. The whole run of ``cns_top_eco1`` failed at once, because ``make signoff`` had built the change's layout but not its patched sources (``there is no file build/eco1/design.json``), and the seven own checks that read its run failed with it. The eco1 target now builds them (commit 4cc9777). The release run of 4cc9777, started in a fresh clone under the name r27, gave SIGNOFF PASS for ``cns_part`` and was cut off by the end of the working session during the top's run, so it decided nothing, and the name r27 went to the next run.

r27, ``make signoff SIGNOFF_RUN_ARGS=--record RUN_NAME=r27`` in the working checkout at commit 81aa908, with the layouts of r25 and r26: SIGNOFF PASS for ``cns_part`` (29 checks, 11 minutes), ``cns_top`` (30 checks, 29 minutes) and ``cns_top_eco1`` (31 checks, 28 minutes, of which drc with the kit's extra rules 1,701 s). Each whole run wrote its figures to ``runs/signoff.csv``, and none changed. 37 of the 39 own checks passed. ``flat-timing-eco1`` (0 of 6 sessions) and ``clock-insertion-eco1`` (both corners) failed on the same two nets, which the SPEF does not annotate:

.. code-block:: text

   flat: unannotated spare_c14_tie_2/L_LO
   flat: unannotated spare_c15_tie_2/L_LO
   clock insertion: slow done in 4 s: FAIL, 2 unannotated and 0 partially annotated nets, such as spare_c14_tie_2/L_LO

The change took every input that these two spare tie cells held low, so their output nets reach no other pin, have no wire, and are left out of the extraction; no path starts on them. Both checks counted only a driver without any net as having nothing to annotate, a case that release 1.1, with every tie net still loaded, never met. Commit f9ea670 counts and names a driver whose net reaches no other pin and no port, and a net with a load that the SPEF lacks still fails: the new damage ``tests/faults/flat/top_spef_without_a_net.json``, which drops the first cell-driven net of the top's SPEF, is caught with ``1 unannotated and 0 partially annotated nets``, and the clock insertion check failed on the same damage by hand. On r27's files, ``flat-timing-eco1`` then passed 6 of 6 sessions (func and bist setup +0.308 ns and shift +2.458 ns at the slow corner, hold +0.069 ns at the fast corner in every mode, two drivers without a load), and ``clock-insertion-eco1``, ``clock-insertion`` and ``flat-timing`` passed again with the changed scripts. ``make own-checks`` in the working checkout at commit fb07231 then passed all 29 own checks on r27's files.

By hand on the hand-off GDS of both tops, with the partitions and macros merged in, the kit's antenna deck in the stricter copy that gives no credit for a driver joined only on a higher metal found no violation on either, in 19 minutes each at two threads. That copy is not part of the project.

r28, ``make signoff SIGNOFF_RUN_ARGS=--release RUN_NAME=r28`` in a fresh clone of commit fb07231 beside the working checkout, with an empty ``build/``: the flow rebuilt release 1.1 at both levels and the change in 8 minutes, with ``final.def`` of the partition, of release 1.1's top and of the changed top byte for byte equal to r27's. The three whole runs gave SIGNOFF PASS with the release bars, the lock and the record compared, in 31 minutes, and all 29 own checks passed in 35 minutes; 75 minutes in all. ``signoff/pending`` does not exist, and the clone's checkout was unchanged after the run.

.. code-block:: text

   SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS cns_top_eco1: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       12 of 12 items passed, 137 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS flat-timing-eco1 (236 s)
   PASS clock-insertion-eco1 (39 s)
   PASS eco1-masks (180 s)

A release run leaves out the kit's extra DRC rules (``the kit's extra rules were not run: this is a release of over 10,000 cells``); r27 ran them on the same layouts.

The saturation tests failed on release 1.1's RTL with the patched bench, as they must: the backpressure run (``frame 4: status drop count 22, expected 63 to 63``), the downlink run (``frame 41: status shows 15 downlink errors, expected 63 to 63 (held at 63)``) and the writes run (``frame 61: status shows 12 dropped memory writes, expected 63``). No counter can gain two or more in one cycle from the ports, so a carry past 63 by more than one is left to the equivalence check.

Electromigration
----------------

The top's worst ratio of 0.763 in release 1.1 sat on short Metal1 VSS pieces where the current file does not balance. The solver joins every box of a cell's supply pin to one node through 1 mOhm links that the current file leaves out, so each cell with a pin of several boxes shorts the rail across its width, and part of the grid's sideways current runs through the short rail pieces left between such cells. The decap cells, each with four or six VSS boxes, raised the shorted share of the top's rows from 45% to 78%, which is why the ratio rose in release 1.1. The check also judged current along a rail on the 0.26 um pin finger that it crossed, and now reads the joined 0.44 um rail. On r24's files the worst ratios move from 0.513 to 0.413 (partition) and from 0.763 to 0.764 (top, another piece of the same kind). A solve with one box a supply pin, in a scratch folder, gave 0.436 at the top. r27 gave 0.413 for the partition and 0.764 for both tops, on a 0.16 um Metal1 finger of a cell's VSS pin near (1887.5, 396.5) um; below it no wire of either top exceeds 0.467, and the changed top's ten worst vias are release 1.1's.

Unchecked
---------

Every touched net was routed whole, since the router takes no partial route. The layout stage's gates were derived by hand from the patch, and the equivalence check proves them against the patched RTL.

The whole runs with the kit's extra DRC rules (r27) and the own checks with the fixed scripts (after r27, and in r28) ran at different commits; the fix changed only the two check scripts, and r28 ran every check at one commit.
