Specification
=============

Rodriguesa-CNS removes coherent noise from the 64 wire channels of a TPC readout board. Every 500 ns each channel delivers one 12-bit sample. The top subtracts pedestals and forms a protected median of the 64 channels. Four identical partitions then subtract from each channel its own FIR estimate of the coupled median noise, adapted by sign-sign LMS, and pass the result through two adaptive IIR notches. The cleaned frame leaves on a 32-bit valid/ready uplink. The design is built in IHP SG13G2 for a 150 MHz core clock, and runs in a 133 MHz system too, and it is hardened in two levels, the partition and the top.

The ports, registers, packet formats and numerics are given in the interface document. This document gives the architecture, the schedule, the clocking and test structure, and the floorplan and power grid.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Layers
   * - Partition
     - ``cns_part``
     - ``u_part0`` to ``u_part3``, west to east
     - about 14,100
     - Metal1 to TopMetal1
   * - Top
     - ``cns_top``
     - one
     - about 25,400 of its own
     - Metal1 to TopMetal2

The first estimate was 18,000 cells a partition and 16,000 of the top's own, about 88,000 in all. The sizes above are those synthesized from the present RTL, so that every figure is measured against the design as it stands. The partition has 16 FIR taps a channel, the top of the accepted range of 12 to 16, so no tap can be added. It came out smaller than the estimate because its coefficients and notch states are held in the SRAMs and its FIR forms four taps a cycle in one shared carry-save tree. No logic is added to reach a size. The top's own logic came to about 19,700 cells at RTL freeze, and the south strip was made taller to hold it (see Floorplan). Release 2.0's configuration stage added 428 flip-flops and their load enables (section Boundary budgets), which brought the top's own logic to 21,267 cells and the design to about 77,800 (run r38). The frame assembler's mends on the main branch bring the top's own logic to 25,367 cells and the design to about 81,900 in all, as synthesized in run r48.

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - ``func``, ``bist``
     - ``shift``
   * - ``clk``
     - engine and partitions
     - 6.666 ns
     - 50 ns
   * - ``adc0_clk`` to ``adc3_clk``
     - ADC receivers and FIFO write sides
     - 15.625 ns
     - 50 ns
   * - ``tck``
     - TAP
     - 100 ns
     - 100 ns

All clocks are asynchronous to each other. Setup uncertainty is 0.225 ns and hold uncertainty 0.05 ns in every mode. Timing is signed off at the slow corner (1.08 V, 125 C) with maximum RC and at the fast corner with minimum RC, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode
     - Meaning
     - Case analysis
   * - ``func``
     - normal processing
     - ``test_mode`` 0, ``scan_en`` 0, and ``bist_en`` 0 at the partition
   * - ``shift``
     - scan shift at 20 MHz
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - memory BIST at 150 MHz
     - ``test_mode`` 0 and ``scan_en`` 0, with the BIST enable timed as data

At the top the BIST enable is timed as data in every mode, because it comes from a register of the BIST sequencer.

Each reset is asserted asynchronously and released through a ``reset_sync`` in its own domain. The top synchronizes ``rst_n`` once and drives every partition's ``rst_n`` from one register of that synchronized reset, so all partitions leave reset in the same cycle. Inside a partition ``rst_n`` is a timed input, not a crossing. In ``test_mode`` every ``reset_sync`` and the partition reset register pass their raw reset input straight through, so that no shifted value resets a domain.

The core period of 6.666 ns is one constant that the constraints of both levels read, in ``func`` and ``bist`` and in the flow. The crossings between ``clk`` and each ADC clock and ``tck`` are bounded by a maximum delay of the core period less 0.666 ns (6.0 ns), without clock latency. Two successive Gray codes are launched at least one core period apart, so the bound keeps at most one code in flight, and the margin covers the spread of the launching registers' clocks, the capture register's setup and the derate.

Boundary budgets
~~~~~~~~~~~~~~~~

Every partition port is registered on both sides. Each budget below is the top's share of the core period at the partition's pins, counted from the mean clock arrival at the partition's registers. The partition's constraints use it as input or output delay, and the partition keeps the rest of the period less the setup uncertainty. The top's share is what its own wiring takes up to an input pin or after an output pin. The partition's side is what the partition leaves the top, its required time at an input pin or its arrival at an output pin, from the same mean arrival. A margin is the budget less the largest top share, or the smallest partition side less the budget, over all four partitions. Both must be positive.

