Integration notes
=================

These notes are for you if you place Rodriguesa-CNS on a readout chip. The engine is delivered as the hardened top ``cns_top``, which contains four copies of the hardened partition ``cns_part`` and two output buffer macros. The interface document gives the behaviour at the ports, and the specification gives the architecture. This guide gives what the engine needs from your chip: supply, fill, clocks and resets, the timing at its ports, and access to scan and memory BIST.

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
     - ``cns_top.v``, ``cns_part.v``, without the fill cells
   * - Parasitics
     - ``cns_top_slow.spef``, ``cns_top_typ.spef``, ``cns_top_fast.spef``, and the same for ``cns_part``
   * - Constraints
     - ``constraints/cns_top_MODE_CORNER.sdc`` for the modes ``func``, ``shift`` and ``bist`` at the corners ``slow``, ``typ`` and ``fast``, and the same for ``cns_part``

Each Liberty view is written in a session with only its corner loaded, from the flow's own constraints without their input drivers, so that no arc carries a driving cell's delay. Those constraints leave ``scan_en`` free, and in the partition ``bist_en`` too, so that the views keep every boundary arc. The timing model leaves out exceptions given with ``-to`` or ``-through``, such as the false path to the scan outputs in ``func`` and ``bist``, so it can be tighter than the block in those modes. The top's views time the partitions through the partitions' own views.

The SPEF files are the sign-off run's own extraction of the final layout, with the kit's RC rules and the capacitance 12% above nominal in the slow file and 12% below in the fast one. They are not the router's extraction, which the flow uses. On the partition in ``func`` mode at the slow corner, the router's extraction gives about 50 ps more setup slack and about 80 ps less hold slack than sign-off. For timing across both levels, read ``cns_top.v`` and ``cns_part.v`` with their SPEF files, each partition instance with its own path, as the flat timing check does.

Outline and pins
----------------

The top is an L, notched at its southeast corner for the link serializer. Keep the notch free of the engine's wiring, since the engine has no pins, straps or obstructions there. The ADC ports, ``clk``, ``rst_n``, the TAP and the test ports are on the west edge. The uplink is on the notch's west inner edge and the downlink on its north inner edge, so that both face the serializer. The engine routes signals on Metal1 to TopMetal2, and the partitions use Metal1 to TopMetal1.

Power
-----

The engine takes its supply from the chip grid on TopMetal2 at ten taps, five per rail, three on the south edge and two on the west edge, none on the notch. Connect your grid to each tap over the tap's whole shape. The engine draws 225.6 mW on the peak workload at the typical corner, the four partitions included, which is about 188 mA per rail at 1.2 V. This is the power while frames stream through every unit, from 10 to 69 us of the workload run.

