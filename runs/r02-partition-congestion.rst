r02 to r04: partition routing congestion
========================================

The first global route of the partition overflowed 1,852 track edges, mostly on Metal2 (1,741) and Metal4 (103), with 11% of the die over capacity and the worst spot over ``u_coef2``.

About 310 nets cross the ``u_notch`` and ``u_coef2`` pair and 335 cross ``u_coef1``, from the interface band to the MAC band and back. Over the macros only TopMetal1 runs north-south, because the SRAM's LEF closes Metal2 and Metal3 and its supply pins fill Metal4. The crossing nets were therefore squeezed into the 24 um strips beside the macros. A flat layer adjustment of 0.3 (r03) moved the overflow around (1,291 edges, Metal2 599 and Metal4 686), and a Metal2 routing blockage over the macros changed nothing, since the macro's own obstructions already close that layer.

The core was widened from 750.72 um to 790.56 um, which gives 44 um strips beside the macros. Overflow fell to between 5 and 23 edges, each one track over with free tracks beside it, and detailed routing finished with no marker. Wider cores (800.16 and 809.76 um), macros off centre, a wider pin region, other placement densities and other adjustments gave no further gain and were not kept. At the top, single-cut via stacks from Metal2 to Metal4 under the TopMetal1 strap pairs took the overflow from 41 to 2 edges. The same change in the partition broke the Via4 minimum-cut rule where the Metal5 mesh crosses, so it was reverted there.

.. list-table::
   :header-rows: 1

   * - Run
     - Core width (um)
     - Overflow
     - WNS (ns)
     - Hold (ns)
   * - r02
     - 750.72
     - 1,852
     - +0.17
     - -0.07
   * - r03
     - 750.72, adjustment 0.3
     - 1,291
     - -0.41
     - -0.24
   * - r04
     - 790.56
     - 11
     - +1.050 (routed)
     - +0.066 (routed, fast corner)

Sign-off's layout groups (slack, electrical, clocks, placement, routing, antenna, grid) then passed at both levels after three more fixes in the flow: every port buffer is kept, repair leaves 20% of slew and 25% of capacitance in hand, and an antenna diode stands beside each of the 636 partition inputs at the top, since the partition's abstract carries no antenna values.

The partition die grew 5.2% (1.253 to 1.319 mm2) and the top die 4.9% (7.39 to 7.75 mm2). Global route still leaves a few edges one track over before detailed routing, which clears them.