The budgets were first split from release 1.2's flat timing, and split again where a side came within a few tens of picoseconds on the 150 MHz layouts: ``med_*`` to 4.95 ns on run r32's and ``smp_*`` to 4.3 ns on run r34's (run records r34 and r36). The table gives the main branch's layouts in flat timing at the slow corner (``make boundary-budget``, run r53). ``func`` and ``bist`` give the same figures, since the top's constraints of the two modes differ only in name. ``make boundary-budget`` fails when a margin is not positive, and it is one of the own checks of ``make signoff``.

.. list-table:: Partition boundary budgets at 6.666 ns, run r53 (ns)
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Top's share, largest
     - Partition's side, smallest
     - Top margin
     - Partition margin
   * - ``rst_n``
     - in
     - 3.35
     - 2.921
     - 3.834
     - 0.429
     - 0.484
   * - ``smp_*``
     - in
     - 4.3
     - 3.300
     - 5.464
     - 1.000
     - 1.164
   * - ``med_*``
     - in
     - 4.95
     - 3.064
     - 5.489
     - 1.886
     - 0.539
   * - ``cfg_data``
     - in
     - 4.35
     - 0.836
     - 5.483
     - 3.514
     - 1.133
   * - ``cfg_addr``, ``cfg_target``, ``cfg_valid``
     - in
     - 4.45
     - 0.795
     - 5.545
     - 3.655
     - 1.095
   * - ``bist_`` inputs
     - in
     - 4.97
     - 2.799
     - 5.450
     - 2.171
     - 0.480
   * - ``scan_in`` in ``func`` and ``bist``
     - in
     - 4.8
     - 4.096
     - 5.125
     - 0.704
     - 0.325
   * - ``out_*``
     - out
     - 3.0
     - 0.704
     - 5.117
     - 2.296
     - 2.117
   * - ``stat_*``
     - out
     - 3.5
     - 0.783
     - 5.416
     - 2.717
     - 1.916
   * - ``bist_fail``
     - out
     - 3.1
     - 0.445
     - 4.838
     - 2.655
     - 1.738

The top places each register that drives or takes a partition pin beside the pins that it faces, so that its share is a short wire. Before global placement the flow finds every such register, through buffers, inverters and the test-mode multiplexer of ``rst_n``, and places it in the strip's top rows, as near as the rows allow to the middle of its pins. It stays fixed through global placement and is then legalized with the other cells. A register that drives all four partitions, such as ``med_value``, ``smp_valid`` or the BIST bus, sits near the middle of the row, where its farthest pin is nearest. In run r53 the flow places 631 registers so, each at most 69 um from the strip's edge under the middle of its pins before legalization. Every margin is positive, the thinnest 0.325 ns on the partition's side of ``scan_in`` and, on the top's side, 0.429 ns at ``rst_n``, whose one register drives the four partitions. In release 2.0 the thinnest margin was the top's side of ``rst_n``, 0.130 ns (run r39).

``scan_in`` keeps 10 ns of the 50 ns period in ``shift``, and in the flow ``scan_en`` has 4.0 ns and the scan outputs 4.0 ns.

The configuration bits once had no margin on either side. On run r32's layouts the top took 4.787 ns to the ``cfg_data`` pins against the 4.35 ns budget, because the bits came from the downlink decoder's 96-bit data register beside the notch, 2 to 3 mm from the partitions. The top therefore registers ``cfg_valid``, ``cfg_target``, ``cfg_addr`` and ``cfg_data`` once more, in one copy for each partition whose only load is that partition's pins, so that each copy is placed beside them. A copy loads its target, address and data only when its partition's valid bit is set, and only the valid bits are reset. The four copies add 428 flip-flops (4 valid bits and 4 times 106 bits), and synthesis keeps them apart. The stage adds one cycle to every configuration write into the partitions, which now reaches a partition's pins three cycles after the packet's last byte.