.. list-table:: Supply taps on TopMetal2 (um, origin at the die's southwest corner)
   :header-rows: 1

   * - Rail
     - Edge
     - Centre
     - Width x height
   * - VDD
     - south
     - (560.76, 11.14), (1471.80, 11.14), (2382.84, 11.14)
     - 30.00 x 20.00
   * - VDD
     - west
     - (19.16, 1115.14), (19.16, 1691.14)
     - 38.32 x 26.00
   * - VSS
     - south
     - (560.76, 35.14), (1471.80, 35.14), (2382.84, 35.14)
     - 30.00 x 20.00
   * - VSS
     - west
     - (36.16, 1083.14), (36.16, 1659.14)
     - 72.32 x 26.00

A south tap is a 30 um length of the south supply ring. A west tap widens one TopMetal2 strap of the partition row to 26 um from the die edge to 30 um past the strap's west end, so the VSS taps reach further in than the VDD taps.

The specification limits the static drop to 2% of the supply per rail at 1.25 times the peak workload's power. Drop is linear in current, so this is 1.6% at the workload's own power, and the specification shares it as 1.3% for the top's grid and 0.3% for a partition's, both at the workload's own power. The engine's sign-off feeds each rail at the centres of its five taps as ideal supplies, and the drop that the chip grid adds up to the taps must fit in what the two levels leave. The figures below come from run r21, the release run of ``make signoff`` at commit d2bb51a, which feeds each partition at the points where the top's TopVia2 cuts land on the partition's TopMetal1 supply pins. They add the worst drop of each level, which is pessimistic, since the two worst places need not be on one path. The power integrity guide gives the drop maps and the electromigration figures.

.. list-table:: Static drop per rail and what is left for the chip grid (% of 1.2 V)
   :header-rows: 1

   * - Rail
     - Top, r21
     - Partition, r21
     - Both levels
     - Left at the workload's power (of 1.6)
     - Left at 1.25 times that power (of 2.0)
   * - VDD
     - 0.733 (8.80 mV)
     - 0.040 (0.48 mV)
     - 0.774
     - 0.826 (9.9 mV)
     - 1.033 (12.4 mV)
   * - VSS
     - 0.712 (8.54 mV)
     - 0.043 (0.51 mV)
     - 0.754
     - 0.846 (10.1 mV)
     - 1.057 (12.7 mV)

Fill and density
----------------

Both levels fill every free site of their standard-cell rows with the kit's filler cells ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4`` and ``sg13g2_fill_8``. The GDS holds them, and the netlists leave them out. No decoupling cells are placed, because placed after routing they break the Metal1 spacing rule.

Neither level has metal fill on any layer. The engine's sign-off runs the kit's DRC deck without its density rules, and it checks the SRAM macros only as the kit's black boxes. You must therefore add the metal fill over the engine and check density on the chip. Fill near the engine's wiring adds capacitance that the handed-off extraction does not hold.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``clk``
     - 7.518 ns (133 MHz)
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

The functional ports keep their budgets in the ``shift`` mode. The resets are asynchronous and reach every register within 7.0 ns, with no hold check. ``test_mode`` and ``scan_en`` are static in each mode. Inside the top, each partition keeps 3.3 ns of the core period for its own side of the boundary and leaves 4.0 ns to the top, which matters to you only if you time both levels flat.

The second table gives the mean clock arrival at the port registers, from the clock port to the registers, and how far the farthest port register lies from that mean. Add the arrival to a budget to get the time at the engine's pins. The constraints files do this with the late arrival, 5% above the mean, for a maximum and the early arrival, 5% below it, for a minimum. At the slow corner, for example, the downlink must be valid 6.647 ns after a rising edge of ``clk`` at its pin (3.0 ns and the late arrival of 3.647 ns), and must hold until 3.300 ns after that edge.

.. list-table:: Clock arrival at the top's port registers, run r21 (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Farthest register from the mean, slow and fast
   * - ``clk``
     - 3.474
     - 2.138
     - 1.385
     - 0.067, 0.036
   * - ``adc0_clk``
     - 1.015
     - 0.651
     - 0.440
     - 0.007, 0.007
   * - ``adc1_clk``
     - 1.091
     - 0.701
     - 0.471
     - 0.017, 0.010
   * - ``adc2_clk``
     - 0.958
     - 0.616
     - 0.419
     - 0.013, 0.013
   * - ``adc3_clk``
     - 0.901
     - 0.572
     - 0.377
     - 0.018, 0.017
   * - ``tck``
     - 1.236
     - 0.809
     - 0.562
     - 0.011, 0.007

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

``make check-handoff-sdc`` reads only these files, in a fresh timer session for each level, mode and corner. It fails on any error or warning while reading, and it compares the worst setup and hold slack with those of the sign-off run, which must agree within 1 ps. ``make check-handoff-sdc-fault`` plants a clock period changed by 1% and a line that names no port in copies of one file, and passes only if the check fails both. Against the sign-off runs of run r21, all 18 cases agreed within 0.001 ps, so the figures below are those of sign-off and of the hand-off files alike. The typical corner agreed as well.

.. list-table:: Worst slack from the hand-off files, run r21 (ns)
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``cns_top``
     - ``func``, ``bist``
     - 1.037
     - 0.256
     - 3.147
     - 0.071
   * - ``cns_top``
     - ``shift``
     - 1.801
     - 0.256
     - 4.836
     - 0.071
   * - ``cns_part``
     - ``func``, ``bist``
     - 0.058
     - 0.290
     - 1.906
     - 0.096
   * - ``cns_part``
     - ``shift``
     - 38.196
     - 0.290
     - 39.206
     - 0.096

Test
----

Scan has 15 chains, each in one clock domain, on ``scan_in[14:0]`` and ``scan_out[14:0]``. Shift at 20 MHz with ``test_mode`` and ``scan_en`` high. In ``test_mode`` every reset synchronizer passes its raw reset through, so hold the resets high while you shift. The longest chain takes 2,295 shift cycles.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out``)
     - Domain
     - Registers
   * - 0, 2, 4, 6
     - ``clk``, chain 0 of ``u_part0`` to ``u_part3``
     - 1,171 each
   * - 1, 3, 5, 7
     - ``clk``, chain 1 of ``u_part0`` to ``u_part3``
     - 1,170 each
   * - 8, 9
     - ``clk``
     - 2,295 each
   * - 10 to 13
     - ``adc0_clk`` to ``adc3_clk``
     - 457 each
   * - 14
     - ``tck``
     - 91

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

To run the BIST, keep ``rst_n`` high with ``clk`` running and load BIST_CTRL. Write START as 0 and then as 1, since a run starts on its rising edge. The engine finishes and sends the frames it holds, tests all 18 macros in about 10,300 core cycles (77 us), clears its memories and takes frames again. Load BIST_STATUS and read it until done is 1 and running is 0. A fail bit set to 1 names a faulty macro port. Fail bit 8p + k belongs to partition p, with k = 0 and 1 for ports A and B of ``u_coef0``, 2 and 3 for ``u_coef1``, 4 and 5 for ``u_coef2``, and 6 and 7 for ``u_notch``. Fail bits 32 and 33 belong to ``u_obuf0`` and ``u_obuf1``.
