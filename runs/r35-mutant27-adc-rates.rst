Run r35: the top's mutant 27 and the ADC rate tolerance
=======================================================

Mutant 27
---------

Run record r30 argued that mutant 27 changes no output, reading it as ``purge_first`` set to 1 while input is dropped. The sign-off's change list gives it as follows:

.. code-block:: text

   27,all,survived,,"rtl/frame_assembler.sv:182: the value after 'if (port_reset[p]) begin' stuck at 1 in 'if (drop) begin', in the logic of u_frame_path.u_assembler.purge_first_next"

In the mutated netlist the 1 is ORed into the arm of ``if (drop)`` that is taken when input is not dropped, and only for port 0. So ``purge_first`` of port 0 is 1 after every cycle in which input is taken, and the drop arm keeps it, as in the RTL. ``purge_first`` is read only while ``purge`` is set, which happens when a port holds 17 words as a frame is about to start. The RTL then discards words up to the port's next sync word. The mutant discards that sync word and every word after it until input is dropped or the receiver is reset. Port 0 stays in ``WAIT``, each frame waits 127 cycles for it, and the other ports fall behind and lose input frames too. The testbench runs its four ports at one rate, so no port ever falls a frame behind and the mutant survives.

The method of ``make prove-top-mutants`` was run on it in a scratch folder, with the frame assembler copy renamed inside ``frame_path`` and ``cns_top``, the mutated register left unshared, and the median unit and dispatch boxed as well as the units boxed for mutant 20:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - k-induction, depth 2
     - basecase passes, induction fails on the inputs of ``purge`` and a FIFO read pointer, so undecided
     - 4 s
   * - Bounded check from reset, depth 60, ADC resets free
     - trace at step 33, through a one-step reset of ADC receiver 0 that leaves its FIFO pointers apart, which the minimum reset length rules out
     - 24 s
   * - Bounded check from reset, depth 80, ADC receivers held out of reset
     - no trace up to step 56, then the time limit
     - 901 s

.. code-block:: text

   SBY  5:25:50 [miter] summary: engine_0 (smtbmc yices) returned FAIL for induction
   SBY  5:25:50 [miter] DONE (UNKNOWN, rc=4)
   SBY  5:26:20 [miter] DONE (FAIL, rc=2)
   SBY  5:39:48 [miter] engine_0: ##   0:11:41  Checking assertions in step 56..
   SBY  5:43:07 [miter] summary: engine_0 did not produce any traces
   SBY  5:43:07 [miter] DONE (TIMEOUT, rc=8)

A port needs more steps than that to fall a frame behind, so the bounded checks settle nothing. A simulation does. The new bench of the frame path with each port at its own rate (``make adc-rates``) passes on the RTL and fails on a copy with the mutant wherever port 0 falls behind:

.. list-table:: ``make adc-rates``, 8 trials of 300 sample periods each case
   :header-rows: 1

   * - Case (clock, port rates)
     - RTL
     - Mutant 27
   * - 6.666 ns, port 0 3% fast
     - PASS
     - FAIL
   * - 6.666 ns, port 2 30% slow
     - PASS
     - FAIL
   * - 7.518 ns, port 3 10% slow
     - PASS
     - FAIL
   * - the six other cases
     - PASS
     - PASS

With port 0 1% fast at 6.666 ns over 200 sample periods, the mutant's other ports lost up to 50 of 200 input frames. The mutant stays a survivor of the sign-off, since the locked testbench is its bench.

ADC rates
---------

The bench of ``make adc-rates`` was run over grids of rates with random phase sets, seeds 1 to 5. A failure is any input frame lost but a fast port's surplus, a word lost at a full FIFO, or a port that stops delivering:

.. list-table::
   :header-rows: 1

   * - Ports
     - 6.666 ns
     - 7.518 ns
   * - All four fast, 3,000 sample periods, 4 phase sets
     - pass at 17.0%, fail at 17.4%
     - pass at 3.8%, fail at 3.95%
   * - All four slow, 200 sample periods, 32 phase sets
     - pass at 60%, fail at 62%
     - pass at 65%
   * - One port fast, 800 sample periods
     - pass at 20% (448 phase sets), fail in 1 of 64 at 21%
     - pass at 4% (384 phase sets), fail in 2 of 128 at 5%
   * - One port slow, 400 sample periods
     - pass at 50% (128 phase sets), fail in most at 55%
     - pass at 45% (64 phase sets), fail in 20 of 64 at 50%

The bench lets a port lose its surplus over the slowest port. With that allowance taken away, one slow port shows which port the frames follow. At 7.518 ns each other port lost 8 of 400 input frames with one port 2% slow, in all 64 phase sets, so the frames follow the slowest port. At 6.666 ns none was lost with one port 5% or 10% slow, and some phase sets lost frames from 20% on.

The bounds for all four together follow from the engine's 64 cycles a frame and the 12-cycle gap rule (interface document, ADC rate tolerance). With one port fast, the frames are sometimes cut afresh, and each other port is then absent from one frame in turn, so a few frames in a row hold samples of two sample periods. No check covers that pairing.

Not run: the sign-off mutant check with a bench that moves a port's rate, since the testbench is locked, and ``make prove-top-mutants``, which this step leaves unchanged.