The scan inputs of chains 0 to 7 run from the west edge straight to the partitions' ``scan_in`` pins, up to 3 mm. The partition's timing view leaves the top about 1 ns more there than the budget, so the flow gives those eight ports 1.0 ns more input delay than sign-off does, and repair buffers them to the budget. Without it, run r36's top took 4.808 ns of the 4.8 ns budget.

Schedule
--------

One frame is one sample of all 64 channels, 500 ns apart (2 MS/s), which is 75.0 core cycles at 150 MHz and 66.5 at 133 MHz. The engine needs 64 cycles for a frame, so it has 11 idle cycles a frame at 150 MHz and 2.5 on average at 133 MHz. Release 2.0 is built for 150 MHz, and a part of this grade must also run in a 133 MHz system, so every rule below holds at both clocks.

1. Each ADC receiver writes its words into an asynchronous FIFO of 32 words of 13 bits (sync flag and data), with Gray-coded 6-bit pointers and two-flop synchronizers.
2. The frame assembler reads the four FIFOs, one word a cycle from each, subtracts the pedestal and writes the 13-bit result into one half of a double-buffered 64 x 13-bit frame register, with an absent flag per port. It applies the frame rules of the interface document.
3. When a frame is complete and the median of the last frame is known, the median unit judges all 64 channels against m[n-1] (one cycle), counts the unprotected and available channels and picks the candidates (one cycle), and resolves m[n] in 13 cycles plus a result register.
4. Dispatch sends each partition its 16 channels, one every four cycles, with the median. All four partitions run in step. The next frame's median search overlaps the dispatch of this one.
5. Each partition reads a channel's four coefficient words in its four-cycle slot, applies the pending update, multiplies with the median history four taps a cycle, writes the words back through port B, subtracts the estimate and runs the two notch sections, whose states are read from and written back to the notch memory.
6. The top collects the four partitions' cleaned samples of each slot, packs them into one 64-bit entry of the output buffer, and the uplink framer sends header, data and status.

The frame register half that holds frame n is free once its last channel has been dispatched. The next frame but one waits in the FIFOs until then, in steady traffic at most 2 cycles at 150 MHz and 11 cycles at 133 MHz, and in the frames after a port's reset at most 15 cycles at either clock (``make frame-phases``, 400 trials at each clock), which the 32-word FIFOs hold. A frame that completes while the frame before it still has more than 20 cycles of dispatch ahead would wait in its half after its last FIFO read, beyond the latency bound. So each port's sixteenth word waits at its FIFO head until dispatch of the other half reaches step 44 of 64. The frame's median is then ready as its slot 0 comes free, at most 21 cycles after its last FIFO read, and every frame reaches the uplink within 107 cycles of that read.

Latency budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pedestal subtraction after the frame's last FIFO word
     - 2
   * - Protection flags against m[n-1] and the counts
     - 2
   * - Median search, 13 bits and result register
     - 15
   * - Dispatch of the 16th channel after the first
     - 60
   * - Transport into the partition and coefficient read
     - 3
   * - Update, MAC over four cycles, pipeline
     - 7
   * - FIR subtraction and two notch sections in series
     - 9
   * - Transport to the top, packing, buffer write and read, output register
     - 7
   * - Total to the last cleaned sample on the uplink
     - 105

The requirement is 120 cycles, 800 ns at 150 MHz and 902 ns at 133 MHz. The 15-cycle margin is not spent on pipelining the median loop.

Frame phases
~~~~~~~~~~~~

The four ADC ports run at the same nominal rate with any phase between them, and each delivers a word every 31.25 ns, so a port's sixteenth word comes 468.75 ns after its sync word. The frame rules of the interface document are built from that ADC time and not from core cycles. A frame takes a port's sync word until another port of the frame has received its fifteenth word, so the sync words of one frame lie within 437.5 ns of the frame's earliest, whatever the core clock. The frame is complete when the last port's sixteenth word has been read, and the next one starts in the same cycle or after the wait for a frame register half.

The window is set between two bounds. Four ports at any phases leave a gap of at least 125 ns somewhere in the 500 ns frame period, so cutting the frames at the largest gap keeps every frame's sync words within 375 ns, and that cut always fits the window with more than a word to spare. A frame that holds samples of two sample periods, which a memory clear ending between the ports' sync words would otherwise start, spans 500 ns less the ports' spread, and the window keeps it out for ports less than 62.5 ns apart. Release 1.2's window, about one frame period from the frame's first sync word, let such a frame stand for good.

