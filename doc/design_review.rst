Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it and who worked concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows R13 to R18 come from a second reading of the plan, and rows S1 to S6 from the review of the plan for release 1.1 (spare cells, decoupling, repair that sees sign-off's parasitics, the extra DRC rules on the top and the clock insertion delay). Rows E1 to E4 come from the review of the plan for release 1.2, engineering change 1 made in metal only on the release 1.1 top. Rows G1 to G5 come from the review of the plan for release 2.0, the 150 MHz grade, after a trial of release 1.2's RTL and testbench at 6.666 ns; a row whose run comes with the timing closure of that release says so. Rows H1 to H4 come from the review of the closure changes of release 2.0 (the configuration register stage, the macro lead trim, the budgets split again and the placement of the partition). Rows F1 to F5 come from the review of the frame path mends after release 2.0 (the sixteenth words held for dispatch, the arrival record taken over by a cut-short input frame, the held sync word dropped when it is early, and the drop that ends as a frame opens), by a reviewer who simulated each case. Runs named ``bench:NAME`` are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Protection flags set as words arrive judge the first words of frame n+1 against m[n-1] and the rest against m[n], and the split moves with the ADC clock phases.
     - serious
     - All channels of a frame are judged against m[n-1] once the frame is complete (two cycles in the latency budget).
     - bench:median (case median_step, exact against the reference model)
   * - R2
     - A correlated step larger than the protection threshold protects all 64 channels, the median freezes at its old value, and the noise passes uncorrected.
     - serious
     - The unprotected channels are counted first. Below the configured minimum (default half of the available channels) the search runs over all available channels and the header's fallback flag is set.
     - bench:median (case step3thr), bench:workload
   * - R3
     - A configuration write to an active coefficient is overwritten by that word's own LMS write-back, and a back-to-back fallback load outruns the free port B cycles.
     - serious
     - A write to an active word takes that word's write-back slot and skips its update. Other writes go through a four-entry write buffer into free port B cycles, with a stated sustained rate, and a write to a full buffer is dropped and counted.
     - bench:config
   * - R4
     - A reset of one side of an ADC FIFO, a stopped ADC clock or a small frequency offset pairs a port with the wrong frames for good, and a Gray pointer jump can read stale words as valid.
     - serious
     - Either reset clears the whole FIFO. A port drops input until its first sync word. A FIFO holding 17 or more words drops its oldest frame, and a port missing for 67 cycles is absent for the frame.
     - bench:resets, bench:adc_faults
   * - R5
     - Scan shift through the reset synchronizers and the partition reset register clears every partition flip-flop.
     - serious
     - In ``test_mode`` each reset synchronizer and the partition reset register pass the raw reset through.
     - Scan shift simulation through every chain at both levels, on the final netlists (``make scan-sim-part scan-sim-top``, passing with the r13 and r15 layouts)
   * - R6
     - BIST while the engine runs changes BIST_EN next to functional accesses, which the macro forbids and no model checks.
     - serious
     - The sequencer drains and holds the engine, leaves an idle cycle on each side of every BIST_EN change, and the partitions clear their memories afterwards.
     - bench:bist and bench:memfault, with the assertion in every SRAM wrapper, and the netlist BIST simulation on the final netlists
   * - R7
     - The notch cuts the south taps' path to the east partition, and with 1.0% for the top the drop came to 0.92 to 1.08%.
     - serious
     - Drop shared as 1.3% for the top and 0.3% for the partition, dense TopMetal2 over the row, wide west rings and west taps.
     - Sign-off ir at both levels with the ten taps as sources (r13 0.034%, r15 0.73%), and the electromigration script
   * - R8
     - With no full-adder cell, a resolved 64-input count, an add and a compare reach 8.4 to 9.2 ns against 7.518 ns.
     - serious
     - One carry-save tree over the candidate bits, the count below and the negated rank, resolving only the sign.
     - Placed timing of the median loop at the slow corner (+1.02 ns in r04, recorded with r01), and sign-off slack in r15
   * - R9
     - The macros ask for up to 1.02 ns of hold, and over 900 macro pins failed hold by up to 0.75 ns.
     - serious
     - The macros' clock pins are clocked about 0.8 ns ahead of their pin registers, with two delay cells a pin as the fallback.
     - Sign-off hold at the slow and fast corners in ``func`` and ``bist`` (r13 +0.062 ns, r15 +0.074 ns)
   * - R10
     - Utilization counted over the whole L gave 33% at the top instead of 54%.
     - serious
     - The channels are routing channels with soft blockages, and the top's utilization counts its own cells and macros over the south strip.
     - The floorplan check in CI
   * - R11
     - The channel beneath the partitions was 40 um, not under 40 um.
     - minor
     - 36 um.
     - The floorplan check in CI
   * - R12
     - The two notch sections run in series, so their row of the latency budget needs 9 cycles, not 7.
     - minor
     - Latency budget corrected to 105 cycles.
     - bench:workload, figure latency_cycles
   * - R13
     - A port that stops or is reset after its sync word never completes its frame, so the frame never completes and one dead port silences all 64 channels.
     - serious
     - A port is also absent when its sixteenth word has not arrived 67 cycles after its sync word, when a sync word arrives early, or when its FIFO is reset in mid-frame. Its words are discarded up to its next sync word.
     - bench:adc_faults (clock stopped in mid-frame), bench:resets
   * - R14
     - When the receiver holds the uplink off longer than the buffer lasts, discarding single entries shifts the channel order of every later frame until reset.
     - serious
     - A frame is accepted only if the buffer has room for all of it at its first entry. Otherwise the whole frame is discarded and counted, and the header's frame number shows the gap.
     - bench:backpressure
   * - R15
     - An ADC reset reaches the FIFO's core side asynchronously and can change its pointers just before a clock edge while the frame assembler runs, corrupting or stalling all four ports.
     - serious
     - The core side sees an ADC reset only through a two-flop synchronizer, as a synchronous clear, and the port's open frame is discarded.
     - bench:resets (ADC reset swept over the cycles of a word's crossing)
   * - R16
     - The partitions cannot tell a missing sample, so the filters of an absent port adapt to invalid data for as long as the port is away.
     - serious
     - Each sample carries an absent flag. For an absent sample the words are written back unchanged, the pending update is dropped, and the output is 16'h8000.
     - bench:adc_faults
   * - R17
     - Active coefficients written before the ADC ports start wait for a write-back slot that never comes, and later writes are dropped.
     - serious
     - With no frame in the partition, and after the memory clear, writes to active words go straight through port B.
     - bench:config (active words written before the ADC ports start)
   * - R18
     - The partition held ``bist_en`` at 1 by case analysis in ``bist`` mode, and its timing views were written with ``scan_en`` and ``bist_en`` at 0, so no transition of ``bist_en`` into the partition was timed in any mode at either level, although it switches at 133 MHz with one idle cycle on each side.
     - serious
     - ``bist_en`` is timed as data in ``bist`` mode with the port budget. The flow and the timing views use a ``flow`` mode that leaves the mode pins free, so every boundary arc is in the views. ``bist_en`` is registered at the partition's edge (``u_bist/en_q``), and the kit's Liberty has no check at the macros' BIST_EN pins, so the idle cycles are held by the delay line and checked by the memory models at the pins.
     - Flat timing, mode ``bist``, in run r21 of ``make signoff`` at commit d2bb51a with the sign-off extraction, worst path from ``u_bist_sequencer/bist_en`` through ``u_partN/bist_en`` to ``u_partN/u_bist/en_q`` (setup and hold at the slow corner, then at the fast corner, ns): u_part0 +3.520, +2.682, +5.866, +0.979; u_part1 +4.241, +2.099, +6.169, +0.727; u_part2 +4.766, +1.669, +6.374, +0.560; u_part3 +5.518, +1.086, +6.624, +0.365. Latest arrival at a BIST_EN pin 4.195 ns (slow) and 1.755 ns (fast). Sign-off's top run times each ``u_partN/bist_en`` in every mode (``scripts/timing/boundary_pins.py``, run r17).
   * - S1
     - A spare flip-flop with its clock tied is an unclocked register, which the placed check and sign-off's ``constrained`` check reject, and the floorplan check fails a plain flip-flop and a scan flip-flop outside the chains alike.
     - serious
     - Each spare cluster's flip-flop is a scan flip-flop on the core clock, joined to the tree, with its scan enable on ``scan_en``. It is created before the chains are stitched, so it sits in a core-domain chain. Its D input is tied low and its reset tied high, so that it keeps the reset tree's loads as they were. No own check was changed.
     - Run r23: the placed check, both floorplan checks (every scan register in a chain), the scan simulation of every chain, sign-off's ``constrained``, ``structure``, ``equiv``, ``rtl`` and ``lvs`` at both levels, with the spares in.
   * - S2
     - Decap cells are of the placer's spacer class. The eco stage's detailed placement refuses placed spacers, and removing the fillers removes the decap too, which put back after routing breaks Metal1 spacing.
     - serious
     - Decap goes in as the last step before detailed routing, fixed, with a reserve of free sites near the spares and along paths under 0.5 ns of slack. Around each legalization the eco stage lifts the decap out and puts each cell back where its sites are still free, before that round's routing, so every decap cell stands where the routing saw it. The final stage adds fillers only.
     - Run r23: no placement warning or error about spacers or sites in any stage's log, and sign-off's ``drc`` (rule M1.b among them) clean at both levels.
   * - S3
     - Reading sign-off's SPEF back into the flow cannot work inside ``make``: a clean build has none, and one from an older layout is wrong.
     - serious
     - The flow runs OpenROAD's extractor on each routed stage's own DEF with the kit's nominal rules, as sign-off does, and gives each corner sign-off's capacitance scale (1.12 slow, 0.88 fast). No sign-off output is read.
     - Run r23: the flow's final slack against sign-off's at each level, mode and corner, within 30 ps (``runs/r23-release-1.1.rst``).
   * - S4
     - The records disagreed on the flow-to-sign-off slack gap: one put it on the capacitance scale, another said the router's extraction reads only about 50 ps more than sign-off, and the flow times one merged mode.
     - serious
     - The gap was split by cause on the 1.0 layouts, with both parasitic sets and each sign-off mode, and the wrong record was corrected.
     - ``make slack-gap`` on the 1.0 layouts (``runs/r23-release-1.1.rst``).
   * - S5
     - The extra DRC deck's time was to be set from the 1.0 layout, but the decap about doubles the devices in the top, and the deck's time follows them.
     - moderate
     - The top's time-outs are tripled with ``patience`` and the extra rules are run on the 1.1 layouts.
     - Run r23, whole runs without ``--release`` at both levels, with each deck's time.
   * - S6
     - The top's output buffer macros hung their clock branch on the clock port's net, so 2.4 mm of wire loaded the port, and every core-clock register of the top arrived 0.58 ns late before the tree's first buffer.
     - moderate
     - The branch starts with a buffer at the port and is repeated every 700 um. The partitions keep their branch on the pin's net, where the register tree's depth, not the branch, sets the latency.
     - ``make clock-insertion`` in run r23, against run r22's figures.
   * - E1
     - The layout stage removes and reroutes the touched nets with the router's normal layer range, or with a top layer lowered for the change. Either way shapes on Metal5 and above, neighbouring nets or the clock wiring can change, and a frozen table that holds only the cell figures passes such a layout. The top's hold margin is 69 ps.
     - serious
     - The stage routes the touched nets alone on a scratch copy in which every other net's wiring is held as special wiring, on Metal2 to Metal4, and splices only their DEF entries into release 1.1's DEF. The frozen table keeps base layers, clock tree, ports, pins, pin order and outline, and holds Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. A goal holds the rerouted nets to the 71 that the change names. Every touched net is routed whole, since the router takes no partial route of a net.
     - Run r25: sign-off's ``frozen`` (12 items) and ``goals`` on ``cns_top_eco1``; the splice's check that the other 26,453 net entries are byte for byte release 1.1's; ``make eco1-masks`` (Metal1 to Metal4 and Via1 to Via3 changed, nothing from Via4 up, and a square planted on Metal5 fails it); fast-corner hold before and after in ``runs/r25-release-1.2.rst``.
   * - E2
     - A direct mapping of each patched counter (a 7-bit sum and a mux on every bit) needs 18 MUX2, and a cluster holds one, so 18 clusters over 3 mm of strip.
     - serious
     - Frames dropped gates its increment with "not all ones"; the other two counters OR an overflow term (old bit 5 set and the sum's bit 5 clear, since an increment is at most 4) into bits 0 to 4, and bit 5 becomes the sum's bit 5 OR the old bit 5. 32 gates in five clusters (c13, c14, c15, c28, c30) within 250 um of the counters. The downlink error counter, with the least slack (1.905 ns), takes the cluster among its flip-flops, and buffers of the clusters drive the overflow to the far bits.
     - Run r25: ``equiv`` against the patched RTL through the unchanged synthesis script, ``rtl``, the saturation tests in ``bench`` and ``gatesim`` on the changed netlist, and the counters' D-path slack (0.882 ns at worst).
   * - E3
     - Antenna repair after the change inserts diodes, which are added cells and break the base layers.
     - moderate
     - No repair is run. The router's own antenna check finds no violation on the changed nets, so no jumper was needed.
     - Run r25: ``antenna`` and ``frozen`` (no cell added) on ``cns_top_eco1``.
   * - E4
     - A configuration named ``cns_top_eco1`` that includes ``cns_top.limits.toml`` was thought to fail the lock check, which reads each configuration's own limits file.
     - none
     - Not a fault. The configuration includes the top's locked limits and a shared file of the top's modes, ports, power and crossings, which ``cns_top.toml`` includes too.
     - Run r25: ``lock`` on ``cns_top_eco1``, and in CI.
   * - G1
     - The frame window is 67 core cycles (504 ns at 133 MHz). At 6.666 ns a port's sixteenth word comes 468.75 ns (70.3 cycles) after its sync word, so every port is absent in every frame.
     - serious
     - The window counts ADC time: a port's sync word is taken until another port of the frame has received its fifteenth word (437.5 ns after that port's sync word), with 127 cycles as a last limit, and a port that has started is absent only after 12 cycles without a word. The specification lists every rule that counts core cycles with its time at both clocks.
     - The bench at 6.666 ns in sign-off, and its workload, resets, ADC fault, configuration, settings and writes runs at 7.518 ns (``make bench-133``); release 1.2's assembly fails ``make frame-phases`` at both clocks and the bench at 6.666 ns.
   * - G2
     - With a 76-cycle window the resets run fails at 6.666 ns only: after ``adc1_rst_n`` alone port 3 skips input frame 28, and after ``adc2_rst_n`` port 0 skips one. Release 1.2's assembly also drops frames this way at 7.518 ns when the ports are far apart in phase.
     - serious
     - A late port can hold a frame open only until another port of it has received its fifteenth word, which keeps out a sync word of the next sample period, and the 17-word frame-behind rule is judged when a frame ends, not after the wait for a frame register half. A port that drops its oldest frame still takes its next sync word into the frame. The specification works the phases and the FIFO crossing through (section Frame phases).
     - ``make frame-phases``: 400 random phase sets at each clock with one port's receiver reset in each; bench:resets at both clocks.
   * - G3
     - Sixteen back-to-back fallback writes to one partition drop none at 6.666 ns, since port B has 11 idle cycles a frame instead of 2.5, and the configuration run fails on its "at least one dropped" check. The design is right and the bench's expectation is tied to 133 MHz.
     - serious
     - The bench's expected drop counts come from the clock and the write buffer's drain, or its stimulus fills the buffer at both clocks.
     - bench:config and bench:settings at 6.666 ns in sign-off and at 7.518 ns (``make bench-133``), and at both clocks on the delay copy; each changed check fails on a copy whose write buffer never fills (``make bench-fails``, run r30).
   * - G4
     - The settings run sends a NOTCH write when a frame's first data word is on the uplink and fails if any port has delivered the next frame. At 7.518 ns that leaves about 7 cycles for added latency, so pipeline stages within the 120-cycle bound would fail it at 133 MHz only, after the bench is held.
     - serious
     - The bench's timing checks are timed from the ADC side or from the specified bound.
     - ``make bench-delay``: the whole bench at both clocks on a scratch copy of the RTL with 10 cycles added on the partition outputs, 12 of 12 runs passing at each (run r30); the NOTCH check fails on a copy that applies NOTCH a frame late (``make bench-fails``).
   * - G5
     - The crossings' ``set_max_delay`` of 7.0 ns between ``clk`` and the ADC clocks and ``tck`` exceeds the 6.666 ns period, so two successive Gray codes can be in flight at once and a full or empty flag can be wrong. The locked limits set no bound, so sign-off passes it.
     - moderate
     - The bound is derived from the core period constant in the constraints, with its margin and reason beside it.
     - ``sdc``, ``constrained`` and ``exceptions`` in the early runs of both levels at 150 MHz in CI; ``crossings``, ``constrained`` and ``exceptions`` pass in the whole run r32 of the 150 MHz layouts.
   * - H1
     - The ECO stage's lead trim can lower a macro's clock lead but raise it only by swapping a delay cell that the trunk already has. A partition trunk built with none, with the lead of run r32 (0.508 to 0.668 ns), is left below the accepted 0.6 ns, and no check fails on it.
     - moderate
     - ``make clock-insertion`` fails when any macro's nominal lead at the slow corner lies outside 0.6 to 1.0 ns. It fails on run r32's layouts and passes on run r36's (0.705 to 0.909 ns).
     - ``clock-insertion`` among the own checks of every whole run from run r39 on.
   * - H2
     - Nothing fails when the top takes more than its share of a partition budget, since sign-off times the top against the partition's timing view. Run r36 gave SIGNOFF PASS at both levels with the top at 4.808 ns of the 4.8 ns ``scan_in`` budget.
     - moderate
     - ``make boundary-budget`` compares every pin's top share and partition room with the budgets of ``signoff/cns_part.toml`` in ``func`` and ``bist`` and fails on a side without margin. It is an own check of ``make signoff``, and it fails on run r36's layouts. The scan inputs that feed the partitions get 1.0 ns more input delay in the flow, so that repair buffers them to the budget.
     - ``boundary-budget`` among the own checks from run r39 on; run r38's table.
   * - H3
     - The specification's table of boundary budgets still gave ``smp_*`` 3.9 ns and ``med_*`` 4.85 ns after the constraints had moved them to 4.3 and 4.95 ns.
     - minor
     - The table is given again from the release run's layouts with the budgets of the constraints.
     - The specification, section Boundary budgets.
   * - H4
     - The integration notes gave the longest scan chain as 2,311 registers, but the configuration stage's 428 registers lengthen the core chains.
     - minor
     - The chain table is given again from the release build's chain file.
     - The integration notes, section Test; ``scan-sim-top``.

   * - F1
     - The fast port bench's case that breaks port 1's input frames 8 and 20 with a sync word in place of word 1 expects two frames alone and two absences. At 7.518 ns the input frame now waits at its FIFO head for a free register half until the cut arrives, and is discarded unread as the interface document states, so the case fails there and ``make unit-benches`` fails.
     - moderate
     - The case checks the stated outcome of the old stimulus at 7.518 ns, and a new case with a pause of all ADC clocks before each break makes port 1 absent at both clocks, so the rule that a port absent from the last frame never drops is still tested at both.
     - ``fast_port_tb``, cases "port 1 early sync words" and "after a pause".
   * - F2
     - The interface document's table of waits from a frame's last FIFO read to its slot 0 still gave run r42's 53 to 66 cycles, and its text said a frame can wait for the frame before it to be dispatched. On the mended RTL every measured wait is at most 21 cycles.
     - minor
     - The table and text are given again from run r46.
     - Run record r46; interface document, ADC rate tolerance.
   * - F3
     - The specification's Schedule gave a wait of 47 and 49 cycles for a free register half after a port's reset, release 2.0's figures. ``make frame-phases`` gives 15 at both clocks.
     - minor
     - The figure is given again from run r46.
     - Run record r46; ``make frame-phases``.
   * - F4
     - The tolerance table gave 19 cycles at 7.518 ns for all four ports at one rate, and the dispatch comment 19. The ADC rates bench at 7.518 ns with seed 9 saw 21 cycles in two trials, 107 cycles to the uplink.
     - minor
     - The table and the comment give 19 to 21 cycles, and the latency bound stated is 107 cycles.
     - Run record r46 names the run; ``frame_latency_tb`` checks every frame against the derived 34 cycles.
   * - F5
     - A port's reset restarts its read count, but the other ports' arrival records kept its count from before the reset. A sync word recorded just before port 1's reset was judged late against port 1 at the next frame start, so that port was absent and then dropped the input frame by the 17-word rule. With port 1 reset at random for 100 to 300 ns, ports 0, 2 and 3 lost 21 whole input frames in 300 trials at 6.666 ns and 63 at 7.518 ns, against the rule that a port's reset costs no other port an input frame. Release 2.0 does the same.
     - serious
     - Every record holds 0 for a port in reset, which places the recorded sync word before every word that port delivers after the reset. The same trials then lose no input frame.
     - ``make frame-phases``: 100 short trials at each clock, each with eight resets of one port just after another port's sync word, in which no other port may lose an input frame. They lose 12 and 57 input frames on the RTL before the mend.

For rows F1 to F5 the reviewer also worked the release of the held sixteenth words across both halves, drop, hold and ``CTRL.RUN`` changes and port resets (no deadlock was found), the latency of about 3,000 stress trials at both clocks (at most 21 cycles from a frame's last read to its slot 0), the throughput with all four ports 3.9% fast at 7.518 ns, the FIFO depth within the tolerance (at most 31 words), the 17-word count and the age freeze during the hold, the range of the early held word, and the arrival records with 10% of input frames cut short, and found no fault there.

For rows H1 to H4 the reviewer also worked the configuration write timing and order, the write drops and status counters, the BIST hold-off, the reset of the new registers, hold at the macro pins after the trim, and the flow-only input delay against sign-off and the hand-off constraints, and found no fault there.
