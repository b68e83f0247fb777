Power integrity
===============

Rodriguesa-CNS is hardened in two levels that share one supply path. The chip grid feeds the top ``cns_top`` on TopMetal2 at five taps per rail. The top's grid carries the current along the L to the south strip and to the four partitions ``u_part0`` to ``u_part3`` in the row along the north edge, and each partition ``cns_part`` spreads it from its TopMetal1 supply pins over its own grid down to the cells and the four two-port SRAMs. Static drop adds along this path, so the specification shares its limit between the levels. This page gives the power at the peak workload, the static drop of each rail at each level, the maps of that drop, the electromigration bound and the worst wires and vias, and what these figures leave out.

Every figure here comes from run r21, the release run of ``make signoff`` at commit d2bb51a, whose files are in ``build/signoff/cns_part`` and ``build/signoff/cns_top``. The project's own scripts read those run folders. ``make pi-reports`` and ``make drop-maps`` repeat every table and picture from whatever runs are in the folders, so you can check the figures after a new run.

Supply taps and limits
----------------------

The taps are on TopMetal2, three on the south edge and two on the west edge for each rail, none on the notch. The sign-off configuration of the top lists them as the sources of its static drop analysis, which takes them as ideal.

.. list-table:: Supply taps of the top (centre of each tap, um)
   :header-rows: 1

   * - Rail
     - South edge
     - West edge
   * - VDD
     - (560.76, 11.14), (1471.80, 11.14), (2382.84, 11.14)
     - (19.16, 1115.14), (19.16, 1691.14)
   * - VSS
     - (560.76, 35.14), (1471.80, 35.14), (2382.84, 35.14)
     - (36.16, 1083.14), (36.16, 1659.14)

The specification limits the static drop to 2% of the supply per rail at 1.25 times the peak workload's power. Drop is linear in current, so this is 1.6% at the workload's own power, of which the specification gives 1.3% to the top and 0.3% to the partition. Every supply wire and via must stay under 70% of the kit's DC current limit at 125 C at that same 1.25 times the power.

Peak workload
-------------

The power comes from the testbench's ``workload`` run, which plays the test case ``workload`` with ``ul_ready`` held high. The sign-off command simulates the final netlist of each level with the run's activity at 7.518 ns on ``clk`` and 15.625 ns on the ADC clocks, and computes the power at the typical corner (1.2 V, 25 C) with the extracted parasitics. A partition's power is that of ``u_part0`` in the top's run, and the top counts each of its four partitions at that figure.

The case sends 120 frames of all 64 channels, one every 500 ns, after 821 setup bytes on the downlink. The following parts of the engine are busy in every frame:

* All four ADC ports deliver their 16 channels, and no port is absent.
* Two common-mode lines and a slow drift reach every channel through its own three-tap coupling, with noise on every channel and large pulses on five of them. The median unit sees between 0 and 47 protected channels a frame, and four frames fall back.
* LMS adapts every channel's 16 taps with MU 11, and both notch sections of every channel are enabled and adapting. All 64 notch coefficient words change during the case.
* Each coefficient memory and the notch memory read 64 words through port A and write 64 words back through port B in each frame, so each of these ports is busy in 64 of the 66.5 cycles of a frame. The output buffer macros are written and read in alternate cycles.
* The uplink sends every frame as soon as it is ready, without waiting.

The sign-off configurations of both levels count the power only from 10 to 69 us of the run, while frames stream through every unit. The first frame leaves the engine at about 9.6 us and the last at 69.1 us, so the window holds 59 us of full traffic. The first 10 us hold the reset, the memory clear and the setup bytes, and the engine drains after the last frame. Counting the whole run of 72.6 us would dilute the peak with these quieter parts, so the window starts after the setup and ends before the drain.

Some parts are less than fully busy, and you should keep this in mind when you read the figures:

* The channels do not each swing over the whole ADC range. Each channel spans between 1,510 and 3,861 of the 4,096 codes (2,358 in the median), and only two channels, which carry pulses, reach code 0 or 4095.
* The uplink carries 34 words a frame (header, 32 data words and status), so ``ul_valid`` is high in about half of the cycles. This is the full rate of the data, not of the port.
* The BIST ports of all macros are idle, the fallback coefficient set is never read, and the downlink is idle while frames flow.

Power by group
--------------

The groups come from the report of each level. Leakage is part of each group and is also given alone. Each macro's power comes from the kit's Liberty with the activity of the kit's functional SRAM model, so it is an estimate. The SRAMs give more than half of each level's power (29.9 of 51.0 mW in the partition, 121.6 of 225.6 mW in the top with its partitions), and every total, drop and current on this page is an estimate for that reason.

