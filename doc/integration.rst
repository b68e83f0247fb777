Integration notes
=================

These notes are for you if you place Rodriguesa-CNS on a readout chip. The engine is delivered as the hardened top ``cns_top``, which contains four copies of the hardened partition ``cns_part`` and two output buffer macros. The interface document gives the behaviour at the ports, and the specification gives the architecture. This guide gives what the engine needs from your chip: supply, fill, clocks and resets, the timing at its ports, and access to scan and memory BIST.

These notes describe the main branch, which is release 2.0, the 150 MHz grade (commit 1c8e5a9, signed off in run r39), with three defects of the frame assembler and the TAP mended. The figures below (power, drop, decap, clock insertion, port timing and hand-off timing) come from run r53, the record run of commit 8408242, and each table names it. Run r53 passed the sign-off command at both levels, but the main branch is not a release. The partition's layout in run r53 is release 2.0's, and its figures equal those of run r38, release 2.0's record run at commit 4360eeb. A part of this grade also runs in a 133 MHz system, as the section Use in a 133 MHz system describes.

Views
-----

``make handoff`` builds the layout views of both levels and collects them in ``build/handoff/``. Once both levels have passed sign-off on that layout, ``make handoff-timing`` adds the timing set, which is the sign-off run's parasitics and the constraints for every mode and corner. It refuses a sign-off run whose layout or partition views differ from the ones handed off. ``manifest.txt`` and ``timing.txt`` give each file's SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``cns_top.gds`` (with the partitions and macros merged in), ``cns_part.gds``
   * - Abstract
     - ``cns_top.lef``, ``cns_part.lef``
   * - Timing
     - ``cns_top_slow.lib``, ``cns_top_typ.lib``, ``cns_top_fast.lib``, and the same for ``cns_part``
   * - Netlist
     - ``cns_top.v``, ``cns_part.v``, with the decap and spare cells and without the filler cells
   * - Spare cells
     - ``spares/cns_top_spares.csv``, ``spares/cns_part_spares.csv``, and a count by cell for each level
   * - Parasitics
     - ``cns_top_slow.spef``, ``cns_top_typ.spef``, ``cns_top_fast.spef``, and the same for ``cns_part``
   * - Constraints
     - ``constraints/cns_top_MODE_CORNER.sdc`` for the modes ``func``, ``shift`` and ``bist`` at the corners ``slow``, ``typ`` and ``fast``, and the same for ``cns_part``

Each Liberty view is written in a session with only its corner loaded, on that corner's extraction (the nominal one with sign-off's capacitance scale), from the flow's own constraints without their input drivers, so that no arc carries a driving cell's delay. Those constraints leave ``scan_en`` free, and in the partition ``bist_en`` too, so that the views keep every boundary arc. The timing model leaves out exceptions given with ``-to`` or ``-through``, such as the false path to the scan outputs in ``func`` and ``bist``, so it can be tighter than the block in those modes. The top's views time the partitions through the partitions' own views.

The SPEF files are the sign-off run's own extraction of the final layout, with the kit's RC rules and the capacitance 12% above nominal in the slow file and 12% below in the fast one. The flow's routed stages run the same extractor, with the same rules and scale, on their own layout, so the flow's setup slack at the slow corner on the final layout comes close to sign-off's. In run r53 the partition's final stage read 0.244 ns against sign-off's 0.253 ns, and the top's views stage 0.234 ns against 0.234 ns. The top's final stage can read less on the paths from ``scan_in[0]`` to ``scan_in[7]``, because the flow's constraints give the scan inputs of chains 0 to 7 1.0 ns more input delay than sign-off's, so that repair buffers their long wires to the partition's budget. In run r53 it read 0.218 ns on the path from ``scan_in[7]`` to ``u_part3``, where sign-off read 1.188 ns, and 0.23 ns on the median unit path that sets sign-off's worst slack of 0.234 ns. Up to release 1.0 the flow used the place-and-route tool's own extraction, unscaled, which read the partition's worst setup slack in ``func`` at the slow corner 0.194 ns better than sign-off, and not about 50 ps as these notes then said: 0.236 ns came from the capacitance scale and 0.047 ns from the via resistance, less 0.088 ns that the tool's extraction puts on the other side. For timing across both levels, read ``cns_top.v`` and ``cns_part.v`` with their SPEF files, each partition instance with its own path, as the flat timing check does.