The engine does not search for the best cut. Any cut whose span fits the window is kept, and a cut whose span lies within about a word of the window can flip once as the ADC and core clocks drift past each other, so that one port is absent from one frame, which costs no input frame. A port is a frame behind when its FIFO holds a whole frame and the next frame's first word (17 words). Since the window holds a frame's span under 14 words, no port's FIFO reaches 17 words when a frame ends while the ports deliver their words without a pause and the engine keeps up with the frames, and no port runs more than about 15% slow, since a slower port holds each frame open while the others gain words. A port reaches it after its ADC clock or its words stopped while the others went on, since its input frames then lie a frame apart from theirs, and every port can reach it when the frames come faster than the engine's 64 cycles a frame. Words that arrive while the sixteenth words wait for dispatch or while the engine waits for a frame register half do not count, because every port gains them: at 133 MHz that wait is up to 11 cycles in steady traffic, and a port that is not behind can hold 19 words when the frame starts. A drop made during that wait uses up the count, so a port drops at most one frame a wait. A port that drops a frame may already hold its next sync word, so the frame waits for it while it discards the old words. That word is then judged by its arrival against the sync word of every port in the frame, also when the drop reaches it in the cycle in which the frame starts, and a word that arrived after the frame started gets no such grace. A held word that came 14 words or more before another port's sync word of the frame fits no later frame either, so the port drops that input frame too and judges its next sync word. Otherwise such a port stays a frame behind, and drops and loses every input frame.

A sync word can wait at its FIFO head, behind the words of a frame that is still open or while the engine waits for a free half, and its place in time is then no longer seen. So the engine records every FIFO's word count as each sync word arrives, and keeps two records a port, for a frame and the next one, which is all that 32 words can hold. When a frame starts with sync words waiting at several heads, a port whose sync word arrived after another waiting port's fifteenth word is absent. A sync word less than 16 words after the port's last one cuts that input frame short and takes over its record. The sync word left without a record is read as a plain word and discarded with its input frame, so no sync word opens or joins a frame unjudged. A port's reset restarts its word count, and every record then holds 0 for that port, so a sync word recorded before the reset counts as earlier than every word that the port delivers after it.

The 17-word count reaches a port whose clock runs fast only once the frames come faster than the engine takes them, so the frame rules find such a port by its lead. While it passes the other ports one at a time, each lead cuts the frames afresh and the frames follow it. When it leads all the other ports of the last frame at once, it forms a frame alone, exactly as a cut made afresh at one rate does, and costs no input frame. A second lead within 127 frames of that means that it runs fast: at 1% fast it leads again after about 100 frames. It then drops that input frame, which is its surplus, and the others join the frame, so that the engine is not given a frame more. A frame alone takes 64 engine cycles, and at 7.518 ns the engine has only 2.5 cycles a frame to spare, so the frame after it completes while the frame alone is still dispatched, and its sixteenth words wait in the FIFOs (section Schedule). A port less than about 0.8% fast forms a frame alone at each lead. A frame that a slow port held open ends close to the next one in the same way. At 6.666 ns a port more than 17.2% fast fills its FIFO first and drops its oldest frames by the 17-word count, which keeps the other ports whole up to 35% fast (interface document, ADC rate tolerance). A held sync word is judged in the other port's words, so against a port much slower than the other a held sync word can lie further away than the window, which the ADC rates bench saw from 48% slow.

The word counts come from the FIFO's synchronized write pointer less its read pointer, which the core side sees two or three cycles after the ADC side writes a word. That delay is the same for every port to within one core cycle, so it moves the decision only for sync words that lie within about one cycle of the window's end.

The test bench ``tests/unit/frame_phases_tb.sv`` (``make frame-phases``) drives the frame path with four ports at random phases, at 6.666 ns and at 7.518 ns. In each trial it runs 16 frames to settle, checks 12 frames of steady traffic, then resets one port's receiver for a random time in mid-frame and checks 20 more frames. No port may skip an input frame, the reset port must be back in the last four frames, and a port may be absent from at most one frame in each part, which the bench counts as a cut made afresh. In 400 trials at each clock (seed 1) it found no fault; release 1.2's frame assembly fails it at both clocks. It then runs 100 short trials, each of which resets one port's receiver eight times for 100 to 300 ns, each reset starting within 100 ns after another port's sync word, so that a sync word recorded before the reset waits at a frame start. No other port may lose an input frame. The short trials pass at both clocks, and they lose 12 input frames at 6.666 ns and 57 at 7.518 ns when the records keep a reset port's count from before its reset.