.. list-table:: Power at the peak workload, 10 to 69 us, r21 (mW)
   :header-rows: 1

   * - Group
     - ``cns_part``
     - ``cns_top``
   * - Registers
     - 10.47
     - 11.72
   * - Clock tree
     - 3.72
     - 6.48
   * - Combinational logic
     - 6.81
     - 1.79
   * - Macros (estimate)
     - 29.95 (four two-port SRAMs, 7.45 to 7.55 each)
     - 205.59 (four partitions at 50.95 and the two output buffer SRAMs at 0.89 each)
   * - Leakage, included above
     - 0.005
     - 0.008
   * - Total (estimate)
     - 50.95
     - 225.58, of which 21.77 in the top's own logic and buffers

At 1.2 V the partition draws 42.5 mA from each rail and the whole top 188.0 mA.

Static drop
-----------

The sign-off command solves each rail's grid with the cells' power as current sinks and the sources as ideal supplies. The top's grid carries the partitions' current to their pins, and the partition's own grid is solved apart, so the drops of the two levels add. The partition is fed at the 259 (VDD) and 270 (VSS) points where the top's TopMetal2 straps land on its TopMetal1 supply pins through TopVia2 cuts. ``make partition-feeds`` writes these points from the top's layout, and it fails when the committed list no longer matches. The sum below adds the worst drop of each level, which is pessimistic, since the two worst places need not be on one path.

.. list-table:: Worst static drop per rail, r21 (estimate)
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
     - 8.80
     - 0.733
     - 11.00
     - 0.917
     - 1.3% at the workload
   * - ``cns_top``
     - VSS
     - 8.54
     - 0.712
     - 10.68
     - 0.890
     - 1.3% at the workload
   * - ``cns_part``
     - VDD
     - 0.481
     - 0.040
     - 0.601
     - 0.050
     - 0.3% at the workload
   * - ``cns_part``
     - VSS
     - 0.513
     - 0.043
     - 0.641
     - 0.053
     - 0.3% at the workload
   * - Both levels
     - VDD
     - 9.28
     - 0.774
     - 11.60
     - 0.967
     - 2% at 1.25 times
   * - Both levels
     - VSS
     - 9.05
     - 0.754
     - 11.32
     - 0.943
     - 2% at 1.25 times

Both levels stay well inside their shares. The summed drop at 1.25 times the workload's power is under half of the 2% on both rails.

Drop maps
---------

``make drop-maps`` draws one map per rail and level from the run's voltage file. The solver gives the voltage at every cell's supply terminal. Each pixel shows the worst drop of the terminals in it, on one scale for both rails of a level, and pixels between cells take the mean of their neighbours for up to three pixels. A macro has a single terminal in the file, so the macros are grey, and each partition on the top's maps carries a dot in the colour of its terminal's drop, with the drop in mV beside its name. Light grey marks parts of the die without cells, such as the routing margins. The red cross marks the worst terminal. Each map gives the run folder that it was drawn from, here that of run r21.

.. image:: ir_top_VDD.png
   :width: 480
   :alt: Static drop of VDD over the top in run r21, with the four partitions, the taps and the notch

.. image:: ir_top_VSS.png
   :width: 480
   :alt: Static drop of VSS over the top in run r21

On the top, the south taps feed the south strip. Its drop is about 2.1 mV in the median cell and stays under 3.4 mV in 99% of its cells on both rails, also at its east end beside the notch. It reaches 5.3 mV on VDD and 6.2 mV on VSS only in a few cells along the strip's north edge, under the partitions. The drop rises from west to east along the row of partitions. The terminals of ``u_part0`` to ``u_part3`` see 4.9, 6.9, 8.2 and 8.8 mV on VDD, and 4.7, 6.7, 8.0 and 8.5 mV on VSS, and the channels between the partitions follow the same rise, up to 8.3 mV (VDD) and 8.1 mV (VSS) at the north end of the channel between ``u_part2`` and ``u_part3``. The drop is highest at ``u_part3``, the partition farthest from the west taps, which shows that the row is fed mainly from those taps along the TopMetal2 straps, and the currents below confirm it.

The current file confirms this path. The table gives the current on the wires that cross each side of a partition. The file gives each segment's current without its direction, so each sum is an upper bound on the net flow. No top wire crosses a partition's south or north edge, because the top's TopMetal1 straps run only in the strip and the channels.

.. list-table:: Current across the partitions' sides, r21 (mA, estimate)
   :header-rows: 1

   * - Partition
     - VDD west
     - VDD east
     - VSS west
     - VSS east
   * - ``u_part0``
     - 143.8
     - 101.4
     - 141.5
     - 99.5
   * - ``u_part1``
     - 102.3
     - 61.5
     - 110.6
     - 67.0
   * - ``u_part2``
     - 68.3
     - 29.0
     - 67.0
     - 28.4
   * - ``u_part3``
     - 35.6
     - 9.7
     - 35.7
     - 11.7

