Run r42: the frame window in the ADC rates bench and the ADC rate tolerance again
=================================================================================

Commit 45b4287 changed the frame assembly. A waiting sync word is now judged by the word counts recorded when it arrived, and a port drops at most one frame while a frame waits for a free register half. Run r35 measured the ADC rate tolerance on the frame assembly before it (commit 5b9caa9) with a bench that counted lost input frames but never checked that a frame's sync words belong together. Frames that held samples of two sample periods passed that bench. This run adds the check, shows it failing on the old frame assembly and measures the tolerance again on the new one, at commit 9e85fbb with the bench of this run.

Window check
------------

The bench of ``make adc-rates`` now notes the time of the ADC edge that writes each sync word into its FIFO, for every input frame of every port. For each delivered frame it checks every pair of present ports. A sync word may come at most 14 word periods of the other port after that port's sync word, plus two core cycles (13.3 ns at 6.666 ns, 15.0 ns at 7.518 ns) because the core sees each write two or three cycles late and compares the counts once a cycle. A trial with any frame outside this window fails and lists the first four such frames. Each trial also gives the most cycles from a frame's last FIFO read to its slot 0, overall and after a frame with one port present.

The grids follow run r35 with port 0 fast or port 2 slow, and phase sets split over seeds 1 to 5 so that four simulations ran side by side, each with one thread:

.. code-block:: text

   make adc-rates ADC_RATE_CASES=6.666:17:0:0:0 ADC_RATE_TRIALS=80 ADC_RATE_FRAMES=800 \
     ADC_RATE_SEED=2 ADC_RATE_LOGS=build/meas/fast17/seed2 THREADS=1
   make frame-phases THREADS=1

The old frame assembly ran in a second clone at 5b9caa9 with this run's bench and ``Makefile`` copied in. The 109 runs of the ADC rates bench took 76 minutes of simulator time and 20 minutes of wall time, and a trial of 800 sample periods takes about 0.7 s.

Before and after
----------------

The window check is on in both columns. A failure counts phase sets with any lost input frame but a fast port's surplus, a word lost at a full FIFO, a port that stops delivering, or a frame outside the window.

.. list-table::
   :header-rows: 1

   * - Case
     - 5b9caa9
     - 9e85fbb
   * - ``make adc-rates``, the nine cases, 8 trials of 300 sample periods
     - 5 pass, 4 fail (window): 6.666:3:0:0:0, 7.518:0:3:0:0 and 7.518:0:0:0:-10 in 8 of 8, 6.666:0:0:-30:0 in 1 of 8
     - 8 pass, 6.666:0:0:-30:0 fails in 1 of 8 (window)
   * - All four 17.0% fast at 6.666 ns, 3.8% at 7.518 ns, 4 sets of 3,000
     - pass
     - pass, and at 17.2% and 3.9%
   * - All four 17.4% fast at 6.666 ns, 3.95% at 7.518 ns
     - fail 4 of 4 and 1 of 4, lost frames and frames up to 961 ns wide
     - fail 4 of 4 and 1 of 4, lost frames
   * - All four 60% slow at 6.666 ns, 65% at 7.518 ns, 32 sets of 200
     - pass
     - pass
   * - One port 20% fast at 6.666 ns, 800 sample periods
     - fail 63 of 64 (window, up to 567 ns)
     - fail 12 of 448 (window, up to 472 ns), pass 448 at 17%
   * - One port 4% fast at 7.518 ns, 800 sample periods
     - fail 64 of 64 (window, up to 504 ns)
     - fail 384 of 384 (other ports lose input frames), pass 384 at 3.9%
   * - One port 10% slow, 400 sample periods
     - 6.666 ns pass 64, 7.518 ns fail 64 of 64 (window)
     - pass 128 and 64, and 384 at 15% and 256 at 14%
   * - One port 20% slow, 400 sample periods
     - fail 5 of 64 and 11 of 64 (window)
     - fail 15 of 128 and 5 of 64 (window)

On the old frame assembly the check fails in the cases that run r35 passed. With port 0 20% fast at 6.666 ns and 4% fast at 7.518 ns (seed 1):

.. code-block:: text

   FAIL trial 0 phases 182.76 78.31 174.27 111.02: 337 of 846 frames break the window, sync words up to 467.3 ns apart
   adc rates: trial 0, frame 6, input frames 9 8 7 7, sync words 467.3 ns apart, window 450.8 ns
   adc rates: FAIL, 63 errors in 64 trials
   FAIL trial 0 phases 182.76 78.31 174.27 111.02: 96 of 814 frames break the window, sync words up to 492.7 ns apart
   adc rates: trial 0, frame 22, input frames 24 24 24 24, sync words 454.3 ns apart, window 435.7 ns
   adc rates: trial 0, frame 23, input frames 25 25 25 25, sync words 473.5 ns apart, window 435.7 ns
   adc rates: trial 0, frame 24, input frames 26 26 26 26, sync words 492.7 ns apart, window 435.7 ns
   adc rates: FAIL, 64 errors in 64 trials