Core-cycle rules
~~~~~~~~~~~~~~~~

Every rule of the design that counts core cycles for a time is listed here with its time at both clocks. Rules that count ADC words or ``tck`` cycles do not move with the core clock.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles
     - At 6.666 ns
     - At 7.518 ns
     - Bound it must meet
   * - Next word of a port within a frame
     - 12
     - 80.0 ns
     - 90.2 ns
     - above a word period and the crossing, 31.25 ns plus one cycle
   * - Sync word of a port after the frame starts, at the latest
     - 127
     - 847 ns
     - 955 ns
     - above a frame period and the crossing, 500 ns plus three cycles
   * - Window for a late sync word, in words of another port of the frame
     - 15 words
     - 437.5 ns
     - 437.5 ns
     - ADC time, above the 375 ns of the best cut and under 500 ns less the ports' spread
   * - Frame behind, in FIFO words
     - 17 words
     - 531 ns
     - 531 ns
     - ADC time, the same at both clocks
   * - Engine cycles a frame
     - 64
     - 427 ns
     - 481 ns
     - below the frame period, 500 ns
   * - Idle cycles a frame, and free port B cycles for the write buffer
     - 11 and 2.5
     - 73 ns
     - 19 ns
     - at least one memory write a frame per partition
   * - Latency bound
     - 120
     - 800 ns
     - 902 ns
     - the requirement
   * - Memory clear after ``rst_n`` and after a BIST run
     - 256
     - 1.71 us
     - 1.92 us
     - none; input is dropped until it ends
   * - Minimum reset length of ``rst_n`` and ``adcN_rst_n``
     - 64 ns
     - 9.6 cycles
     - 8.5 cycles
     - three core cycles and four ADC cycles of synchronizers
   * - Downlink packet spacing for memory writes
     - 15
     - 100 ns
     - 113 ns
     - none; writes faster than one a frame per partition can be dropped
   * - BIST idle cycles around a change of BIST_EN
     - 1
     - 6.7 ns
     - 7.5 ns
     - the macro's rule, one cycle
   * - BIST run
     - about 10,300
     - 69 us
     - 77 us
     - none

The window for a late sync word was 67 cycles in release 1.2, 504 ns at 133 MHz. At 150 MHz it is 447 ns, shorter than the 468.75 ns from a port's sync word to its sixteenth word, so every port would be absent in every frame. Counted in core cycles, no window fits both clocks: one long enough at 150 MHz (at least 73 cycles) exceeds a frame period at 133 MHz, and lets a late port hold the frame open until another port's FIFO holds a frame too many.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - ADC receiver and FIFO (four)
     - ``adc_fifo``
     - ``adcN_clk`` and ``clk``
   * - Frame assembler with pedestals and frame register
     - ``frame_assembler``
     - ``clk``
   * - Median unit
     - ``median_unit``
     - ``clk``
   * - Dispatch
     - ``dispatch``
     - ``clk``
   * - Downlink decoder
     - ``downlink_decoder``
     - ``clk``
   * - Configuration and status registers
     - ``config_regs``
     - ``clk``
   * - Output buffer and uplink framer
     - ``output_buffer``, ``uplink_framer``
     - ``clk``
   * - BIST sequencer
     - ``bist_sequencer``
     - ``clk``
   * - TAP
     - ``tap_controller``
     - ``tck``

Median loop
~~~~~~~~~~~

The loop resolves one bit of m[n] a cycle through a 64-input population count. The kit has no full-adder cell, and a resolved 7-bit count followed by an add and a compare reaches 8.4 ns with setup, OCV and uncertainty. The median unit therefore keeps an "equal so far" flag per channel and feeds one carry-save tree with the 64 candidate bits, the running count of candidates below and the negated rank, and resolves only the sign of the sum, about 6.2 ns in all. The loop can't be pipelined under the latency bound, so it stays one bit a cycle.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
   * - Channel sequencer and median history
     - ``part_sequencer``
   * - Coefficient update and MAC array
     - ``fir_lms``
   * - Notch sections
     - ``notch_filter``
   * - Configuration write buffer and memory clear
     - ``write_buffer``
   * - BIST expansion and compare
     - ``part_bist``

