Run r33: partition routing congestion at 150 MHz
================================================

At 6.666 ns the partition's global route overflowed 1,128 tracks on 1,097 gcell edges (run r29), and the routed layout of run r32 was still clean. Run r33 rebuilt the partition from an empty ``build/`` with ``make grt-part THREADS=6`` at commit aa9e067 (before) and at commit 96cbeb7 (after), and routed the second in detail with ``make route-part THREADS=6 ROUTE_THREADS=6``.

Cause
-----

Of the 1,128 tracks, 979 were on Metal2 and Metal4 in the strips beside the macro stack and 42 on Metal3 and Metal5 in the ``u_coef2`` channel at x 590 to 685 um. Over the macros only TopMetal1 runs north to south, and it carried about 148 of the nets across ``u_notch`` and ``u_coef2``, so the strips had to take the rest. There were too many of them. ``make crossings-part THREADS=6`` counts 421 nets with pins on both sides of ``u_notch`` and ``u_coef2`` and 438 across ``u_coef1``, where the floorplan was sized for about 310 and 335 (run r02).

The count of registers on each side shows why. Timing-driven global placement put 423 of the notch filter's 455 registers north of the stack, in the MAC band, and 331 of the 515 registers of the FIR and LMS module south of it, so the two units had traded places against the floorplan. The notch filter's read data registers stay beside the pins of ``u_notch`` in the interface band, so their outputs crossed the stack, and so did the coefficient read data of ``u_coef0`` and ``u_coef1`` into the FIR logic in the south. The nets in the congested gcells were buffer chains and logic between the bands, ``u_notch_filter/notch_dout_q``, ``u_fir_lms/coef_dout_q``, ``u_write_buffer/cfg_data_q`` and ``mem_data`` on Metal2 and Metal4 in the strips, and ``u_fir_lms/error_sign``, ``pending``, ``coef_dout_q`` and ``u_bist/b_dout_q`` on Metal3 and Metal5 in the channel.

The swap comes from the placer's draw, not from the period alone. With the old script, global placement kept the planned sides with seeds 2 to 6 and swapped the units only with seed 1, the default. A 7.518 ns trial on a scratch copy kept them too and ended global route with 20 tracks of overflow and 293 and 319 crossing nets.

The other suspects do not explain it. The overflow is there at the first global route, before the repair at global route changes a cell, and the 7.518 ns trial ended global route with 312,781 um2 of cells, only 0.5% under the 314,401 um2 at 6.666 ns. The clock stage's repair upsized 2,214 cells in the old placement and 1,077 in the new one, so the upsizing followed the long wires across the stack. TopMetal1 had no overflow, and the 45 tracks on Metal3 and Metal5, 42 of them in the channel, went with the crossing nets, so the grid, the layer adjustments and the channel's density were left as they are.

Fix
---

The placement script first places for wire length alone, which puts each unit on the side of its macro pins and ports, and then places for timing incrementally from there (commit 96cbeb7). The notch filter now lies wholly south of the stack and the FIR and LMS update north of it, as the specification places them (section Floorplan). Placed this way, the sides were the same with seeds 2 to 6 as well.

.. code-block:: text

   before:
   nets across u_notch and u_coef2 (y 570.8 to 847.6 um): 421
   nets across u_coef1 (y 899.6 to 1036.6 um): 438
   registers of u_fir_lms: 331 south of the stack, 184 north of it
   registers of u_notch_filter: 32 south of the stack, 423 north of it
   6_repair: slow corner, worst setup slack 0.085 ns, worst hold slack 0.225 ns
   6_repair: fast corner, worst setup slack 0.914 ns, worst hold slack 0.101 ns
   6_grt: 18733 cells, cell area 314401 um2, macro area 385067 um2, region 790.6 x 1640.5 um, utilization 53.9%

   after:
   nets across u_notch and u_coef2 (y 570.8 to 847.6 um): 294
   nets across u_coef1 (y 899.6 to 1036.6 um): 278
   registers of u_fir_lms: 57 south of the stack, 458 north of it
   registers of u_notch_filter: 455 south of the stack, 0 north of it
   6_repair: slow corner, worst setup slack 0.407 ns, worst hold slack 0.234 ns
   6_repair: fast corner, worst setup slack 1.046 ns, worst hold slack 0.100 ns
   6_grt: 18954 cells, cell area 313646 um2, macro area 385067 um2, region 790.6 x 1640.5 um, utilization 53.9%
   6_route: 0 router markers, 0 antenna faults, 1174708 um of signal wire
   6_route: slow corner, worst setup slack 0.331 ns, worst hold slack 0.209 ns
   6_route: fast corner, worst setup slack 1.062 ns, worst hold slack 0.091 ns