``u_part0`` to ``u_part2`` each take 39 to 44 mA out of the eastward flow on TopMetal2, close to their 42.5 mA. ``u_part3`` receives about 36 mA from the west, and at most 9.7 mA (VDD) and 11.7 mA (VSS) across its east side, where the ring comes up from the notch's inner edges and down from the north edge. The path from the south taps past the notch therefore carries at most about a quarter of the east partition's current (23% on VDD, 28% on VSS), close to the share that the specification's power grid plan gives it, and the rest comes from the west taps.

The worst drop of the top, 8.80 mV on VDD and 8.54 mV on VSS, is at the terminal of ``u_part3`` itself, so the partition's own drop adds to it directly. The top's worst vias are stacks of single cuts from Metal1 to Metal5 in the northern rows of the strip, at (990.3, 544.3) um on VDD and (1856.3, 457.4) um on VSS, which carry 0.034 and 0.033 mA at 1.25 times the workload's current (see the tables below).

.. image:: ir_part_VDD.png
   :width: 480
   :alt: Static drop of VDD over the partition in run r21, with its SRAMs and feed points

.. image:: ir_part_VSS.png
   :width: 480
   :alt: Static drop of VSS over the partition in run r21

In the partition, the small squares are the 259 VDD and 270 VSS feed points. The drop is about 0.09 mV in the median cell and stays under 0.31 mV in 99% of the cells. It is highest in the rows beside the macros, toward the west, where most of the cells are placed. The worst place is local on each rail, at a clock buffer of the core clock's tree in the rows between the macro bands near (259, 862) um on VDD with 0.481 mV, and at the macros' clock buffers near (401, 1047) um on VSS with 0.513 mV. The east quarter, which holds few cells, stays under 0.34 mV.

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

In r21 none of the partition's 254,332 segments and vias, nor the top's 438,229, exceeds the bound. The worst ratios are 0.456 in the partition and 0.580 in the top, both on Metal1 segments of the VSS rails. The partition's worst lie in the row of the macros' clock buffers near y = 1047 um, and the top's in the logic rows of the strip. The tables list the ten worst wires and the ten worst vias of each level, with the currents at 1.25 times the workload's and the place in um. Widths under 0.44 um are those of cells' supply pins, where a segment runs from the rail into a cell.

.. csv-table:: Ten worst supply wires of the partition, r21 (estimate)
   :header: "Rank", "Net", "Layer", "Width (um)", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VSS, Metal1, 0.440, 0.0701, 0.1539, 0.456, "462.6, 1047.1"
   2, VSS, Metal1, 0.440, 0.0672, 0.1539, 0.437, "458.1, 1047.1"
   3, VSS, Metal1, 0.440, 0.0636, 0.1539, 0.413, "456.7, 1047.1"
   4, VDD, Metal1, 0.260, 0.0371, 0.0910, 0.408, "254.8, 1050.6"
   5, VDD, Metal1, 0.260, 0.0371, 0.0910, 0.408, "254.9, 1050.8"
   6, VSS, Metal1, 0.260, 0.0360, 0.0910, 0.396, "206.0, 865.6"
   7, VSS, Metal1, 0.260, 0.0360, 0.0910, 0.396, "206.1, 865.9"
   8, VDD, Metal1, 0.260, 0.0343, 0.0910, 0.377, "110.5, 22.6"
   9, VDD, Metal1, 0.260, 0.0343, 0.0910, 0.377, "110.6, 23.0"
   10, VDD, Metal1, 0.440, 0.0569, 0.1539, 0.370, "191.2, 884.5"

.. csv-table:: Ten worst supply vias of the partition, r21 (estimate)
   :header: "Rank", "Net", "Layer", "Cuts", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VSS, TopVia1, 20, 0.7771, 9.7948, 0.079, "396.4, 963.6"
   2, VSS, TopVia1, 20, 0.6851, 9.7948, 0.070, "396.4, 983.6"
   3, VDD, TopVia1, 20, 0.6117, 9.7948, 0.062, "59.0, 949.6"
   4, VDD, TopVia1, 20, 0.5329, 9.7948, 0.054, "59.0, 1009.6"
   5, VSS, TopVia1, 20, 0.5050, 9.7948, 0.052, "740.8, 963.6"
   6, VDD, TopVia1, 20, 0.4953, 9.7948, 0.051, "747.8, 949.6"
   7, VSS, TopVia1, 20, 0.4742, 9.7948, 0.048, "396.4, 943.6"
   8, VDD, TopVia1, 20, 0.4729, 9.7948, 0.048, "59.0, 929.6"
   9, VDD, TopVia1, 20, 0.4716, 9.7948, 0.048, "403.4, 969.6"
   10, VSS, Via4, 12, 0.0804, 1.6791, 0.048, "396.4, 563.2"