At 7.518 ns the fast port slides 19.2 ns a frame past the others, and its frames go on up to 500 ns apart from theirs before the old assembly cuts them again.

Findings on the new frame assembly
----------------------------------

With one port fast, the frames now follow that port. It loses no input frame, and each other port is absent from one frame for every surplus input frame and delivers it in the next. The bound is then the engine's 64 cycles a frame, as for all four. At 7.518 ns, 4% fast fails in every phase set because the other ports lose input frames, where run r35 passed 384 phase sets on the old assembly by the loss count alone.

Frames still break the window, at 18% fast and beyond at 6.666 ns and from 15% slow at 7.518 ns and 16% slow at 6.666 ns, and in one default case. In such a frame, a port that was a frame behind dropped its oldest frame as the frame opened and took its next sync word, which was already in its FIFO, without judging it against the window. Traces of two such frames, at 20% fast and at 30% slow at 6.666 ns, showed that port starting its drop at the frame start with its next sync word held in its FIFO. A scratch copy of the bench that also noted a drop while each frame was open found one in every one of the 482 frames outside the window of four failing runs (the default case, 20% fast with seed 2, 16% slow at 6.666 ns and 20% slow at 7.518 ns). The default case fails with these lines:

.. code-block:: text

   FAIL trial 4 phases 121.15 442.62 316.98 409.30: 32 of 283 frames break the window, sync words up to 466.7 ns apart
   adc rates: trial 4, frame 2, input frames 4 3 -1 4, sync words 466.7 ns apart, window 450.8 ns
   adc rates: FAIL, 1 errors in 8 trials

So ``make adc-rates`` fails on the present RTL in case 6.666:0:0:-30:0, and the case stays in as a listed miss. With one port slow, the other ports lose input frames from 16% slow at 6.666 ns and 15% at 7.518 ns, which the bench allows as surplus over the slow port. At 10% slow at 6.666 ns one phase set of 128 lost one input frame of a port at the nominal rate.

A frame that the fast port forms alone took place 1,105 times in 448 phase sets at 17% fast (6.666 ns) and 3 times in 384 at 3.9% fast (7.518 ns). The frame after it came at most 53 cycles after its last FIFO read at either clock. The worst wait overall was 66 cycles, with one port slow, against 19 to 21 with the four ports at one rate.

.. list-table:: ADC rates on 9e85fbb, port 0 fast or port 2 slow
   :header-rows: 1

   * - Ports
     - 6.666 ns
     - 7.518 ns
   * - All four fast, 3,000 sample periods, 4 phase sets
     - pass at 17.2%, fail at 17.4%
     - pass at 3.9%, fail in 1 of 4 at 3.95%
   * - All four slow, 200 sample periods, 32 phase sets
     - pass at 60%, fail at 62%
     - pass at 65%, fail at 67%
   * - One port fast, 800 sample periods
     - pass at 17% (448 phase sets), fail in 8 of 128 at 18%
     - pass at 3.9% (384 phase sets), fail in all 384 at 4%
   * - One port slow, 400 sample periods
     - pass at 15% (384 phase sets), fail in 20 of 128 at 16%
     - pass at 14% (256 phase sets), fail in 1 of 64 at 15%

One port fast also passed 128 phase sets at each of 1, 2, 3, 5, 10, 15 and 16% at 6.666 ns and 1, 2, 3 and 3.5% at 7.518 ns. One port slow passed 128 and 64 phase sets at 10% and 12%, and 64 at 13% at 7.518 ns. The failures in the other one-port cases are all window failures, some at 17% to 50% slow, every set at 55% slow at 6.666 ns (also words lost at a full FIFO, frames up to 615 ns wide), and some at 19% to 21% fast at 6.666 ns.

Frame phases
------------

``make frame-phases`` (400 trials, seed 1) gives the same summary lines on both frame assemblies, and the logs are equal apart from run times. Its ports run at one rate, and it found neither fault that 45b4287 removed.

.. code-block:: text

   frame phases: at most 17 words in a FIFO at a frame start
   frame phases: 1 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 47 cycles for a frame register half, 2 in steady traffic
   frame phases: PASS, 400 trials at 6.666 ns
   frame phases: at most 19 words in a FIFO at a frame start
   frame phases: 0 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 49 cycles for a frame register half, 11 in steady traffic
   frame phases: PASS, 400 trials at 7.518 ns

``make unit-benches`` passes 14 of 14 with the new bench.

Not run: a fix for the held sync word of a dropping port, the uplink latency with ports at different rates (a frame that waits 66 cycles for its slot 0 comes 47 cycles later than in steady traffic), failing rates beyond the ones above with more phase sets, and the testbench and flow.