.. list-table:: ``cns_part`` at 6.666 ns, before (commit aa9e067) and after (commit 96cbeb7)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Overflow of the first global route, tracks on gcell edges
     - 1,128 on 1,097
     - 6 on 6
   * - The same on Metal2, Metal3, Metal4, Metal5 and TopMetal1
     - 504, 21, 579, 24, 0
     - 0, 0, 6, 0, 0
   * - Overflow after the repair at global route
     - 938 tracks on 386 gcells
     - 6 on 6
   * - Wire length of the first global route (um)
     - 1,760,930
     - 1,533,698
   * - Setup at placement, ideal clocks (ns)
     - -0.001
     - +0.090
   * - Setup, slow, before the repair at global route (ns)
     - -0.246
     - +0.126
   * - Setup, slow, at ``6_grt`` (ns)
     - +0.085
     - +0.407
   * - Hold, fast, at ``6_grt`` (ns)
     - +0.101
     - +0.100
   * - Cells and cell area at ``6_grt``
     - 18,733, 314,401 um2
     - 18,954, 313,646 um2
   * - Utilization at ``6_grt``
     - 53.9%
     - 53.9%
   * - Nets across ``u_notch`` and ``u_coef2``, and across ``u_coef1``
     - 421 and 438
     - 294 and 278
   * - Detailed route: markers, signal wire, setup and hold before the eco stage
     - 0, 1,383,449 um, -0.098 and -0.010 ns (run r32)
     - 0, 1,174,708 um, +0.331 and +0.091 ns

The router gave no overflow count after the repair in the old placement, so that row counts the gcells and tracks of its congestion report. Run r32's detailed route started from the same global route as the before column (its congestion report is identical) but ran on 8 threads. The 6 remaining tracks are single vertical tracks at six separate gcells in the two bands, each with free tracks beside it.

The continuous integration steps pass on the new placement: ``make check-place-part`` meets 11 of 11 items, ``make early-part`` gives SIGNOFF PARTIAL with 0 failed items (lock, constrained, exceptions and sdc), ``make check-floorplan-part`` meets 22 of 22 and ``make equiv-part`` exits 0. From an empty ``build/``, ``make grt-part THREADS=6`` took 26 s and ``make route-part`` 14 s.

The congested gcells were read from the congestion report drawn over the stage's DEF in OpenROAD, with each unit's registers marked, and the nets and layers in them from the route guides of a repeated first global route. Both were scratch scripts and are not kept. ``make crossings-part`` gives the counts above from the clock stage's DEF. Give it the build's thread count, because another count rebuilds the stages first.

Not checked
-----------

- The eco and final stages, the views and the sign-off command were not run on the new placement, so the routed slack above is before the eco stage.
- The top was not rebuilt on the changed partition. Its pins and outline are unchanged.
- Seeds 2 to 6 were tried through global placement only, not through the flow.
- The router still rates 5% of the die (7% after repair, against 10% and 15% before) fuller than detailed routing can fill, tightest over ``u_notch`` and ``u_coef2`` where the crossing nets use TopMetal1. Detailed routing finished with no marker.
- The 7.518 ns trial changed the period on a scratch copy that was not committed. Its 20 tracks of overflow differ from release 1.2's 176, which came from release 1.2's own netlist and flow.