.. csv-table:: Ten worst supply wires of the top, r21 (estimate)
   :header: "Rank", "Net", "Layer", "Width (um)", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VSS, Metal1, 0.260, 0.0528, 0.0910, 0.580, "1638.8, 412.1"
   2, VSS, Metal1, 0.260, 0.0528, 0.0910, 0.580, "1639.0, 412.3"
   3, VSS, Metal1, 0.250, 0.0474, 0.0875, 0.542, "451.2, 275.8"
   4, VSS, Metal1, 0.250, 0.0460, 0.0875, 0.526, "2589.0, 215.2"
   5, VSS, Metal1, 0.250, 0.0459, 0.0875, 0.525, "2613.0, 222.8"
   6, VDD, Metal1, 0.260, 0.0466, 0.0910, 0.512, "1750.0, 461.0"
   7, VDD, Metal1, 0.260, 0.0466, 0.0910, 0.512, "1750.1, 461.2"
   8, VDD, Metal1, 0.260, 0.0462, 0.0910, 0.508, "996.4, 378.3"
   9, VDD, Metal1, 0.260, 0.0432, 0.0910, 0.475, "1802.9, 400.6"
   10, VDD, Metal1, 0.260, 0.0432, 0.0910, 0.475, "1803.0, 400.8"

.. csv-table:: Ten worst supply vias of the top, r21 (estimate)
   :header: "Rank", "Net", "Layer", "Cuts", "Current (mA)", "Bound (mA)", "Ratio", "Place (um)"

   1, VDD, Via4, 1, 0.0343, 0.1399, 0.245, "990.3, 544.3"
   2, VDD, Via3, 1, 0.0343, 0.1399, 0.245, "990.3, 544.3"
   3, VDD, Via2, 1, 0.0343, 0.1399, 0.245, "990.3, 544.3"
   4, VDD, Via1, 1, 0.0343, 0.1399, 0.245, "990.3, 544.3"
   5, VSS, Via4, 1, 0.0326, 0.1399, 0.233, "1856.3, 457.4"
   6, VSS, Via3, 1, 0.0326, 0.1399, 0.233, "1856.3, 457.4"
   7, VSS, Via2, 1, 0.0326, 0.1399, 0.233, "1856.3, 457.4"
   8, VSS, Via1, 1, 0.0326, 0.1399, 0.233, "1856.3, 457.4"
   9, VSS, Via4, 1, 0.0322, 0.1399, 0.230, "1776.3, 457.4"
   10, VSS, Via3, 1, 0.0322, 0.1399, 0.230, "1776.3, 457.4"

What the figures leave out
--------------------------

* The inside of the SRAMs. The solver draws each macro's current at its supply pins, so neither the drop nor the current density inside the macros is analysed. Their power rests on the kit's functional model and Liberty, as described above.
* Glitch power. The activity comes from a simulation without cell delays.
* Temperature and corners in the wiring. Power is computed at the typical corner with parasitics from the kit's nominal RC rules, which sign-off scales for the slow and fast corners. The drop uses the kit's nominal sheet and via resistances, with no increase for 125 C, and the electromigration check derates the limits to 125 C but uses the currents of the typical corner.
* Dynamic drop. The analysis is static, with the average power of the run, so the drop of a clock edge and the effect of decoupling capacitance are not analysed.
* The chip grid and the package. The ten taps are taken as ideal, so the chip grid's own drop must fit in what is left of the 2%.

Producing the reports
---------------------

``make pi-reports`` writes, for each level, the run's voltage and current files and solver logs, its report, the drop maps, a summary of the figures behind them and the electromigration tables into ``build/handoff/power/cns_part`` and ``build/handoff/power/cns_top``. It fails when a file is missing, when a voltage file's worst drop differs from the report's, or when a wire or via exceeds the bound. ``make drop-maps`` draws the four pictures of this page into ``doc/``. Both read ``build/signoff/cns_part`` and ``build/signoff/cns_top`` by default, and you can name other run folders with ``PI_PART_RUN`` and ``PI_TOP_RUN``:

.. code-block:: sh

   make pi-reports PI_PART_RUN=build/signoff/cns_part PI_TOP_RUN=build/signoff/cns_top

The map script marks the taps as the run fed each rail, which its report states. When a run was fed at the configuration's sources, the script draws those sources and fails if their number differs from the run's. Otherwise it draws the rail's pins from the run's layout.
