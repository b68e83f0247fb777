Run r30: the function and the testbench at 150 and 133 MHz
==========================================================

Release 2.0 runs the core clock at 6.666 ns, and a part of the grade must also run at 7.518 ns. A trial of release 1.2's RTL and testbench at 6.666 ns, in a scratch copy, showed that the 67-cycle frame window leaves every port absent in every frame, that a 76-cycle window lets one port's reset make another port drop an input frame, and that several checks of the bench hold only at 7.518 ns. This record gives the frame assembly that replaced the window, the bench changes, and the runs at both clocks.

Frame assembly
--------------

Cause
~~~~~

A port's sixteenth word comes 468.75 ns after its sync word, 70.3 cycles at 6.666 ns, so a window of 67 cycles from the port's own sync word (504 ns at 7.518 ns, 447 ns at 6.666 ns) closes before any port is done. No window counted in core cycles fits both clocks. One long enough at 6.666 ns, at least 73 cycles, is longer than a frame period at 7.518 ns, and a late port can then hold a frame open so long that an early port's FIFO reaches 17 words when the frame ends, and that port drops an input frame. That is the failure of the trial with 76 cycles.

A bench of the frame path alone (``tests/unit/frame_phases_tb.sv``, ``make frame-phases``) puts the four ports at random phases and resets one port's receiver in each trial. On release 1.2's frame assembly it fails at both clocks, with every port absent at 6.666 ns and with ports that skip input frames after another port's reset at 7.518 ns as well, which the bench's ports, only 12 ns apart, had never shown:

.. code-block:: text

   frame phases: FAIL, 313 errors in 100 trials at 6.666 ns
   frame phases: FAIL, 55 errors in 100 trials at 7.518 ns

Fix
~~~

The rules now count ADC time (interface document, section Frame assembly; specification, section Frame phases):

* A late sync word joins the frame until another port of the frame has received its fifteenth word, counting the words still in its FIFO, 437.5 ns after that port's sync word. The FIFO now gives the frame assembler its word count instead of a backlog flag.
* A port that has started is absent when 12 cycles pass without a word, 80 ns at 6.666 ns and 90 ns at 7.518 ns, against a word every 31.25 ns.
* A frame still waiting for a sync word ends 127 cycles after it started, which matters only when no other port is running.
* The 17-word rule for a port a frame behind is judged from the word count when a frame ends, and not after the wait for a frame register half, which is up to 11 cycles at 7.518 ns in steady traffic. A port that drops its oldest frame as a frame starts still takes its next sync word into that frame.

The window went through two values. The first closed when another port had received the word after its sixteenth, one frame period. It passed the phase bench, but the full bench then showed that after a core reset whose memory clear ends between the ports' sync words, the ports that lost their sync word joined the first frame with their next input frame, and every later frame held samples of two sample periods, since no port reached 17 words. Release 1.2 had the same first frame, and its 17-word rule, judged after the wait for a half at 7.518 ns, then dropped a frame of the other ports. At 437.5 ns the window keeps out a sync word of the next sample period whenever the ports lie within 62.5 ns of each other, and it still holds the best cut of any four phases, which spans at most 375 ns.

Result
~~~~~~

With the final rules (commit c6264f5) the phase bench, 400 trials at each clock with seed 1, passes:

.. code-block:: text

   frame phases: at most 17 words in a FIFO at a frame start
   frame phases: 1 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 47 cycles for a frame register half, 2 in steady traffic
   frame phases: PASS, 400 trials at 6.666 ns
   frame phases: at most 19 words in a FIFO at a frame start
   frame phases: 0 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 49 cycles for a frame register half, 11 in steady traffic
   frame phases: PASS, 400 trials at 7.518 ns

Seeds 1 to 6, 4,800 trials in all, found no lost input frame. A port was absent from one frame six times at 6.666 ns and never at 7.518 ns, each time in a trial whose phases put a cut's span within about a word of the window, where the engine cut the frames afresh once. The interface document states this behaviour. With a port whose clock runs 8% fast, that port drops a frame now and then, or, at some phases at 6.666 ns, forms a frame of its own with the other ports absent, as the document allows.

Testbench
---------

Release 1.2's bench ran at 7.518 ns only, and several of its checks counted core cycles for a time or a drop that holds at that clock alone (design review, rows G3 and G4). Every such check now takes its bound from the ADC frame, the latency bound of 120 cycles or a model of the running clock, and sign-off runs the bench at 6.666 ns while ``make bench-133`` runs its clock-dependent runs at 7.518 ns. The testbench guide gives each rule and its bound at both clocks.

