r23 and r24: release 1.1
========================

Release 1.1 keeps the RTL, the testbench, the outline and every locked limit of release 1.0, and changes the layout of both levels: spare cells for metal-only changes, decoupling cells, an extraction in the flow that matches sign-off's, and a shorter clock insertion at the top. Run r23 is ``make signoff SIGNOFF_RUN_ARGS=--record`` in a fresh clone of commit ee6f7ec, placed beside the project so that the locked limits are compared. It renewed ``runs/signoff.csv`` and ran the kit's extra DRC rules at both levels. Run r24 is the release run, ``make signoff SIGNOFF_RUN_ARGS=--release RUN_NAME=r24`` in a fresh clone of commit 49e4e4e.

The slack gap of release 1.0
----------------------------

The partition signed off at +0.058 ns of setup slack at the slow corner while the flow's eco stage read +0.252 ns on the same layout. ``make slack-gap`` timed release 1.0's final layouts (rebuilt from commit 5bf952c, with sign-off's timing of them equal to r22's) with the flow's and sign-off's parasitics, under each sign-off mode and under the flow's merged constraints, on the worst 200 endpoints of each mode, and took the gap apart step by step:

.. list-table:: Gap on release 1.0's layouts, setup at the slow corner, func and bist (ns)
   :header-rows: 1

   * - Level
     - Flow
     - Timer
     - Merged mode
     - Capacitance scale
     - Cut resistance
     - Extractor
     - Sign-off
   * - ``cns_part``
     - +0.252
     - +0.000
     - +0.000
     - -0.236
     - -0.047
     - +0.088
     - +0.058
   * - ``cns_top``
     - +1.122
     - +0.000
     - +0.000
     - -0.117
     - -0.045
     - +0.076
     - +1.037

Sign-off extracts with OpenROAD's extractor and the kit's nominal rules, with the technology LEF's cut resistances, and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow used the place-and-route tool's own extraction, unscaled, with the platform RC script's cut resistances, a tenth of the LEF's. That extraction finds 4.1% more capacitance than OpenROAD's on the partition (2.5% on the top), so sign-off's slow corner is 7.4% above it, not 12%. The merged flow mode cost nothing on sign-off's endpoints, the two timers agreed within 1 ps on the same files, and no path on the worst endpoints had a stage at its slew or load limit. Hold at the fast corner differed by 19 ps on the partition and 5 ps on the top.

Both records were partly wrong. Run r21's record put the whole gap on the 12% capacitance, which is 0.236 ns of it, while the cut resistance and the extractor account for the rest. The integration notes said that the router's extraction reads about 50 ps more setup slack than sign-off in ``func``, where it read 194 ps more. The integration notes now give the figures above.

Extraction in the flow
----------------------

The route, eco, final and views stages now write their DEF, run OpenROAD's extractor on it with the kit's rules (``flow/lib/extract.tcl``), and read the result at each corner with sign-off's capacitance scale. No sign-off output is read. On release 1.0's layouts that extraction equals sign-off's nominal one on every net. The eco stage's margin of 0.15 ns of setup is now a margin in sign-off's terms, and the stage also keeps the round with the fewest slew, load and fanout violations, since on the scaled extraction every round of the first try still had a few. On release 1.1's layouts (r23):

.. list-table:: The flow's final stage against sign-off, r23 (ns)
   :header-rows: 1

   * - Level
     - Corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - ``cns_part``
     - slow
     - +0.307
     - +0.308
     - +0.158
     - +0.160
   * - ``cns_part``
     - fast
     - +2.109
     - +2.146
     - +0.105
     - +0.105
   * - ``cns_top``
     - slow
     - +1.013
     - +1.016
     - +0.231
     - +0.236
   * - ``cns_top``
     - fast
     - +3.168
     - +3.161
     - +0.066
     - +0.069

The flow times one merged mode, which equals sign-off's ``func`` and ``bist`` at both levels. Every figure agrees within 7 ps but the partition's setup at the fast corner, 37 ps apart on input paths, whose port budgets count from the clock arrival that the flow's constraints resolved before the final extraction; sign-off resolves it after. ``make slack-gap`` on r23's layouts timed the flow's extraction under each sign-off mode, with the constraints read again after the parasitics. It agreed with sign-off within 3 ps in 11 of 12 cases. The twelfth is the partition's ``shift`` setup at the slow corner, 38.000 against 38.118 ns, 118 ps apart on the output port ``scan_out[1]``, where the place-and-route tool's timer reads an output budget 118 ps tighter than OpenROAD's on the same files.

Both levels reach the 0.15 ns that the eco stage intends in every mode at the slow corner: the partition +0.308 ns in ``func`` and ``bist`` and +38.118 in ``shift``, the top +1.016 and +2.458.

