Runs r25 to r27: release 1.2, engineering change 1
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

r26, ``make signoff SIGNOFF_RUN_ARGS=--release`` in a fresh clone of a32b6ca: SIGNOFF PASS for ``cns_part`` and ``cns_top`` with the release bars, and all 16 own checks on release 1.1 passed. The whole run of ``cns_top_eco1`` failed at once, because ``make signoff`` had built the change's layout but not its patched sources (``there is no file build/eco1/design.json``), and the seven own checks that read its run failed with it. The eco1 target now builds them (commit 4cc9777). r27 is the release run of that commit.

The saturation tests failed on release 1.1's RTL with the patched bench, as they must: the backpressure run (``frame 4: status drop count 22, expected 63 to 63``), the downlink run (``frame 41: status shows 15 downlink errors, expected 63 to 63 (held at 63)``) and the writes run (``frame 61: status shows 12 dropped memory writes, expected 63``). No counter can gain two or more in one cycle from the ports, so a carry past 63 by more than one is left to the equivalence check.

Electromigration
----------------

The top's worst ratio of 0.763 in release 1.1 sat on short Metal1 VSS pieces where the current file does not balance. The solver joins every box of a cell's supply pin to one node through 1 mOhm links that the current file leaves out, so each cell with a pin of several boxes shorts the rail across its width, and part of the grid's sideways current runs through the short rail pieces left between such cells. The decap cells, each with four or six VSS boxes, raised the shorted share of the top's rows from 45% to 78%, which is why the ratio rose in release 1.1. The check also judged current along a rail on the 0.26 um pin finger that it crossed, and now reads the joined 0.44 um rail. On r24's files the worst ratios move from 0.513 to 0.413 (partition) and from 0.763 to 0.764 (top, another piece of the same kind). A solve with one box a supply pin, in a scratch folder, gave 0.436 at the top.

Unchecked
---------

Every touched net was routed whole, since the router takes no partial route. The layout stage's gates were derived by hand from the patch, and the equivalence check proves them against the patched RTL.