Changed checks
~~~~~~~~~~~~~~

Each check below was seen to fail on its copy of ``make bench-fails`` with the message given, in the run of commit 96a9e15. The copies change the RTL or the case folder of a scratch copy under ``build/bench_copies`` and never the bench.

.. list-table::
   :header-rows: 1

   * - Check
     - Reason
     - Copy, clock and failing runs
     - Message
   * - Fallback load in traffic (design review, row G3): the first four writes land, words found and drops add up to 16, at most 12 dropped. The load held by a memory clear drops exactly 8 of 12, and the notch burst's least drops come from a model of port B's free cycles (5 at 6.666 ns, 9 at 7.518 ns).
     - 16 back-to-back fallback writes drop none at 6.666 ns, where port B has 11 idle cycles a frame, so the old check that one must drop held at 7.518 ns only.
     - ``no_fill``, both clocks: ``config``, ``settings``, ``writes``
     - ``frame 0: status shows 0 dropped memory writes, expected 8`` (``config``, 6.666 ns), ``fallback write 2 was dropped although the buffer had room`` (``config``, 7.518 ns), ``only 0 of 24 back-to-back notch writes dropped, though port B's write-backs leave room for 19``
   * - ``NOTCH`` timing (row G4): the ports are held after the current input frame, the write goes out once that frame's first data word is on the uplink, and the value is required from the next frame.
     - The old check sent the write at a fixed point of the uplink and failed if a port had delivered the next frame, which left about 7 cycles for added latency at 7.518 ns.
     - ``notch_late``, both clocks: ``settings``
     - ``only 8 of 104 frames matched the exact reference`` (6.666 ns), ``only 9 of 109`` (7.518 ns)
   * - ``NOTCH`` written in flight with frames at most 69 cycles apart: each frame of the write's range uses the old or the new value in every channel.
     - Held ports leave the engine idle, so no setting changed while a frame was in the notch sections, and mutant 109 of the partition survived (below).
     - ``notch_every_cycle``, 6.666 ns: ``settings``
     - ``frame 46: NOTCH 50362 was written in flight, and the frame uses neither it (1 channels differ) nor the old value 70634 (63 differ) in every channel``
   * - Windows derived from the ADC frame and the latency bound: a coefficient word in flight (a frame period and 3.5 cycles), the first frame after a core reset, no frame after ``CTRL.RUN`` is cleared (120 and 80 cycles), a discarded frame counted within 120 and 30 cycles.
     - These windows stood for a frame period or the latency bound as cycle counts that fit 7.518 ns only.
     - ``run_late``, both clocks: ``downlink``
     - ``frames kept arriving with CTRL.RUN off``, after ``frame 44: port 0 carries input frame 44 whose sync came at 24251.0 ns, while input was to be dropped``
   * - First frame after a core reset: a port may be absent only if its sync word came before the clear's end (259 cycles) and within a cycle of the opening one, and from the second frame every port carries one input frame with none skipped.
     - The frame assembly of commit c6264f5 opens the first frame on the first sync word after the clear, and release 1.2's left frames with two input frames.
     - ``first_absent``, both clocks: ``resets``. ``window67``, 7.518 ns: ``resets``
     - ``rst_n alone: port 0 absent from the first frame, but its sync word of input frame 11 came 276.0 cycles after rst_n rose (the clear ends by 259)``, and ``64 ns rst_n at cycle 0 of the crossing: frame 0 carries input frames 83/83/84/83, not one input frame of every port``
   * - Late syncs at 24, 30, 34 and 41 ADC cycles, each placed against the 437.5 ns window and clear of it by a word period. The late port is absent from no frame inside the window and from exactly one beyond it.
     - The window now counts ADC time and closes at another port's fifteenth word, so the cases moved from the frame period to the window.
     - ``window_next``, both clocks: ``adc_faults``. ``window67``, 6.666 ns: ``workload``, ``resets``, ``adc_faults``, ``config``
     - ``port 1 absent in 0 frames with its sync 30 ADC cycles late (472.1 ns after the frame's first, 70.8 core cycles), expected 1``, and ``only 0 of 6 frames arrived within 10.0 us`` (every port absent)
   * - No port skips an input frame after a port reset, a stopped ADC clock or a late sync, except a port whose clock runs 8% fast.
     - The 437.5 ns window keeps out a sync word of the next sample period, so the allowance of one dropped frame a port went.
     - ``window76``, 6.666 ns: ``resets``
     - ``adc0_rst_n alone: port 1 goes from input frame 31 to 33 in frame 9``
   * - Reset race: the uplink monitor reads ``rst_n`` and the link as sampled before each edge, and ``resets`` drops ``rst_n`` exactly on a ``clk`` edge with a word on the uplink.
     - A reset on an edge could be seen low together with that cycle's ``ul_valid``, a weakness of release 1.2.
     - ``uplink_sync_reset``, 6.666 ns: ``resets``
     - ``ul_valid is not low during rst_n``
   * - Case folder from the sign-off command: the bench reads the folder that the design file passes as ``CASE_FOLDER``, and a bench built without it fails every run.
     - The bench read ``tests/cases`` in the checkout, whatever the design file named, a weakness of release 1.2.
     - ``cases``, 6.666 ns: ``workload``, ``backpressure``
     - ``frame 1 word 5 is 00c60089, expected 00c60088``
   * - Active words of slot 0 written at random moments with frames at most 69 cycles apart, and the two-port rule that no word is read on one port in the cycle the other writes it.
     - At 6.666 ns no write was still waiting as slot 0 read its set, and mutant 4 of the partition survived (below).
     - ``guard_other_set``, 6.666 ns: ``config``
     - ``cns_tb.dut.u_part1.u_coef0.u_mem.u_rule_word: word 2 read on port A in the cycle port B writes it``

The copy ``window67`` also fails ``adc_faults`` at 7.518 ns, where a stopped ADC clock makes port 0 skip an input frame (``stopped adc2_clk: port 0 goes from input frame 13 to 15 in frame 14``), which release 1.2's assembly did and the present one does not.

Delay copy
~~~~~~~~~~

``make bench-delay`` puts ten more register stages on every output of ``cns_part`` and runs the whole bench at both clocks. At commit 96a9e15 all twelve runs passed at 6.666 ns and at 7.518 ns, with a latency figure of 115 cycles against 105 on the RTL, so no check of the bench leans on the partitions' present latency.

.. code-block:: text

   bench copy delay at 6.666 ns: 12 of 12 runs PASS, bench_latency_cycles=115
   bench copy delay at 7.518 ns: 12 of 12 runs PASS, bench_latency_cycles=115
   bench copy delay: PASS

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

With every run passing, coverage and mutants ran at 6.666 ns at both levels (``signoff run signoff/cns_X.toml --only lock,design,bench,coverage,mutants``). The first run, at commit 6d21432, left two mutants of the partition alive. Both changed outputs only where the bench never went, and each got a test:

* Mutant 109 loads the notch settings (``adapt_step``, the enables and ``adapt``) in every cycle instead of as slot 0 reaches the section step, so a ``NOTCH`` change reaches the last slot of the frame before it. At 7.518 ns frames follow each other 66.5 cycles apart in steady traffic, and the last slot is still in the notch sections as the next frame's slot 0 enters. At 6.666 ns they are 75 cycles apart, and the ``settings`` run holds the ports around each ``NOTCH`` write, so the last slot had left the notch sections before any setting changed. The run now also writes ``NOTCH`` at random moments with the ports 8% fast at 6.666 ns, so that frames come 69 cycles apart, and requires every frame of a write's range to use the old or the new value in every channel.
* Mutant 4 holds a direct coefficient write off while port A reads the other set instead of the word's own. That matters only for a write still waiting as slot 0 of the next frame reads its set, which the runs at 6.666 ns never brought about, since port B is free for most of the 11 idle cycles between frames and the buffer drains there. The ``config`` run now writes the words of slot 0 at random moments with frames 69 cycles apart, and the two-port memory model fails a run in which a word is read on one port in the cycle the other port writes it. On the mutant, seed 1 fails that rule and seeds 2 and 3 fail the live model on a write that slot 0's write-back put back to the old word.

.. list-table:: Coverage and mutants at 6.666 ns
   :header-rows: 1

   * - Level
     - Commit
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``cns_top``
     - 6d21432
     - 98.6% (1,271 of 1,289)
     - 94.6% (494 of 522)
     - 27 of 30
     - 19 of 20
   * - ``cns_top``
     - 62d78ef
     - 98.6% (1,271 of 1,289)
     - 94.6% (494 of 522)
     - 27 of 30
     - 19 of 20
   * - ``cns_part``
     - 6d21432
     - 99.6% (523 of 525)
     - 98.0% (150 of 153)
     - 29 of 30
     - 19 of 20
   * - ``cns_part``
     - 62d78ef
     - 99.6% (523 of 525)
     - 98.0% (150 of 153)
     - 30 of 30
     - 20 of 20

The bars are 26 of 30 and 14 of 20, and 90% of lines and branches. The top's four survivors change no output:

* Mutants 20 (``stat_ready`` never reset), 23 (``dispatch_busy`` stuck at 0 in the idle term) and 102 (``cmd_valid`` never reset) are the three that ``make prove-top-mutants`` proves to change no output after reset, as in release 1.2.
* Mutant 27 sets ``purge_first`` of a port in the frame assembler to 1 while input is dropped, where the RTL keeps it. ``purge_first`` is read only while ``purge`` of the same port is set, in the purge branch and in the ``WAIT`` state's take condition, and ``purge`` is set in one place only, where ``purge_first`` is set to 1 with it. The drop branch clears ``purge``, so the value that the mutant gives ``purge_first`` there is overwritten before it is ever read. It is argued from the RTL and not proved: ``make prove-top-mutants`` does not cover it.

Runs and times
~~~~~~~~~~~~~~

Every run named here passed. The bench runs were made in the clone's own ``build`` folder, with at most six threads, and several side by side, so each wall time is that of its thread count under the load of the others:

.. list-table::
   :header-rows: 1

   * - Target or command
     - Commit
     - Threads
     - Result
     - Wall time
   * - ``signoff run signoff/cns_top.toml --only lock,design,bench``
     - 6d21432
     - 3
     - PASS, 12 runs, 12.3 s of simulation
     - 178 s
   * - ``signoff run signoff/cns_part.toml --only lock,design,bench``
     - 6d21432
     - 3
     - PASS, 12 runs
     - 185 s
   * - ``make bench-top``
     - 96a9e15
     - 2
     - PASS, 27 of 30 and 19 of 20 mutants
     - 1,106 s
   * - ``make bench-part``
     - 96a9e15
     - 2
     - PASS, 30 of 30 and 20 of 20 mutants
     - 749 s
   * - ``make bench-133``
     - 96a9e15
     - 2
     - PASS, 4 runs at 7.518 ns, 2.8 s of simulation
     - 204 s
   * - ``make bench-delay``
     - 96a9e15
     - 2
     - PASS, 12 runs at each clock
     - 409 s
   * - ``make bench-fails``
     - 96a9e15
     - 4
     - PASS, 17 sign-off runs on 11 copies
     - 3,274 s
   * - ``make unit-benches``
     - 96a9e15
     - 2
     - PASS, 13 of 13
     - 44 s
   * - ``make frame-phases``
     - 96a9e15
     - 2
     - PASS, 400 trials at each clock
     - 39 s

The sign-off build of the bench takes about 3 minutes of each bench target, and the mutant check most of the rest. CI runs ``bench-part`` and ``bench-top`` as steps and ``bench-133`` in the background, and no step was added. ``bench-delay`` and ``bench-fails`` are not CI steps.

On the RTL, the ports absent from the first frame after a core reset had their sync words 255.3 to 256.5 cycles after ``rst_n`` rose and 0.4 to 1.6 cycles before the opening one, in 29 cases of the ``resets``, ``downlink``, ``writes``, ``config``, ``backpressure`` and ``bist`` runs at both clocks over seeds 1 to 5, all of which passed.

The bench on the netlists ran after the testbench was merged, at commit 98c767e, on the layouts of run r32 (``signoff run signoff/cns_X.toml -j 4 --only lock,design,bench,gatesim``, each with its own ``--out``). Every run passes on the synthesized and the routed netlist of both levels, from three random start states and from all ones:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 540 s
   SIGNOFF PARTIAL cns_part (not signed off): 4 passed; not run: coverage, mutants, ...
   PASS  bench        20 of 20 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 529 s
   SIGNOFF PARTIAL cns_top (not signed off): 4 passed; not run: coverage, mutants, ...

Not run in this step: the other eight runs of the bench at 7.518 ns in sign-off, which only ``make bench-delay`` covers on its copy. Mutant 27 rests on the argument above. ``make prove-top-mutants`` was run at commit 775de62 and passed in 59 s with 6 threads: mutants 20, 23 and 102 proved equal in 5, 1 and 1 s, and each damaged copy failed from reset as it must. ``signoff/pending`` holds no bench, coverage or mutant row.