Spare cells
-----------

After the first global placement, ``flow/lib/spares.tcl`` puts clusters of spare cells on a grid over each level's rows: 28 clusters at a 190 um pitch in the partition and 32 at 170 um in the top's south strip, 364 and 416 spare cells, with 112 and 128 tie cells. Grid points over a macro are skipped. Each cluster's flip-flop is a scan flip-flop on the core clock with its scan enable on ``scan_en``, created before the chains are stitched, so it is in a chain, the tree clocks it, and the placed check, the floorplan check and sign-off's ``constrained`` check see an ordinary register. Its reset is tied high: on the first try it was on the reset net, and the far spares stretched the reset tree, whose input has less than half a period inside the partition, so that recovery at placement fell from +0.40 to -0.31 ns. The spares are fixed after legalization and kept from repair. ``make handoff`` writes each level's map to ``build/handoff/spares/``, and ``scripts/handoff/spare_map.py`` fails on a DEF without spares and on a cluster without its flip-flop (both tried).

With the spares in, r23 passed sign-off's ``structure``, ``equiv``, ``rtl``, ``constrained``, ``crossings`` and ``lvs`` at both levels, and ``scan-sim-part`` and ``scan-sim-top`` shifted through every chain, now 1,185 and 1,184 registers in a partition and 2,311 in each of the top's core-clock chains. The four-state reset check runs on the RTL and the synthesized netlists, which hold no spares, so it does not exercise them.

Decoupling cells
----------------

