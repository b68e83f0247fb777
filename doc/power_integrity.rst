Power integrity
===============

Rodriguesa-CNS is hardened in two levels that share one supply path. The chip grid feeds the top ``cns_top`` on TopMetal2 at five taps per rail. The top's grid carries the current along the L to the south strip and to the four partitions ``u_part0`` to ``u_part3`` in the row along the north edge, and each partition ``cns_part`` spreads it from its TopMetal1 supply pins over its own grid down to the cells and the four two-port SRAMs. Static drop adds along this path, so the specification shares its limit between the levels. This page gives the power at the peak workload, the decoupling capacitance, the static drop of each rail at each level, the maps of that drop, the electromigration bound and the worst wires and vias, and what these figures leave out.

Every figure here comes from run r53, the record run of the main branch at commit 8408242, unless a section names another run. The partition's layout in that run is release 2.0's, and every partition figure on this page equals that of run r38, the record run of release 2.0 at commit 4360eeb. Its sign-off files are in ``build/signoff/cns_part`` and ``build/signoff/cns_top``, and its power-integrity and decap reports in ``build/handoff/power/``. The project's own scripts read those folders. ``make pi-reports``, ``make decap-report`` and ``make drop-maps`` repeat every table and picture from whatever runs are in the folders, so you can check the figures after a new run.

Supply taps and limits
----------------------

The taps are on TopMetal2, three on the south edge and two on the west edge for each rail, none on the notch. The sign-off configuration of the top lists them as the sources of its static drop analysis, which takes them as ideal.

.. list-table:: Supply taps of the top (centre of each tap, um)
   :header-rows: 1

   * - Rail
     - South edge
     - West edge
   * - VDD
     - (560.76, 10.14), (1471.80, 10.14), (2382.84, 10.14)
     - (19.16, 1179.40), (19.16, 1755.40)
   * - VSS
     - (560.76, 35.14), (1471.80, 35.14), (2382.84, 35.14)
     - (36.16, 1147.40), (36.16, 1723.40)

The specification limits the static drop to 2% of the supply per rail at 1.25 times the peak workload's power. Drop is linear in current, so this is 1.6% at the workload's own power, of which the specification gives 1.3% to the top and 0.3% to the partition. Every supply wire and via must stay under 70% of the kit's DC current limit at 125 C at that same 1.25 times the power.

Peak workload
-------------

The power comes from the testbench's ``workload`` run, which plays the test case ``workload`` with ``ul_ready`` held high. The sign-off command simulates the final netlist of each level with the run's activity at 6.666 ns on ``clk`` and 15.625 ns on the ADC clocks, and computes the power at the typical corner (1.2 V, 25 C) with the extracted parasitics. A partition's power is that of ``u_part0`` in the top's run, and the top counts each of its four partitions at that figure.

The case sends 120 frames of all 64 channels, one every 500 ns, after 821 setup bytes on the downlink. The following parts of the engine are busy in every frame:

* All four ADC ports deliver their 16 channels, and no port is absent.
* Two common-mode lines and a slow drift reach every channel through its own three-tap coupling, with noise on every channel and large pulses on five of them. The median unit sees between 0 and 47 protected channels a frame, and four frames fall back.
* LMS adapts every channel's 16 taps with MU 11, and both notch sections of every channel are enabled and adapting. All 64 notch coefficient words change during the case.
* Each coefficient memory and the notch memory read 64 words through port A and write 64 words back through port B in each frame, so each of these ports is busy in 64 of the 75 cycles of a frame. The output buffer macros are written and read in alternate cycles.
* The uplink sends every frame as soon as it is ready, without waiting.

The sign-off configurations of both levels count the power only from 10 to 69 us of the run, while frames stream through every unit. The window is 59 us long. The first 10 us hold the reset, the memory clear and the setup bytes, and the engine drains after the last frame. Counting the whole run of 71.2 us would dilute the peak with these quieter parts, so the window starts after the setup and ends before the drain.

Some parts are less than fully busy, and you should keep this in mind when you read the figures:

* The channels do not each swing over the whole ADC range. Each channel spans between 1,510 and 3,861 of the 4,096 codes (2,358 in the median), and only two channels, which carry pulses, reach code 0 or 4095.
* The uplink carries 34 words a frame (header, 32 data words and status), so ``ul_valid`` is high in about half of the cycles. This is the full rate of the data, not of the port.
* The BIST ports of all macros are idle, the fallback coefficient set is never read, and the downlink is idle while frames flow.

Power by group
--------------

The groups come from the report of each level. Leakage is part of each group and is also given alone. Each macro's power comes from the kit's Liberty with the activity of the kit's functional SRAM model, so it is an estimate. The SRAMs give more than half of the partition's power (26.3 of 49.1 mW) and 106.7 of the 227.4 mW of the top with its partitions, and every total, drop and current on this page is an estimate for that reason. The decap cells draw only leakage, and they give most of it (0.024 of 0.028 mW in the partition, 0.029 of 0.039 mW in the top's own cells).

.. list-table:: Power at the peak workload, 10 to 69 us, r53 (mW)
   :header-rows: 1

   * - Group
     - ``cns_part``
     - ``cns_top``
   * - Registers
     - 11.73
     - 17.96
   * - Clock tree
     - 4.55
     - 9.35
   * - Combinational logic
     - 6.49
     - 2.32
   * - Macros (estimate)
     - 26.27 (four two-port SRAMs, 6.53 to 6.63 each)
     - 197.79 (four partitions at 49.05 and the two output buffer SRAMs at 0.79 each)
   * - Leakage, included above
     - 0.028
     - 0.039
   * - Total (estimate)
     - 49.05
     - 227.43, of which 31.22 in the top's own logic and buffers

At 1.2 V the partition draws 40.9 mA from each rail and the whole top 189.5 mA. Release 2.0's top drew 223.24 mW, 27.03 mW of it in its own logic and buffers (run r38).

Decoupling capacitance
----------------------

Both levels carry the kit's decap cells ``sg13g2_decap_4`` and ``sg13g2_decap_8`` in the free row space beside the filler cells. Each is a gate capacitance between VDD and VSS with its pins on the Metal1 rails, like any other cell. Static drop and electromigration were signed off again with the decap in place, because the decap changes the rails' pin shapes and adds leakage. Run r53's ir check of both levels and ``make em-check`` include every decap cell, and both pass with the figures on this page.

``make decap-report`` simulates each cell's transistor netlist from the kit in ngspice, with the kit's MOS models, at the supply and temperature of the typical corner (1.2 V, 25 C) and of the slow corner (1.08 V, 125 C). The capacitance is the imaginary part of the supply current of a small-signal analysis, divided by :math:`2 \pi f V`, at the core clock of 150.015 MHz, which the report takes from the period of the constraints. It is the same at 1 MHz, so it does not fall off at the clock frequency. The leakage is the Liberty's value, which the simulated operating point matches within 1.5%.

.. list-table:: Decap cells
   :header-rows: 1

   * - Cell
     - Capacitance, typical (fF)
     - Capacitance, slow (fF)
     - Leakage, typical (pW)
     - Leakage, slow (pW)
   * - ``sg13g2_decap_4``
     - 17.92
     - 17.07
     - 395.6
     - 98.6
   * - ``sg13g2_decap_8``
     - 35.48
     - 33.77
     - 791.2
     - 197.3

A level's capacitance C is the sum over the decap cells in its final layout, and the top's total adds that of each partition. The workload draws the charge Q = P / (V f) in each core cycle, with the run's power P, V = 1.2 V and f = 150.015 MHz. For the top's own cells P is the top's power less that of its partitions. C V is the charge that the decap holds at the supply, and C V / Q says how many cycles' charge that is.

.. list-table:: Decap of each level, r53 (typical corner unless named)
   :header-rows: 1

   * - Figure
     - ``cns_part``
     - ``cns_top``, own cells
     - ``cns_top`` with its partitions
   * - Cells, ``decap_4`` and ``decap_8``
     - 1,476 and 29,283
     - 2,897 and 35,638
     - 8,801 and 152,770
   * - Capacitance C (nF)
     - 1.065
     - 1.316
     - 5.577
   * - Capacitance at the slow corner (nF)
     - 1.014
     - 1.253
     - 5.309
   * - Power P (mW)
     - 49.05
     - 31.22
     - 227.43
   * - Charge per core cycle Q (pC)
     - 272.5
     - 173.4
     - 1,263.4
   * - Charge held C V (pC)
     - 1,278
     - 1,579
     - 6,693
   * - C V / Q
     - 4.69
     - 9.11
     - 5.30
   * - Droop estimate Q / C (mV)
     - 256
     - 132
     - 227
   * - Leakage of the decap (uW)
     - 23.8
     - 29.3
     - 124.4

The partition's decap holds 4.7 cycles' charge, the least of the levels, and the top's own decap 9.1. In release 2.0 the top's own decap held 8.9 cycles' charge (run r38). The taller south strip leaves the top 348,220 free sites before the decap, against 287,147 in release 2.0, so it holds 38,535 decap cells against 32,918, while its own power is 4.2 mW higher. Q / C is the droop if the decap alone gave one cycle's charge, with the grid and the package cut off. It leaves out the capacitance of idle cells, wells and the grid, the supply's refill within the cycle and the package's inductance, so it only weighs the decap against the load and must not be read as a dynamic drop, which is not analysed. The decap adds 0.124 mW of leakage to the whole engine, about 0.06% of its power.

Static drop
-----------

The sign-off command solves each rail's grid with the cells' power as current sinks and the sources as ideal supplies. The top's grid carries the partitions' current to their pins, and the partition's own grid is solved apart, so the drops of the two levels add. The partition is fed at the 259 (VDD) and 270 (VSS) points where the top's TopMetal2 straps land on its TopMetal1 supply pins through TopVia2 cuts. ``make partition-feeds`` writes these points from the top's layout, and it fails when the committed list no longer matches. The sum below adds the worst drop of each level, which is pessimistic, since the two worst places need not be on one path.

.. list-table:: Worst static drop per rail, r53 (estimate)
   :header-rows: 1

   * - Level
     - Rail
     - At the workload (mV)
     - At the workload (% of 1.2 V)
     - At 1.25 times (mV)
     - At 1.25 times (%)
     - Limit
   * - ``cns_top``
     - VDD
     - 8.57
     - 0.714
     - 10.72
     - 0.893
     - 1.3% at the workload
   * - ``cns_top``
     - VSS
     - 8.34
     - 0.695
     - 10.42
     - 0.869
     - 1.3% at the workload
   * - ``cns_part``
     - VDD
     - 0.565
     - 0.047
     - 0.706
     - 0.059
     - 0.3% at the workload
   * - ``cns_part``
     - VSS
     - 0.449
     - 0.037
     - 0.561
     - 0.047
     - 0.3% at the workload
   * - Both levels
     - VDD
     - 9.14
     - 0.762
     - 11.42
     - 0.952
     - 2% at 1.25 times
   * - Both levels
     - VSS
     - 8.79
     - 0.732
     - 10.99
     - 0.915
     - 2% at 1.25 times

Both levels stay well inside their shares. The summed drop at 1.25 times the workload's power is 0.952% on VDD and 0.915% on VSS, against the limit of 2%. In release 2.0 it was 0.946% on VDD and 0.908% on VSS (run r38). The top's worst terminal in run r53 is that of ``u_part3``, the partition farthest from the west taps, so here the sum is the drop along one path, 9.14 mV on VDD and 8.79 mV on VSS at the workload's power.

Drop maps
---------

``make drop-maps`` draws one map per rail and level from the run's voltage file. The solver gives the voltage at every cell's supply terminal. Each pixel shows the worst drop of the terminals in it, on one scale for both rails of a level, and pixels between cells take the mean of their neighbours for up to three pixels. A macro has a single terminal in the file, so the macros are grey, and each partition on the top's maps carries a dot in the colour of its terminal's drop, with the drop in mV beside its name. Light grey marks parts of the die without cells, such as the routing margins. The red cross marks the worst terminal. Each map names the run and the commit that it was drawn from, here run r53 at commit 8408242.

.. image:: ir_top_VDD.png
   :width: 480
   :alt: Static drop of VDD over the top in run r53, with the four partitions, the taps and the notch

.. image:: ir_top_VSS.png
   :width: 480
   :alt: Static drop of VSS over the top in run r53

On the top, the south taps feed the south strip. Its drop is about 2.5 mV in the median cell on both rails, and no cell of the strip sees more than 5.20 mV on VDD and 4.78 mV on VSS, both in its top rows among the registers that face the partition pins, on VDD near x = 96 to 107 um and y = 560 um under ``u_part0`` and on VSS near x = 2750 to 2768 um and y = 571 um under ``u_part3``. The drop rises from west to east along the row of partitions. The terminals of ``u_part0`` to ``u_part3`` see 4.8, 6.8, 8.0 and 8.6 mV on VDD, and 4.6, 6.5, 7.8 and 8.3 mV on VSS, and the channels between the partitions follow the same rise, up to 8.1 mV (VDD) and 7.9 mV (VSS) in the upper part of the channel between ``u_part2`` and ``u_part3``, near y = 1935 to 1969 um. Among the partitions the drop is highest at ``u_part3``, the one farthest from the west taps, which shows that the row is fed mainly from those taps along the TopMetal2 straps, and the currents below confirm it.

The current file confirms this path. The table gives the current on the wires that cross each side of a partition. The file gives each segment's current without its direction, so each sum is an upper bound on the net flow. No top wire crosses a partition's south or north edge, because the top's TopMetal1 straps run only in the strip and the channels.

.. list-table:: Current across the partitions' sides, r53 (mA, estimate)
   :header-rows: 1

   * - Partition
     - VDD west
     - VDD east
     - VSS west
     - VSS east
   * - ``u_part0``
     - 140.0
     - 99.1
     - 137.7
     - 96.9
   * - ``u_part1``
     - 99.1
     - 59.1
     - 107.2
     - 65.3
   * - ``u_part2``
     - 65.7
     - 27.3
     - 65.3
     - 27.6
   * - ``u_part3``
     - 34.6
     - 9.2
     - 34.5
     - 11.2

``u_part0`` to ``u_part2`` each take 38 to 42 mA out of the eastward flow on TopMetal2, close to their 40.9 mA. ``u_part3`` receives about 34 mA from the west, and at most 9.2 mA (VDD) and 11.2 mA (VSS) across its east side, where the ring comes up from the notch's inner edges and down from the north edge. The path from the south taps past the notch therefore carries at most about a quarter of the east partition's current (23% on VDD, 27% on VSS), close to the share that the specification's power grid plan gives it, and the rest comes from the west taps.

The worst terminal of the top is that of ``u_part3``, at 8.57 mV on VDD and 8.34 mV on VSS, and the partition's own drop adds to it directly. The worst cells outside the partitions are fillers in the upper part of the channel between ``u_part2`` and ``u_part3``, at 8.1 mV (VDD) and 7.9 mV (VSS). The top's worst vias are single-cut stacks from Metal1 to Metal5 on VDD at (110.3, 559.4) and (110.3, 551.9) um, in the strip's top rows among the registers that face ``u_part0``'s pins (see the tables below).

.. image:: ir_part_VDD.png
   :width: 480
   :alt: Static drop of VDD over the partition in run r53, with its SRAMs and feed points

.. image:: ir_part_VSS.png
   :width: 480
   :alt: Static drop of VSS over the partition in run r53

The partition's maps are those of release 2.0 (run r38) but for the run named under them. In the partition, the small squares are the 259 VDD and 270 VSS feed points. The drop is about 0.08 mV in the median cell and stays under 0.35 mV in 99% of the cells. The worst place is local on each rail. On VDD it is at a filler cell near (204, 1066) um, with 0.565 mV. On VSS it is at a clock buffer of the core clock's tree near (300, 865) um, with 0.449 mV.

Electromigration bound
----------------------

``make em-check`` checks every supply wire segment and via that the solver reports at both levels. Its bound starts from the technology LEF's DCCURRENTDENSITY AVERAGE values, which the process specification gives for 105 C (section Maximum Current Densities). Black's equation derates them to 125 C with an activation energy of 0.9 eV and a current exponent of 2:

.. math::

   \frac{J_{125}}{J_{105}} = \exp\left[\frac{E_a}{n k}\left(\frac{1}{398.15\ \mathrm{K}} - \frac{1}{378.15\ \mathrm{K}}\right)\right] = 0.4997

The bound is 70% of the derated limit, 0.3498 of the LEF's value. The check multiplies each current of the run by 1.25 and gives its ratio to the bound, so a ratio of 1 is at the limit. A wire's limit scales with its metal width across the segment, and a via's with its number of cuts.

.. list-table:: Current limits and the check's bound
   :header-rows: 1

   * - Layers
     - Unit
     - LEF limit
     - Derated to 125 C
     - Bound (70%)
   * - Metal1
     - mA/um
     - 1
     - 0.4997
     - 0.3498
   * - Metal2 to Metal5
     - mA/um
     - 2
     - 0.9995
     - 0.6996
   * - TopMetal1
     - mA/um
     - 15
     - 7.496
     - 5.247
   * - TopMetal2
     - mA/um
     - 16
     - 7.996
     - 5.597
   * - Via1 to Via4
     - mA/cut
     - 0.4
     - 0.1999
     - 0.1399
   * - TopVia1
     - mA/cut
     - 1.4
     - 0.6996
     - 0.4897
   * - TopVia2
     - mA/cut
     - 10
     - 4.997
     - 3.498

In run r53 none of the partition's 577,074 segments and vias, nor the top's 955,663, exceeds the bound. The worst ratios are 0.420 in the partition, on a 0.25 um Metal1 finger of a cell's VSS pin near (384.9, 517.7) um, and 0.666 in the top, on a 0.26 um piece of the joined 0.44 um Metal1 VSS rail at y = 555.66 um between x = 250.49 and 250.75 um and the piece east of it. It lies in the strip's top rows, in the dense block of registers that face ``u_part0``'s pins. Whether it is the solver's short that the end of this section describes was not examined. Release 2.0's worst, 0.748, lay on the Metal1 VDD rail at y = 498.96 um between x = 426.3 and 430.3 um (run r38). The tables list the ten worst wires and the ten worst vias of each level, with the currents at 1.25 times the workload's and the midpoint of the piece in um. Widths under 0.44 um are those of cells' supply pins, where a segment runs from the rail into a cell.

.. csv-table:: Ten worst supply wires of the partition, r53 (estimate)
   :header: "Rank", "Net", "Layer", "Width (um)", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VSS, Metal1, 0.250, 0.0367, 0.0874, 0.420, "384.9, 517.7"
   2, VDD, Metal1, 0.440, 0.0626, 0.1539, 0.407, "466.6, 1459.1"
   3, VDD, Metal1, 0.440, 0.0626, 0.1539, 0.407, "467.2, 1459.1"
   4, VDD, Metal1, 0.440, 0.0624, 0.1539, 0.405, "255.9, 1066.0"
   5, VDD, Metal1, 0.440, 0.0624, 0.1539, 0.405, "256.2, 1066.0"
   6, VDD, Metal1, 0.440, 0.0624, 0.1539, 0.405, "256.5, 1065.6"
   7, VDD, Metal1, 0.440, 0.0624, 0.1539, 0.405, "259.4, 1066.0"
   8, VDD, Metal1, 0.440, 0.0624, 0.1539, 0.405, "259.7, 1066.0"
   9, VSS, Metal1, 0.260, 0.0367, 0.0910, 0.404, "384.8, 517.3"
   10, VDD, Metal1, 0.440, 0.0620, 0.1539, 0.403, "130.5, 1066.0"

.. csv-table:: Ten worst supply vias of the partition, r53 (estimate)
   :header: "Rank", "Net", "Layer", "Cuts", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VSS, TopVia1, 20, 0.6813, 9.7948, 0.070, "396.4, 963.6"
   2, VSS, TopVia1, 20, 0.6006, 9.7948, 0.061, "396.4, 983.6"
   3, VDD, TopVia1, 20, 0.5363, 9.7948, 0.055, "59.0, 949.6"
   4, VDD, TopVia1, 20, 0.4676, 9.7948, 0.048, "59.0, 1009.6"
   5, VSS, TopVia1, 20, 0.4427, 9.7948, 0.045, "740.8, 963.6"
   6, VDD, TopVia1, 20, 0.4343, 9.7948, 0.044, "747.8, 949.6"
   7, VDD, Via3, 12, 0.0732, 1.6791, 0.044, "265.6, 869.4"
   8, VDD, Via1, 12, 0.0732, 1.6791, 0.044, "265.6, 869.4"
   9, VDD, Via4, 12, 0.0732, 1.6791, 0.044, "265.6, 869.4"
   10, VDD, Via2, 12, 0.0732, 1.6791, 0.044, "265.6, 869.4"

.. csv-table:: Ten worst supply wires of the top, r53 (estimate)
   :header: "Rank", "Net", "Layer", "Width (um)", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VSS, Metal1, 0.440, 0.1025, 0.1539, 0.666, "250.6, 555.7"
   2, VSS, Metal1, 0.440, 0.1025, 0.1539, 0.666, "251.1, 555.7"
   3, VSS, Metal1, 0.440, 0.0986, 0.1539, 0.641, "313.1, 578.1"
   4, VSS, Metal1, 0.440, 0.0986, 0.1539, 0.641, "313.4, 578.3"
   5, VSS, Metal1, 0.440, 0.0986, 0.1539, 0.641, "330.9, 578.5"
   6, VSS, Metal1, 0.440, 0.0986, 0.1539, 0.641, "331.2, 578.3"
   7, VDD, Metal1, 0.440, 0.0926, 0.1539, 0.602, "2603.1, 551.9"
   8, VDD, Metal1, 0.440, 0.0926, 0.1539, 0.602, "2603.3, 551.9"
   9, VSS, Metal1, 0.440, 0.0913, 0.1539, 0.593, "1930.7, 548.3"
   10, VSS, Metal1, 0.440, 0.0913, 0.1539, 0.593, "1930.8, 548.1"

.. csv-table:: Ten worst supply vias of the top, r53 (estimate)
   :header: "Rank", "Net", "Layer", "Cuts", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VDD, Via4, 1, 0.0427, 0.1399, 0.305, "110.3, 559.4"
   2, VDD, Via3, 1, 0.0427, 0.1399, 0.305, "110.3, 559.4"
   3, VDD, Via2, 1, 0.0427, 0.1399, 0.305, "110.3, 559.4"
   4, VDD, Via1, 1, 0.0427, 0.1399, 0.305, "110.3, 559.4"
   5, VDD, Via4, 1, 0.0394, 0.1399, 0.281, "110.3, 551.9"
   6, VDD, Via3, 1, 0.0394, 0.1399, 0.281, "110.3, 551.9"
   7, VDD, Via2, 1, 0.0394, 0.1399, 0.281, "110.3, 551.9"
   8, VDD, Via1, 1, 0.0394, 0.1399, 0.281, "110.3, 551.9"
   9, VDD, Via4, 1, 0.0374, 0.1399, 0.268, "270.3, 567.0"
   10, VDD, Via3, 1, 0.0374, 0.1399, 0.268, "270.3, 567.0"

The solver joins every box of a cell's supply pin to one node through 1 mOhm links, and the current file leaves those links out. A cell whose pin has several boxes thus shorts the rail across its own width, and part of the grid's current along the rail runs through the short rail and pin pieces left between such cells, which is current that no cell draws there. The decap cells, with four or six boxes a pin, made such shorts common, and the top's worst ratio rose from 0.580 in release 1.0 to 0.763 in release 1.1 with them. The check reads current along a rail on a pin finger that it crosses as the joined 0.44 um rail, and a damaged current file with one rail piece at ten times its current is caught (``make check-fault-em``). On release 1.2's top, a solve in a scratch folder with one box a supply pin gave 0.436 where the check reported 0.764.

Run r32, the whole sign-off of the 150 MHz layouts, shows the same short. Its worst place at the top, at 0.557 of the bound, is a 0.34 um piece of the Metal1 VDD rail at y = 498.96 um between two flipped decap cells of the row above, ``decap_34128`` and ``decap_34129`` (``sg13g2_decap_8``, abutting at x = 1790.40 um). Each cell's VDD pin is drawn as a rail box and three fingers. The piece runs from the east finger of the first cell (x = 1790.245 um) to the west finger of the second (x = 1790.585 um), and a via stack with one cut from Via1 to Via4 lands on it from the TopMetal1 strap above. The solver gives the piece 0.0686 mA at the workload's power, of which the stack brings only 0.0243 mA. The rest comes through the first cell's pin links from the rail further west and goes on through the second cell's links, so the piece carries rail current that the two pins hand from cell to cell.

A solve in a scratch folder merged the pin boxes. In each supply pin it kept the largest box of every group of overlapping or abutting boxes as the pin and made the others plain wire of the net, so the metal is unchanged and each group has one node. This changed 63,467 cells. The SRAMs and the partitions kept their pins, whose boxes do not touch. The same solve on the unchanged layout gave the run's currents within 0.01 mA and its worst place and ratio.

.. list-table:: Worst electromigration place of the top in run r32, with the solver's pins and with merged pin boxes (estimate)
   :header-rows: 1

   * - Solve
     - Worst ratio
     - Worst place (um)
     - Ratio of the decap rail piece
   * - Sign-off
     - 0.557
     - VDD, Metal1 rail piece from (1790.245, 498.96) to (1790.585, 498.96)
     - 0.557
   * - Pin boxes merged
     - 0.481
     - VSS, via stack with one cut from Via1 to Via4 at (1776.32, 495.18)
     - 0.424

With merged pins the worst wire is at 0.478, on the Metal1 VSS rail at y = 548.10 um near x = 1050 um, which carries about the same current in both solves. The vias carry more, since the rails no longer spread their current over distant stacks, and the stack at (1776.32, 495.18) um rises from 0.163 to 0.481. So 0.557 is the solver's short and 0.481 the better estimate of the top's worst place. The sign-off command still reports 0.557, and both figures pass the bound.

What the figures leave out
--------------------------

* The inside of the SRAMs. The solver draws each macro's current at its supply pins, so neither the drop nor the current density inside the macros is analysed. Their power rests on the kit's functional model and Liberty, as described above.
* Glitch power. The activity comes from a simulation without cell delays.
* Temperature and corners in the wiring. Power is computed at the typical corner with parasitics from the kit's nominal RC rules, which sign-off scales for the slow and fast corners. The drop uses the kit's nominal sheet and via resistances, with no increase for 125 C, and the electromigration check derates the limits to 125 C but uses the currents of the typical corner.
* Dynamic drop. The analysis is static, with the average power of the run, so the drop of a clock edge is not analysed, and the decap is weighed only by its charge.
* The chip grid and the package. The ten taps are taken as ideal, so the chip grid's own drop must fit in what is left of the 2%.

Producing the reports
---------------------

``make pi-reports`` writes, for each level, the run's voltage and current files and solver logs, its report, the drop maps, a summary of the figures behind them and the electromigration tables into ``build/handoff/power/cns_part`` and ``build/handoff/power/cns_top``. It fails when a file is missing, when a voltage file's worst drop differs from the report's, or when a wire or via exceeds the bound. ``make decap-report`` writes the decap tables into ``build/handoff/power/decap``, from both levels' final layouts in ``build/flow/`` and the power of their runs. ``make drop-maps`` draws the four pictures of this page into ``doc/``. They all read ``build/signoff/cns_part`` and ``build/signoff/cns_top`` by default, and you can name other run folders with ``PI_PART_RUN`` and ``PI_TOP_RUN``:

.. code-block:: sh

   make pi-reports PI_PART_RUN=build/signoff/cns_part PI_TOP_RUN=build/signoff/cns_top

Each map and each summary prints the run's name and commit. Give the name with ``RUN_NAME``, and give ``RUN_COMMIT`` when the run was made from another commit than the checkout's, or the pictures say ``unrecorded`` and the checkout's commit. The top's maps also read the partition's report at ``build/signoff/cns_part/report.json``, which the top's sign-off configuration names, so that file must exist even when ``PI_TOP_RUN`` points elsewhere:

.. code-block:: sh

   make drop-maps RUN_NAME=r53 RUN_COMMIT=8408242

The map script marks the taps as the run fed each rail, which its report states. When a run was fed at the configuration's sources, the script draws those sources and fails if their number differs from the run's. Otherwise it draws the rail's pins from the run's layout.