For channel slot c, the sequencer reads coefficient words 4c to 4c+3 of the active set through port A in the slot's four cycles, one word a cycle. Every DOUT bit goes into a register at the macro's pin edge. The update and the MAC take two pipeline stages a word, with the products in carry-save form. The updated words are written back through port B in the same order a few cycles later. Each word is read once and written once a frame, so port A never reads a word in the cycle port B writes it. The notch words 4c to 4c+3 follow the same pattern on the notch memory. The notch multipliers are pipelined, and one section's arithmetic spreads over its channel's four-cycle slot. A partition's output for slot c follows its input by 19 cycles at most.

The LMS update is applied lazily. The words stored for channel c hold w[n-1], and the sign of e[n-1] is kept in a 16-bit register, with a 16-bit register of pending flags. At frame n the partition reads w[n-1], forms w[n], uses it for the FIR and writes it back within the channel's slot plus a short pipeline. The median history therefore keeps 17 medians. The partition registers ``LMS``, ``NOTCH`` and ``COEF_SET`` are copied into working registers at slot 0 of each frame.

The write buffer holds four configuration writes. Its head entry is written in place of a write-back when its address matches, or through port B in a cycle without a write-back. A direct write to an active word happens only when no frame is in the partition, and never in a cycle in which port A reads the same address. After reset and after each BIST run, the write buffer first writes 0 to all 256 words of the four memories, and ``stat_ready`` rises when it has finished.

The partition drives ``stat_idle`` high when no slot is in its pipeline.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - ``u_coef0``, ``u_coef1``, ``u_coef2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - partition
     - coefficients, port A read for the MAC, port B write-back and configuration
   * - ``u_notch``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - partition
     - notch states and coefficients, port A read, port B write-back
   * - ``u_obuf0``, ``u_obuf1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - top
     - output buffer, 64 bits wide, read and write cycles alternate

Every macro sits behind a wrapper (``sram_2p_256x32``, ``sram_sp_256x32``) that ties A_DLY and B_DLY to 1, ties the bit masks to all ones, clocks every port and BIST port from ``clk``, and brings out the BIST ports. The macros' clock-to-output is 5.32 ns at the slow corner against a 6.666 ns period, so every DOUT bit goes straight into a register at the macro's pin edge, and every address, data and enable pin is driven from a register. The slow-corner Liberty asks for up to 1.02 ns of hold on data and mask pins and 0.85 ns on addresses and enables, more than a register's clock-to-output. The macros' clock pins are therefore clocked about 0.8 ns ahead of their pin registers by a clock structure built after the tree, which also gives the DOUT paths that much more time. Hold is repaired at both corners, and if the skew can't be built, two delay cells a pin are budgeted at the pin edge.

The lead is designed at 0.8 ns at the slow corner, and any lead from 0.6 to 1.0 ns is accepted. At 0.8 ns the DOUT paths keep about 1.6 ns at the slow corner and the address, data and enable paths into the macros about 4 ns, so setup does not bound the lead in that range. Below it, hold at the macro pins needs more delay cells at the fast corner, where the lead shrinks to less than half. The clock stage builds the branch on placement estimates, which read a long trunk differently from the routed wires, so the routed lead can land far from the one built. The ECO stage therefore measures the lead on the extracted wires of the routed layout and swaps the delay cells at the head of the macro trunk, one step at a time, keeping each swap that brings the middle of the macros' leads nearer to the middle of its window, until every macro leads by 0.7 to 0.9 ns or no swap helps. It may add one delay cell, which it keeps only if that helps. The stage reads the lead with the 5% late derate and the block's own clock pin, 0.03 to 0.08 ns above the nominal lead of sign-off's flat timing (run r34), so its window is 0.75 to 0.95 ns. It then repairs hold at both corners. The partition's four macros spread by up to 0.21 ns, so one of them can end a little outside the window.