``flow/lib/decap.tcl`` fills the free sites with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` as the last step before detailed routing and fixes them. It keeps free every site within 10 um of a spare cell, within 10 um along the row and one row up and down of a cell on a path under 0.5 ns of setup slack, and four sites at the end of every gap. The eco stage's legalization warned about placed spacers (``Use remove_fillers before detailed placement``) on the first try, so the eco stage now lifts the decap out around legalization and puts each cell back where its sites are still free, before that round's routing.

::

    decap: 2196 sg13g2_decap_4, 32933 sg13g2_decap_8; 239315 of 289986 free sites filled, 50671 (17.5%) left free, 13729 of them near spares or 86 critical cells
    decap: 34090 sg13g2_decap_8, 2848 sg13g2_decap_4; 250022 of 310460 free sites filled, 60438 (19.5%) left free, 12779 of them near spares or 0 critical cells
    decap: 35129 cells put back after legalization, 0 left out where cells took their sites

The first two lines are the partition's and the top's route stage, the third the partition's eco rounds, each of which put all the decap back. No log of either level's flow holds a warning or an error of the legalizer. Sign-off's DRC, with rule M1.b, is clean at both levels. ``make decap-report`` gives 1,208 pF of decap in a partition and 1,260 pF in the top's own rows at the typical corner, 4.5 and 10.9 times the charge that the workload draws in one core cycle, for 27 and 28 uW of leakage. The power-integrity guide gives the method and the table. Static drop and electromigration were signed again with the decap in (below).

Clock insertion delay
---------------------

``make clock-insertion`` breaks the core clock's delay down at both levels. In release 1.0 the top's output buffer macros took their clock branch from the port's own net through a buffer placed at the macros 2.4 mm away, so that wire loaded the port, and the clock reached the tree's root 0.58 ns after the port. The branch now starts with a buffer at the port and is repeated every 700 um. The top's registers arrive at 2.950 ns at the slow corner against 3.474 ns before, and at 1.247 ns against 1.385 ns at the fast corner. The same change was tried in the partition. At its clock stage the registers came 0.26 ns sooner, with one delay cell at the register tree's root to keep the macros' lead, but its eco stage ended at +0.168 ns of setup with 525 router markers, and the top's registers came 0.19 ns later at the top's clock stage, so the partition keeps its branch. The integration notes give the table and what stands: the partitions' own register trees, and the H-tree's detours to the partition pins, which a trunk of their own might shorten by 0.1 to 0.2 ns.

The extra DRC rules
-------------------

A whole run without ``--release`` runs the kit's extra DRC rules in six decks, one core each, flat. Both levels passed with no marker:

.. list-table:: DRC deck times in r23 (s)
   :header-rows: 1

   * - Deck
     - Rules
     - ``cns_part``
     - ``cns_top``
   * - main, front end
     - the kit's tables for Activ to thick gate oxide
     - 133
     - 223
   * - main, back end
     - the kit's tables for metals and vias
     - 147
     - 225
   * - main, wells
     - NWell, nBuLay
     - 75
     - 116
   * - extra 0
     - wells, Activ, poly, implants, contacts, pads, seal, devices
     - 344
     - 1,284
   * - extra 1
     - LU.a
     - 120
     - 221
   * - extra 2
     - LU.d
     - 227
     - 491
   * - extra 3
     - LU.d1
     - 241
     - 504
   * - extra 4
     - LU.c, LU.c1
     - 167
     - 508
   * - extra 5
     - metal and via extra rules, fill, slots
     - 164
     - 250

The top's ``drc`` check took 1,523 s in all. The decks' time follows the devices in the checked layout. The top counts each partition as checked, since the partition's whole run covers the same GDS file, so the top's decks read its own rows with their 36,938 decap cells and not the partitions. In a trial on a scratch copy whose partition GDS had been written again after its run, the partitions were checked inside the top, and the largest deck had grown to 12 GB without ending after 22 minutes when it was stopped. The top's configuration keeps ``patience = 3``, since a deck had passed the three-hour time-out on release 1.0's route.

Run r23
-------

The run took 60 minutes: 5 for the flow and the layout views, 12 for the partition's whole run, 25 for the top's, and 17 for the own checks.

::

    SIGNOFF PASS cns_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cns_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS partition-feeds
    PASS prove-part
    PASS prove-top-mutants
    PASS check-floorplan-part
    PASS check-floorplan-top
    PASS scan-sim-part
    PASS scan-sim-top
    PASS bist-netlist
    PASS reset-check
    PASS flat-timing
    PASS em-check
    PASS handoff-timing
    PASS check-handoff-sdc
    PASS pi-reports
    PASS decap-report
    PASS clock-insertion

``prove-top-mutants`` now passes: the two copies in each miter share every register pair and compare its inputs, so only the cone that a mutant changes is left to the solver. Mutant 20 (``stat_ready`` without its reset) is proved in 3 s, where it had timed out at 900 s, and mutant 23 (``dispatch_busy`` left out of the idle term) in 1 s, with invariants of the unmutated design on the frame halves and partition 0's slot pipeline, proved in the same induction. Each damaged copy fails from reset within 40 steps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r22)
     - Release 1.1 (r23)
   * - Partition setup, slow, ``func`` and ``bist`` / ``shift`` (ns)
     - +0.058 / +38.196
     - +0.308 / +38.118
   * - Partition hold, fast, every mode (ns)
     - +0.096
     - +0.105
   * - Top setup, slow, ``func`` and ``bist`` / ``shift`` (ns)
     - +1.037 / +1.801
     - +1.016 / +2.458
   * - Top hold, fast, every mode (ns)
     - +0.071
     - +0.069
   * - Partition cells in the flow's count, of them spare and tie cells
     - 18,541
     - 18,859, of them 364 spare and 112 tie cells
   * - Top's own cells in the flow's count, of them spare and tie cells
     - 25,935
     - 26,182, of them 416 spare and 128 tie cells
   * - Decap cells, partition and top
     - none
     - 35,129 and 36,938
   * - Utilization, partition core and top strip (flow)
     - 53.3% and 55.6%
     - 53.9% and 55.7%
   * - Power at the workload, partition and whole engine (mW)
     - 50.95 and 225.6
     - 51.77 and 229.1
   * - Partition drop, VDD and VSS
     - 0.040% and 0.043%
     - 0.051% and 0.048%
   * - Top drop, VDD and VSS
     - 0.733% and 0.712%
     - 0.745% and 0.723%
   * - Both levels at 1.25 times the power, VDD and VSS
     - 0.97% and 0.94%
     - 0.995% and 0.963%
   * - Electromigration, worst ratio to the bound
     - 0.58
     - 0.763
   * - Core clock at the top's registers, slow and fast (ns)
     - 3.474 and 1.385
     - 2.950 and 1.247
   * - Kit's extra DRC rules on the released top
     - not run to the end
     - clean, 21 minutes for the longest deck

Run r24
-------

The release run started at 06:05 in a fresh clone of commit 49e4e4e, while CI ran on the same commit beside it, and took 43 minutes. The flow rebuilt DEF files identical to r23's at both levels. Both whole runs passed with the release bars, the lock and the record compared:

::

    PASS  drc          3 of 3 items passed, 400 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 468 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults

All 16 own checks passed, as in r23, with the same figures. The extra rules, which a release leaves out, are those that r23 ran on the same layouts. CI (``.ci/run`` with an empty ``HOME``) passed 13 of 13 steps in 17 minutes on commit 49e4e4e.

What was not checked
--------------------

The four-state reset check does not see the spare cells, as said above. The slack-gap script's agreement is on the worst 200 endpoints of each mode and at the slow and fast corners only. The spare cells' use in a metal-only change was not tried on the layout. DRC still does not check metal density, and the partitions and SRAMs are black boxes at the top, as in release 1.0.