Outline and pins
----------------

The top is an L, notched at its southeast corner for the link serializer. Keep the notch free of the engine's wiring, since the engine has no pins, straps or obstructions there. The ADC ports, ``clk``, ``rst_n``, the TAP and the test ports are on the west edge. The uplink is on the notch's west inner edge and the downlink on its north inner edge, so that both face the serializer. The top's signals use Metal1 to TopMetal1 and its supply grid Metal1 to TopMetal2, and the partitions use Metal1 to TopMetal1.

Power
-----

The engine takes its supply from the chip grid on TopMetal2 at ten taps, five per rail, three on the south edge and two on the west edge, none on the notch. Connect your grid to each tap over the tap's whole shape. In run r53 the engine draws 227.4 mW on the peak workload at the typical corner with ``clk`` at 6.666 ns, the four partitions included at 49.05 mW each, which is about 190 mA per rail at 1.2 V. This is the power while frames stream through every unit, from 10 to 69 us of the workload run.

.. list-table:: Supply taps on TopMetal2 (um, origin at the die's southwest corner)
   :header-rows: 1

   * - Rail
     - Edge
     - Centre
     - Width x height
   * - VDD
     - south
     - (560.76, 10.14), (1471.80, 10.14), (2382.84, 10.14)
     - 30.00 x 20.00
   * - VDD
     - west
     - (19.16, 1179.40), (19.16, 1755.40)
     - 38.32 x 26.00
   * - VSS
     - south
     - (560.76, 35.14), (1471.80, 35.14), (2382.84, 35.14)
     - 30.00 x 20.00
   * - VSS
     - west
     - (36.16, 1147.40), (36.16, 1723.40)
     - 72.32 x 26.00

A south tap is a 30 um length of the south supply ring. A west tap widens one TopMetal2 strap of the partition row to 26 um from the die edge to 30 um past the strap's west end, so the VSS taps reach further in than the VDD taps. The outer ring's TopMetal2 sides lie 0.14 um inside the south edge and 0.92 um inside the north edge. Where your TopMetal2 runs beside them for more than 50 um, keep it 5 um away or join it to the ring on the same rail, since the kit's rule TM2.bR asks 5 um beside a line wider than 5 um.

The specification limits the static drop to 2% of the supply per rail at 1.25 times the peak workload's power. Drop is linear in current, so this is 1.6% at the workload's own power, and the specification shares it as 1.3% for the top's grid and 0.3% for a partition's, both at the workload's own power. The engine's sign-off feeds each rail at the centres of its five taps as ideal supplies, and the drop that the chip grid adds up to the taps must fit in what the two levels leave. The figures below come from run r53, which feeds each partition at the points where the top's TopVia2 cuts land on the partition's TopMetal1 supply pins. They add the worst drop of each level, which is pessimistic, since the two worst places need not be on one path. In run r53 they are, because the top's worst place is the terminal of ``u_part3``, the partition farthest from the west taps. The power integrity guide gives the places, the drop maps and the electromigration figures.

.. list-table:: Static drop per rail and what is left for the chip grid (% of 1.2 V)
   :header-rows: 1

   * - Rail
     - Top, r53
     - Partition, r53
     - Both levels
     - Left at the workload's power (of 1.6)
     - Left at 1.25 times that power (of 2.0)
   * - VDD
     - 0.714 (8.57 mV)
     - 0.047 (0.57 mV)
     - 0.762
     - 0.838 (10.1 mV)
     - 1.048 (12.6 mV)
   * - VSS
     - 0.695 (8.34 mV)
     - 0.037 (0.45 mV)
     - 0.732
     - 0.868 (10.4 mV)
     - 1.085 (13.0 mV)

Fill and density
----------------

Both levels fill most free sites of their standard-cell rows with the kit's decoupling cells ``sg13g2_decap_8`` and ``sg13g2_decap_4``, placed as the last step before detailed routing and fixed there, so that the router sees them and Metal1 stays clean. The sites that they leave are filled with the kit's filler cells ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4`` and ``sg13g2_fill_8``. The GDS holds both kinds, and the netlists leave out the fillers. The power-integrity guide gives the decoupling capacitance of each level.

The decap leaves a reserve of sites free of decap for later changes: every site within 10 um of a spare cell, every site within 10 um along the row (and one row above and below) of a cell on a path with less than 0.5 ns of setup slack when the decap went in, and four sites at the end of every gap. Those sites hold fillers only, which a change may remove by name (``sg13g2_fill_*``). Never remove a decap cell in a metal-only change, and remove fillers by name only, since the placer's filler removal takes the decap with it.

.. list-table:: Decap and reserve in run r53
   :header-rows: 1

   * - Level
     - Decap cells
     - Free sites before the decap
     - Left free for fillers
     - Of them near spares or critical paths
   * - ``cns_part``
     - 29,283 ``decap_8``, 1,476 ``decap_4``
     - 291,379
     - 80,494 (27.6%)
     - 54,481
   * - ``cns_top``
     - 35,638 ``decap_8``, 2,897 ``decap_4``
     - 348,220
     - 87,159 (25.0%)
     - 39,069

The sites are counted when the decap goes in. The top's ECO stage later left out one ``decap_8`` cell where its repair took the sites, and the counts of cells are those of the final layouts.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes, on a regular grid over their standard-cell rows. Each cluster holds two each of ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_2`` and ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2`` and ``sg13g2_xor2_1``, and one resettable scan flip-flop ``sg13g2_sdfrbpq_1``. That mix covers the fixes this design's logic most often needs: a buffer or inversion, a gated enable, a select, a parity or compare bit, and one more register of state.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Grid pitch
     - Spare cells
     - Tie cells
   * - ``cns_part``
     - 28
     - 190 um
     - 364, about 1.9% of the level's cells
     - 112
   * - ``cns_top``
     - 48, in the south strip
     - 170 um
     - 624, about 1.8% of the top's own cells
     - 192

The pitch puts a cluster within about one pitch of Manhattan wire of any cell. Every gate input is tied low through one of the cluster's three ``sg13g2_tielo`` cells, at most eight inputs to a tie cell, and every gate output is open. The flip-flop's clock pin is on the core clock tree, its scan enable on ``scan_en``, and it sits in a core-domain scan chain, so it is timed and shifted like every other register. Its D input is tied low and its reset pin is tied high through the cluster's ``sg13g2_tiehi``, so that it adds no load to the reset tree, which has less than half a period inside the partition. The spare cells are fixed and kept from repair.

``make handoff`` writes the map of each level to ``build/handoff/spares/``: ``LEVEL_spares.csv`` gives each spare's instance, cell, cluster, position of its lower left corner in um and orientation, and ``LEVEL_spare_counts.txt`` the count by cell. To use a spare gate, take the nearest cluster from the map, move the gate's inputs from their tie net onto the signals, connect its output, and route the change in metal. To use the flip-flop, move its D input from the tie and connect its Q output where it is needed, keeping Q's connection to the next register's scan input so that the chain stays whole, and move its reset pin onto the nearest branch of the core reset if the register must be reset. Its clock needs no change. Then rerun the scan simulation, whose chain order does not change.

The map also has a column ``used``, which is ``yes`` for a gate whose output drives a net, a flip-flop whose Q reaches more than the next scan input, and a tie cell that drives a used spare. No spare is used on the main branch (run r53) or in release 2.0. In release 1.2 the top used 32 gates and 6 tie cells for engineering change 1.

Neither level has metal fill on any layer. The engine's sign-off runs the kit's DRC deck without its density rules, and it checks the SRAM macros only as the kit's black boxes. You must therefore add the metal fill over the engine and check density on the chip. Fill near the engine's wiring adds capacitance that the handed-off extraction does not hold.

Metal-only changes
------------------

Release 1.2 was release 1.1 with engineering change 1, the saturating status counters, made in metal only on the top: 32 spare gates in five clusters beside ``config_regs``, 71 nets routed again on Metal2 to Metal4, and every cell, the clock tree and every layer from Via4 up kept. Release 2.0 has that logic in its RTL, so its layout holds no change made in metal. The scripts of that change (``eco/eco1`` and ``scripts/eco``, with the gate-level change, the scratch routing, the DEF splice and the mask comparison) are in release 1.2's commit, and a change on release 2.0 starts from a copy of them. That change taught the following:

* The router moves the wires of nets that a change does not touch, and fixed wires do not stop it. Route on a scratch copy in which every other net's wiring is held as special wiring, and take only the touched nets' entries into the frozen DEF. The held wiring cannot be written back as special wiring, because the router's patches are narrower than a special wire may be, so drop it before writing the scratch DEF.
* Read the D-path slack before you choose clusters. With the downlink error counter's gates in a cluster 130 um from its flip-flops, a sum driven by a weak ``sg13g2_xnor2_1`` over 316 um took its slack from 1.905 to 0.474 ns at 133 MHz. Among its flip-flops, with a buffer driving the overflow to the far bits, it kept 0.882 ns.
* The router takes no partial route of a net, so a net that only gains a load is routed whole. Check the old wiring of each touched net first.
* A tie net that loses all its loads keeps only its driver, has no wire and no parasitics, and a timer that reports unannotated nets lists it. Sign-off's ``structure`` check passes this.
* The change gets its own sign-off configuration, which names the start layout in its ``[frozen]`` table and bounds the rerouted nets with a goal.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``clk``
     - 6.666 ns (150 MHz), or 7.518 ns (133 MHz) in a 133 MHz system
     - 50 ns
   * - ``adc0_clk`` to ``adc3_clk``
     - 15.625 ns (64 MHz)
     - 50 ns
   * - ``tck``
     - 100 ns (10 MHz)
     - 100 ns

All six clocks are asynchronous to each other, and you may bring them in with any phase. The ADC clocks may differ from each other by a small offset, which the engine absorbs by dropping a frame now and then. Every reset is active low, asserted asynchronously and released through a synchronizer in its own domain. The interface document, section Clocks and resets, gives what each reset clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``rst_n``
     - 64 ns
     - ``clk`` and the four ADC clocks
   * - ``adcN_rst_n``
     - 64 ns
     - ``clk`` and ``adcN_clk``
   * - ``trst_n``
     - 200 ns
     - ``tck``

At power-up, start the clocks, then hold every reset low for at least its minimum length. You may assert and release the resets in any order and at any time. Releasing ``rst_n`` starts a 256-cycle memory clear, and the engine then takes the next frame whose sync word arrives. The engine ignores ADC words, downlink bytes and TAP shifts while the logic behind them is in reset, and holds ``ul_valid`` low.

Clock insertion delay
---------------------

Your chip's clock tree must meet the engine's ``clk`` port about 2.62 ns ahead of the registers that face your logic at the slow corner, and about 1.11 ns ahead at the fast corner (2.49 and 1.08 ns in release 2.0, run r38). ``make clock-insertion`` breaks the delay down from the sign-off runs' netlists and extraction, with both levels timed flat, at both corners in ``func`` mode and without the 5% derates. The table gives run r53.

.. list-table:: Core clock insertion delay, run r53 (ns, without derates)
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
   * - Port ``clk`` to the top's root buffer (146 um on the way, on a 146 um net)
     - 0.079
     - 0.034
   * - Trunk, ``clk`` to ``u_part0/clk`` (5 cells, 2,519 um of wire, 381 um Manhattan)
     - 1.070
     - 0.447
   * - Trunk, ``clk`` to ``u_part1/clk`` (5 cells, 2,521 um of wire, 1,211 um Manhattan)
     - 1.071
     - 0.448
   * - Trunk, ``clk`` to ``u_part2/clk`` (5 cells, 2,379 um of wire, 2,042 um Manhattan)
     - 1.036
     - 0.455
   * - Trunk, ``clk`` to ``u_part3/clk`` (5 cells, 3,014 um of wire, 2,872 um Manhattan)
     - 1.054
     - 0.470
   * - Partition registers after its pin (8 to 9 cells), min
     - 1.398 to 1.405
     - 0.571 to 0.578
   * - Partition registers after its pin (8 to 9 cells), mean
     - 1.482 to 1.489
     - 0.618 to 0.626
   * - Partition registers after its pin (8 to 9 cells), max
     - 1.534 to 1.541
     - 0.672 to 0.680
   * - Partition boundary registers after its pin, mean
     - 1.466 to 1.474
     - 0.599 to 0.607
   * - Partition macro clock pins after its pin
     - 0.575 to 0.785
     - 0.231 to 0.398
   * - Partition macro lead over their registers
     - 0.705 to 0.909
     - 0.212 to 0.388
   * - Partition registers from ``clk``, min / mean / max
     - 2.441 / 2.542 / 2.604
     - 1.018 / 1.076 / 1.146
   * - Top registers other than port registers (14 cells), min / mean / max
     - 2.554 / 2.623 / 2.726
     - 1.068 / 1.111 / 1.154
   * - Top port registers, min / mean / max
     - 2.557 / 2.619 / 2.677
     - 1.094 / 1.112 / 1.135
   * - Top SRAM clock pins
     - 1.771 to 1.772
     - 0.735
   * - Top SRAM lead over their registers
     - 0.836 to 0.840
     - 0.373 to 0.379
   * - Skew of each partition's registers
     - 0.136
     - 0.102
   * - Skew of the top's registers on ``clk``
     - 0.172
     - 0.085
   * - Skew, partition boundary registers less the top registers facing them, between means
     - -0.143 to -0.097
     - -0.064 to -0.046
   * - Skew of the ``adc0_clk`` registers
     - 0.041
     - 0.024
   * - Skew of the ``adc1_clk`` registers
     - 0.038
     - 0.027
   * - Skew of the ``adc2_clk`` registers
     - 0.035
     - 0.018
   * - Skew of the ``adc3_clk`` registers
     - 0.045
     - 0.023
   * - Skew of the ``tck`` registers
     - 0.051
     - 0.047

Most of the delay sits inside the partitions. Each partition's register tree is 8 to 9 cells deep and takes about 1.48 ns at the slow corner from its ``clk`` pin to its registers. The partition's memories must be clocked about 0.8 ns ahead of their pin registers, and their branch, from a buffer at the middle of the four macros on the pin's own net, reaches them 0.58 to 0.79 ns after the pin. A branch started at the pin, as at the top, was tried and left out: the partition's routing then ended with 525 router markers, and the top's registers came later. The top's trunk reaches the four partition pins 1.04 to 1.07 ns after the port through five cells. The top balances its own registers, which the clock reaches 2.62 ns after the port on average, against the partitions' boundary registers, which it reaches 0.10 to 0.14 ns earlier.

In release 1.0 the top's output buffer macros took their branch from the clock port's own net, through a buffer placed at the macros 2.4 mm away, so that wire loaded the port, and the clock reached the root of the register tree 0.58 ns after the port with a slew of 0.96 ns. Their branch now starts with a buffer at the port and is repeated every 700 um. The trunk to the partitions still runs through the tree builder's H-tree, whose wire to each partition pin is 1.05 to 6.6 times the Manhattan distance (``u_part0`` takes 2,519 um of wire for 381 um), because the partitions are ordinary sinks of the core clock's tree. A trunk of its own along the channel under the row was not built, because the tree builder would have to leave the partition pins to it and the top's registers would have to be balanced against it again.

The clock stage builds the macro branches on placement estimates, so the routed lead can land far from the planned 0.8 ns. In run r32, which had no trim yet, the output buffer macros led their registers by 1.44 ns at the slow corner and the partition's macros by 0.51 to 0.67 ns. The ECO stage now measures the lead on the extracted wires of the routed layout and swaps the delay cells at the head of the macro trunk (specification, section Memories). In run r53 it read the output buffer macros' lead as 1.277 to 1.282 ns after routing, with ``sg13g2_dlygate4sd1_1`` at the head of the trunk, and brought it to 0.877 to 0.882 ns by swapping that cell for ``sg13g2_dlygate4sd3_1``. Sign-off's flat timing gives them 0.836 to 0.840 ns, as in the table. In the partition, whose layout is release 2.0's, the stage read 0.770 to 0.977 ns and left the trunk as it was, since one more delay cell would have given 0.541 to 0.750 ns. The partition's macros lead by 0.705 to 0.909 ns at the slow corner in sign-off, inside the accepted 0.6 to 1.0 ns.

Port timing
-----------

The port budgets count from the mean clock arrival at the engine's port registers, not from the clock pin. The first table gives the budgets as the constraints set them. A maximum input delay is the latest time after the clock edge at which the input is valid, and a maximum output delay is the part of the period that the receiver takes. Every minimum is 0, so the inputs must hold until the clock edge reaches the port registers.

.. list-table:: Budgets at the top's ports (ns, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``adcN_valid``, ``adcN_sync``, ``adcN_data``
     - ``adcN_clk``
     - 7.0
     -
   * - ``dl_valid``, ``dl_data``, ``ul_ready``
     - ``clk``
     - 3.0
     -
   * - ``ul_valid``, ``ul_data``
     - ``clk``
     -
     - 2.6
   * - ``tms``, ``tdi``
     - ``tck``
     - 40.0
     -
   * - ``tdo``
     - ``tck``
     -
     - 40.0
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 10.0 in ``shift``, 3.0 otherwise
     - 10.0 in ``shift``, not timed otherwise
   * - ``scan_in[13:10]``, ``scan_out[13:10]``
     - ``adc0_clk`` to ``adc3_clk``
     - as above
     - as above
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``tck``
     - as above
     - as above

The functional ports keep their budgets in the ``shift`` mode. The resets are asynchronous and reach every register within 7.0 ns, with no hold check. ``test_mode`` and ``scan_en`` are static in each mode. Inside the top, each partition leaves the top 3.0 to 4.97 ns of the core period at its pins, by port group, as the specification gives in section Boundary budgets. This matters to you only if you time both levels flat.

The second table gives the mean clock arrival at the top's registers of each clock, from the clock port, as the hand-off constraints of run r53 resolve it, and how far the farthest port register lies from that mean. Add the arrival to a budget to get the time at the engine's pins. The constraints files do this with the late arrival, 5% above the mean, for a maximum and the early arrival, 5% below it, for a minimum. At the slow corner, for example, the downlink must be valid 5.754 ns after a rising edge of ``clk`` at its pin (3.0 ns and the late arrival of 2.754 ns), and must hold until 2.492 ns after that edge.

.. list-table:: Clock arrival at the top's registers, run r53 (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Farthest port register from the mean, slow and fast
   * - ``clk``
     - 2.623
     - 1.660
     - 1.111
     - 0.065, 0.024
   * - ``adc0_clk``
     - 1.027
     - 0.661
     - 0.448
     - 0.017, 0.014
   * - ``adc1_clk``
     - 0.946
     - 0.605
     - 0.409
     - 0.018, 0.019
   * - ``adc2_clk``
     - 1.183
     - 0.758
     - 0.510
     - 0.018, 0.007
   * - ``adc3_clk``
     - 0.967
     - 0.621
     - 0.420
     - 0.015, 0.010
   * - ``tck``
     - 1.305
     - 0.837
     - 0.565
     - 0.020, 0.019

Timing constraints
------------------

Each constraints file holds one mode at one corner and sources nothing, so any timer reads it alone. The timer wrote it from the committed constraints of that mode, on the final netlist with that corner's views and the sign-off extraction, so every variable, loop and arrival is resolved to a number. Each port delay in a file is the budget plus the clock arrival of the table above at the file's own corner, late for the maximum and early for the minimum, and the file's header lists the arrivals it holds. Use a file at its own corner only, since its port delays hold that corner's clock arrivals.

A file carries the clocks as propagated clocks, the setup uncertainty of 0.225 ns and hold uncertainty of 0.05 ns, the 5% early and late derates on cells and nets with on-chip-variation analysis, the case analysis of the mode pins, the exceptions, and the drivers and loads of the ports. The reason for each exception is in the committed constraints. Set your timer to check recovery and removal at the asynchronous resets and the clock-gating checks, and to remove common clock path pessimism, as sign-off does. OpenSTA does all three by default.

.. list-table:: Files for one corner
   :header-rows: 1

   * - Level
     - Liberty
     - Netlist, parasitics and constraints
   * - ``cns_top``
     - the kit's cells and ``RM_IHPSG13_1P_256x32_c2_bm_bist`` at the corner, ``cns_part_CORNER.lib``
     - ``cns_top.v``, ``cns_top_CORNER.spef``, ``constraints/cns_top_MODE_CORNER.sdc``
   * - ``cns_part``
     - the kit's cells and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` at the corner
     - ``cns_part.v``, ``cns_part_CORNER.spef``, ``constraints/cns_part_MODE_CORNER.sdc``

The kit's views are the cells' ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` and the macros' ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``.

``make check-handoff-sdc`` reads only these files, in a fresh timer session for each level, mode and corner. It fails on any error or warning while reading, and it compares the worst setup and hold slack with those of the sign-off run, which must agree within 1 ps. ``make check-handoff-sdc-fault`` plants a clock period changed by 1% and a line that names no port in copies of one file, and passes only if the check fails both. Against the sign-off runs of run r53, all 18 cases, the typical corner included, agreed within 0.005 ps, so the figures below are those of sign-off and of the hand-off files alike.

.. list-table:: Worst slack from the hand-off files, run r53 (ns)
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``cns_top``
     - ``func``, ``bist``
     - 0.234
     - 0.277
     - 2.264
     - 0.081
   * - ``cns_top``
     - ``shift``
     - 0.978
     - 0.277
     - 4.013
     - 0.081
   * - ``cns_part``
     - ``func``, ``bist``
     - 0.253
     - 0.285
     - 1.067
     - 0.101
   * - ``cns_part``
     - ``shift``
     - 38.401
     - 0.285
     - 39.255
     - 0.101

Use in a 133 MHz system
-----------------------

A part of this grade runs in a 133 MHz system, with ``clk`` at 7.518 ns. The hand-off constraints files are written at the 150 MHz period of 6.666 ns, and you can time the engine with them in either of two ways:

* Use them as they are. In the ``func`` and ``bist`` files every setup check from ``clk`` to ``clk``, at the registers and at the ports of that clock, then has 0.852 ns more than the timer shows. The checks of the ADC clocks and ``tck`` do not change, and the ``shift`` files keep ``clk`` at 50 ns.
* Set the period of ``clk`` to 7.518 ns in each ``func`` and ``bist`` file yourself.

The crossings between ``clk`` and the ADC clocks and ``tck`` are bounded by ``set_max_delay``, and this bound does not gain with the period. The constraints derive it from the core period as the period less 0.666 ns, which gives 6.0 ns in the files, and run r53 meets it. The bound only has to keep the skew between the bits of a Gray code under one core period. A crossing that meets 6.0 ns therefore also holds at 7.518 ns, and you can keep 6.0 ns when you set the period yourself. The reset ports keep their bound of 7.0 ns, which does not follow the period.

Hold checks do not depend on the period, and the hold figures of section Timing constraints hold unchanged at 7.518 ns. The interface document gives the frame rules in ns at both clocks (sections Frame assembly and ADC rate tolerance). The power and drop figures of these notes were taken with ``clk`` at 6.666 ns.

Test
----

Scan has 15 chains, each in one clock domain, on ``scan_in[14:0]`` and ``scan_out[14:0]``. Shift at 20 MHz with ``test_mode`` and ``scan_en`` high. In ``test_mode`` every reset synchronizer passes its raw reset through, so hold the resets high while you shift. The longest chain takes 2,710 shift cycles (run r53). The chains include the spare flip-flops, one in each spare cluster.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out``)
     - Domain
     - Registers
   * - 0, 2, 4, 6
     - ``clk``, chain 0 of ``u_part0`` to ``u_part3``
     - 1,185 each
   * - 1, 3, 5, 7
     - ``clk``, chain 1 of ``u_part0`` to ``u_part3``
     - 1,184 each
   * - 8, 9
     - ``clk``
     - 2,710 and 2,709
   * - 10 to 13
     - ``adc0_clk`` to ``adc3_clk``
     - 457 each
   * - 14
     - ``tck``
     - 94

The memory BIST is run through the engine's own TAP, which is not part of the chip's boundary scan. Connect it behind the chip's TAP or bring it to pins, and write its IDCODE manufacturer field at integration if your chip needs one. The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE, after reset
     - 0001
     - 32 bits, 32'h1C5E_0001
   * - BIST_CTRL
     - 1000
     - 1 bit, START
   * - BIST_STATUS
     - 1001
     - 36 bits, read only: [0] done, [1] running, [35:2] fail bits 0 to 33
   * - BYPASS
     - 1111 and every other code
     - 1 bit

To run the BIST, keep ``rst_n`` high with ``clk`` running and load BIST_CTRL. Write START as 0 and then as 1, since a run starts on its rising edge. The engine finishes and sends the frames it holds, tests all 18 macros in about 10,300 core cycles, clears its memories and takes frames again. Load BIST_STATUS and read it until done is 1 and running is 0. A fail bit set to 1 names a faulty macro port. Fail bit 8p + k belongs to partition p, with k = 0 and 1 for ports A and B of ``u_coef0``, 2 and 3 for ``u_coef1``, 4 and 5 for ``u_coef2``, and 6 and 7 for ``u_notch``. Fail bits 32 and 33 belong to ``u_obuf0`` and ``u_obuf1``.