The macro datasheet forbids any access in the cycle before and after BIST_EN changes, and neither the Liberty nor the macro model checks this. Each wrapper holds an assertion for it, which every simulation of the RTL runs.

Memory BIST
-----------

A central March C- sequencer in the core domain, started and read through the TAP across two-flop synchronizers, drives all 18 macros at once. It broadcasts enable, access, write, port, address and background on the registered ``bist_`` bus to each partition. Each partition delays every ``bist_`` input by the same number of register stages to its macros' BIST pins, so the idle cycles around a BIST_EN change hold at the pins. It compares read data next to each macro with the expected background, delayed to match, and keeps a sticky fail bit per macro and port. A partition stops issuing memory writes from the cycle it registers ``bist_en`` high, at least one cycle before BIST_EN reaches its macros, and starts its memory clear two cycles after BIST_EN has fallen at the macros. This hold-off relies on ``bist_en`` staying high for at least three cycles, and the sequencer holds it for the whole run. The top tests its own two macros in the same way. The BIST fail bits and the done and running flags are quasi-static when read. Done and running cross into the ``tck`` domain through a two-flop synchronizer, and the TAP accepts their value only when it is the same on two edges in a row, since the two bits change in the same core cycle and one edge can see one changed and not the other. The fail bits are captured on the edge that accepts done, and BIST_STATUS shows the accepted flags with them.

The TAP holds START in the ``tck`` domain, and the core domain starts a run on a rising edge of its synchronized copy. A TAP reset lowers START, which starts nothing.

Test
----

Every flip-flop is a scan flop. Each chain holds one clock domain. Each partition has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``, declared in its RTL with the outputs tied low until the chains are stitched after placement. The top brings every partition chain and its own chains out on ``scan_in[14:0]`` and ``scan_out[14:0]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 7
     - partition p on 2p and 2p + 1
   * - 8, 9
     - top ``clk``
   * - 10 to 13
     - ``adc0_clk`` to ``adc3_clk``
   * - 14
     - ``tck``

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a ``clock_gate`` wrapper, with ``scan_en`` on its test input. Synchronizers sit behind a ``sync_2ff`` wrapper, and no chain ends on a synchronizer's first stage. Reset synchronizers are ``reset_sync`` modules with the ``test_mode`` bypass.

Floorplan
---------

The macros are placed unrotated (R0 or MX), so that their Metal4 supply pins stay vertical and horizontal Metal5 straps cross them.

The partition is 800.16 um wide and 1,648.08 um tall. Utilization is the cell area after scan plus the macro area, over the core. At 53% the core would be about 750 um wide, and it is 790.56 um wide so that the nets that cross the macros get 44 um strips beside them, which gives 51.7% at the start. From north to south it holds ``u_coef0`` (R0, pins south), the MAC band with the FIR array, LMS update and coefficient registers, ``u_coef1`` (MX, pins north), a 50 um channel for the registers of ``u_coef2``, ``u_coef2`` (MX, pins north), ``u_notch`` (R0, pins south) back to back with it, and the notch and interface band with the sequencer, median history, configuration and BIST logic and the ports on the south edge. The read and write-back buses of ``u_coef2`` cross ``u_coef1`` on TopMetal1 in corridors left open in the partition grid, registered at both ends.

The top is an L 3,437.76 um wide and 2,317.92 um tall. The partitions sit in one row along the north edge with 30 um channels between them and a 36 um channel beneath them, both under the requirement's 40 um. A west margin of at least 70 um holds the supply rings that feed the row from the west taps. The south strip, 141 rows or 532.98 um tall, runs from the west edge to the notch, which is 600 um wide and 582.12 um tall and cut from the southeast corner for the link serializer. The strip is taller than the planned 300 um because the top's own logic is 25,367 cells, not 16,000, and it has the most rows that the die area limit allows. The strip holds, west to east, the TAP and ADC receivers at the west edge, the frame assembler and median unit, dispatch, configuration and the BIST sequencer, and the output buffer macros with the uplink framer next to the notch. The partition ports lie on the west part of each partition's south edge, and the top's registers that face them are placed in the strip's top rows beneath them (section Boundary budgets). The channels beside and beneath the partitions are routing channels with soft placement blockages that admit only repeaters, so the top's utilization is its own cell and macro area over the south strip, planned at 54%. The 641,871 um2 of cells after the scan swap and the 98,977 um2 of the buffer macros fill 50.4% of the strip at the start, and placement, whose repair adds about 4 points, fills 54.62% in run r53, within the 51 to 57% accepted.

