Runs r50 to r52: TopMetal2 spacing of the top's grid
====================================================

The kit's rule TM2.bR asks 5 um of space beside a TopMetal2 line wider than 5 um where the two run side by side for more than 50 um. A run of the kit's deck on the top of commit 506130c found four such places in the top's grid, and the sign-off command's DRC had passed that layout:

.. code-block:: text

   cns_top:drc:rule/TM2.bR: 4 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um'
     at (1421.04, 23.14), (1421.04, 47.27), (3119.72, 597.62) and 1 more

Each run below is ``make signoff THREADS=8`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Options
     - Wall time
     - Result
   * - r50
     - 25b9ef2
     - ``--record``
     - stopped in the own checks, after both whole runs
     - partition SIGNOFF PASS; top failed ``drc`` on Slt.c.TM2 at (1421.04, 47.27)
   * - r51
     - dbe1a82
     - ``--record``, the partition's layouts of run r50 kept
     - 115 minutes, beside a CI run and run r52
     - SIGNOFF PASS at both levels; 17 of 18 own checks passed, ``boundary-budget`` failed; the top's row of ``runs/signoff.csv`` renewed
   * - r52
     - 16521b4
     - ``--release``, empty ``build/``
     - 82 minutes, beside a CI run
     - SIGNOFF PASS with the release bars at both levels; the same 17 of 18 own checks; final DEF and netlists of both levels equal run r51's

Cause
-----

The four places are gaps in the top's grid, read from the power grid stage's DEF:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Shapes
     - Gap
     - Common run
   * - (1421.04, 23.14)
     - south ring, VDD (outer) and VSS (inner), 20 um each
     - 4.00 um, the ring spacing
     - 2,757 um
   * - (1421.04, 47.27)
     - south ring VSS and the strip's first VSS strap, 20 um each
     - 4.26 um
     - 2,757 um
   * - (3119.72, 597.62)
     - the notch's north inner side, VDD and VSS, 12 um each
     - 3.00 um
     - 632 um
   * - (1722.00, 2294.00)
     - north ring, VSS (inner) and VDD (outer), 20 um each
     - 4.00 um
     - 3,359 um

The ring used one spacing of 4 um for both of its layers, and the notch's sides were drawn 3 um apart. The straps keep their phase to the partition row, 17.28 um above its south edge modulo the 64 um pitch, so that the partition's feed points do not move, and in this outline the strip's first strap lands 0.26 um above the core's edge, 4.26 um above the ring.

Fix
---

The ring's TopMetal2 sides and the notch's two sides are now 5 um apart. The outer ring moves 1 um outward, to 0.14 um from the south edge and 0.92 um from the north edge, and the south VDD taps' centres move to y = 10.14 um, in the sign-off configuration's sources too. The TopMetal1 sides keep 4 um, since TopMetal1 has no such rule.

The first fix filled the 4.26 um gap between the first strap and the ring, which are both VSS. Run r50 showed that this was wrong: the joined line was 44.26 um wide, where TopMetal2 may reach 30 um without slits.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2900 s
           fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1421.04, 47.27) in cns_top

The power grid script now removes a strap that lies closer than 5 um to a ring side over more than 50 um, with the TopVia2 arrays that land on it (37 here). Both rails stay connected, and the ring side beside it carries its current.

The sign-off command's DRC does not report TM2.bR on these layouts, and the kit's deck, run alone on its TopMetal2 table (``run_drc.py --table=topmetal2 --run_mode=flat``), also passes a copy of run r50's TopMetal2 with a 20 um line added 4.00 um from the south ring. So the own check ``make tm2-spacing`` stands in. It measures the rule on the final GDS, with KLayout's space check in projection metrics, and keeps the pairs that have one side on a part wider than 5 um. It first checks itself on two planted pairs of lines, 4.99 um and 5.00 um apart, and fails unless it finds the first pair alone. It found the four places above on the grid of 506130c, merged to a GDS from the power grid stage, and none on run r51's final GDS. It also found three places, the ring and notch gaps but not the strap, on the power grid stage of releases 1.0, 1.1 and 2.0, each rebuilt from its commit (d1ab6fa, 49e4e4e, 1c8e5a9). Release 1.2 keeps release 1.1's TopMetal2. The releases were left as they are, and the README lists them among the known weaknesses.

Figures
-------

The partition did not change. Run r51 against run r48, the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r48
     - Run r51
   * - Setup, slow corner, func and bist / shift
     - +0.219 / +0.807 ns
     - +0.278 / +0.926 ns
   * - Hold, fast corner
     - +0.073 ns
     - +0.083 ns
   * - Wire length
     - 2.407 million um
     - 2.408 million um
   * - Power at the peak workload
     - 226.65 mW
     - 226.70 mW
   * - Top IR drop, VDD / VSS
     - 0.819% / 0.744%
     - 0.824% / 0.753%
   * - Both levels at 1.25 times the power, VDD / VSS
     - 1.083% / 0.977%
     - 1.089% / 0.988%
   * - Electromigration, worst ratio at the top
     - 0.507
     - 0.513
   * - ``out_*`` margin, top's side (``u_part0/out_valid``)
     - +0.071 ns
     - -0.052 ns
   * - TM2.bR places (``make tm2-spacing``)
     - 4
     - 0

The top's worst drop and worst vias stay at the lone clock buffer ``clkbuf_2_0_0_clk`` in the channel between ``u_part0`` and ``u_part1``.

What failed
-----------

``make boundary-budget`` fails on run r51's layouts:

.. code-block:: text

   budget-margin: func out_*          69 pins, budget 3.000 ns, top share 3.052 (u_part0/out_valid), margin -0.052, partition room 4.868 (u_part2/out_data[6]), margin +1.868, MISS
   budget-margin: FAIL, 2 budgets without margin on one side

The two misses are the same pin in ``func`` and ``bist``. The grid change moved the placement, and the boundary register ``slot_valid`` now sits at (2092.3, 525.4) um, near its loads by the output buffer, 1.9 mm east of the pin at (202.6, 618.2) um, behind three ``sg13g2_buf_1`` repeaters. Flat timing of the path keeps 2.49 ns, and the next ``out_*`` pin takes 2.137 ns. The item stands in ``signoff/pending``. No fix was run: placing the boundary registers of each partition's outputs beside its pins, or sizing up the repeaters on such a wire in the ECO stage, both need a new whole run.

Not run
-------

``make bench-133``, ``make bench-delay`` and ``make bench-fails`` were not run outside CI, which ran ``make bench-133`` on commits dbe1a82 and 1b74854. The farthest port register column of the integration notes' clock arrival table, the flow's own slack readings on the scan input paths and the lead trim figures in the integration notes are run r48's and were not read again.