Both levels carry spare cells for metal-only changes after hand-off, in clusters on a regular grid over their rows: 28 clusters at a 190 um pitch in the partition and 48 at 170 um in the south strip, each with twelve gates and one scan flip-flop of the core clock, which is in a chain. Their free sites are filled with the kit's decap cells before detailed routing, except for a reserve near the spares and along the paths with the least setup slack. The integration notes give the cells and how a change uses them.

Power grid
----------

Supply taps come from the chip grid on TopMetal2, five per rail, three on the south edge and two on the west edge, none on the notch. At the top, TopMetal2 straps run east-west over the whole die and join each partition's TopMetal1 supply pins, and TopMetal1 straps run north-south in the strip and in the channels. The notch leaves only a long, narrow ring path from the south taps to the east partition, which carries about a quarter of its current within the drop limit. The partition row is therefore fed mainly from the two west taps. TopMetal2 over the row runs at 60 to 70% density, each west ring is at least 30 um wide, and each west tap lands on at least 25 um of TopMetal2. The south taps feed the strip. A ring follows the L, including the notch's inner edges. Its two rails lie 5 um apart on TopMetal2, as do the notch's two sides, because the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um. The top's straps keep their phase to the partition row, so a strap can come within 5 um of a ring side. A fill that joined the two would pass the 30 um that TopMetal2 may reach without slits, so the flow removes such a strap with its cuts, as it does with the strip's first strap, a VSS strap 4.26 um above the VSS ring. In the partition, Metal1 rails, Metal5 straps over the cells and across the macros' Metal4 pins, and TopMetal1 straps form the grid, with corridors for the ``u_coef2`` buses.

Static IR drop must stay under 2% per rail at 1.25 times the peak workload's power. Drop is linear in current, so at the workload's own power the limit is 1.6%, shared as 1.3% for the top and 0.3% for the partition. The electromigration check scales the sign-off run's currents by 1.25 and holds every supply wire and via to 70% of the kit's DC limit at 125 C. The process specification gives its limits for 105 C (section Maximum Current Densities). They are derated to 125 C by Black's equation with an activation energy of 0.9 eV and a current exponent of 2, a factor of 0.50, so the check's bound is 35% of the table.

RTL freeze
----------

The RTL was frozen at commit cb3ec13. From then on, an RTL change needs a reason from a sign-off report, a review finding or a failing test, and its commit and run record must give that reason. The partition's outline below comes from its starting utilization and stands with the frozen RTL. The top's south strip is sized for the present frame assembler, which keeps the frame window, with the most rows that the die area limit of 7,969,000 um2 allows.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Area
     - Utilization at the start
   * - ``cns_part``
     - 800.16 x 1,648.08 um
     - 1,318,728 um2
     - 51.7% of the 790.56 x 1,640.52 um core, planned at 53%
   * - ``cns_top``
     - 3,437.76 x 2,317.92 um, less the 600.00 x 582.12 um notch at the southeast corner
     - 7,619,181 um2 (bounding box 7,968,453 um2)
     - 50.4% of the south strip, planned at 54%

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Status counters
   * - 1.0
     - The frozen RTL through the flow of that release, at 133 MHz
     - Wrap modulo 64
   * - 1.1
     - The same RTL, with spare cells, decap and the flow's own extraction
     - Wrap modulo 64
   * - 1.2
     - Release 1.1 with engineering change 1, made in metal only on the top
     - Saturate at 63
   * - 2.0
     - The whole design built again for 150 MHz, with release 1.2's function, the frame rules above and one more cycle on configuration writes
     - Saturate at 63

Release 2.0 folds engineering change 1 into the RTL, the model and the testbench. Releases 1.0 to 1.2 are built from their own commits, which the README gives. The frame rules of release 2.0 replace the 67-cycle window, because that window does not fit a 150 MHz clock, and they change what a receiver sees only when ports are a large part of a frame apart or one of them is reset. Its configuration writes reach the partitions a cycle later than in release 1.x, through the register stage of section Boundary budgets.
