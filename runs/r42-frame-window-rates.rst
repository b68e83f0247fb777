Run r42: the frame window in the ADC rates bench and the ADC rate tolerance again
=================================================================================

Run r35 measured the ADC rate tolerance on the frame assembly of commit 5b9caa9 with a bench that counted lost input frames but never checked that a frame's sync words belong together. Frames that held samples of two sample periods passed that bench. This run adds the check, shows it failing on that frame assembly and measures the tolerance on two later ones. The first mend, commit 45b4287, measured at commit 9e85fbb, judges a waiting sync word by the word counts recorded when it arrived and drops at most one frame while a frame waits for a free register half. The final frame assembly, commits 78d4b40 and 2ee9674, measured at commit 2ee9674, also judges a dropping port's held sync word by its arrival. It makes a port that leads the others by the window again within 127 frames of forming a frame alone drop that surplus input frame. The figures of the interface document, section ADC rate tolerance, come from the final frame assembly.

Window check
------------

The bench of ``make adc-rates`` notes the time of the ADC edge that writes each sync word into its FIFO, for every input frame of every port. For each delivered frame it checks every pair of present ports. A sync word may come at most 14 word periods of the other port after that port's sync word, plus two core cycles (13.3 ns at 6.666 ns, 15.0 ns at 7.518 ns) because the core sees each write two or three cycles late and compares the counts once a cycle. A trial with any frame outside this window fails and lists the first four such frames. Each trial also gives the most cycles from a frame's last FIFO read to its slot 0, overall and after a frame with one port present. For the final frame assembly the bench also counts the input frames dropped by a fast port's second lead (surplus drops) and by a port that holds 17 words (backlog drops). On one port 17% fast at 6.666 ns the surplus drops matched the fast port's lost input frames to within one frame a trial.

The grids follow run r35 with port 0 fast or port 2 slow. The phase sets were split over seeds, 448 as 128 of seed 1 and 80 each of seeds 2 to 5, 384 as 128 each of seeds 1 to 3 and 256 as 64 each of seeds 1 to 4, so that several simulations ran side by side, each with one thread:

.. code-block:: text

   make adc-rates ADC_RATE_CASES=6.666:35:0:0:0 ADC_RATE_TRIALS=80 ADC_RATE_FRAMES=800 \
     ADC_RATE_SEED=2 ADC_RATE_LOGS=build/meas/fast35/seed2 THREADS=1
   make adc-rates THREADS=1
   make frame-phases THREADS=1

The frame assembly of 5b9caa9 ran in a second clone with this run's bench and ``Makefile`` copied in. On 9e85fbb, 109 runs of the ADC rates bench took 76 minutes of simulator time and 20 minutes of wall time with four side by side. On 2ee9674, 101 runs, the nine default cases and the frame phases bench took 123 minutes of simulator time and 32 minutes of wall time with five side by side, and four scratch runs took 3 minutes more. A trial of 800 sample periods takes about 0.9 s.

Before and after
----------------

The window check is on in every column. A failure counts phase sets with any lost input frame but a fast port's surplus, a word lost at a full FIFO, a port that stops delivering, or a frame outside the window. The 9e85fbb column gives the figures measured on the first mend.

.. list-table::
   :header-rows: 1

   * - Case
     - 5b9caa9
     - 9e85fbb
     - 2ee9674
   * - ``make adc-rates``, the nine cases, 8 trials of 300 sample periods
     - 5 pass, 4 fail (window): 6.666:3:0:0:0, 7.518:0:3:0:0 and 7.518:0:0:0:-10 in 8 of 8, 6.666:0:0:-30:0 in 1 of 8
     - 8 pass, 6.666:0:0:-30:0 fails in 1 of 8 (window)
     - 9 pass
   * - All four 17.2% fast at 6.666 ns, 3.9% at 7.518 ns, 4 sets of 3,000
     - pass at 17.0% and 3.8%
     - pass
     - pass
   * - All four 17.4% fast at 6.666 ns, 3.95% at 7.518 ns
     - fail 4 of 4 and 1 of 4, lost frames and frames up to 961 ns wide
     - fail 4 of 4 and 1 of 4, lost frames
     - fail 4 of 4 and 1 of 4, lost frames
   * - All four 60% slow at 6.666 ns, 65% at 7.518 ns, 32 sets of 200
     - pass
     - pass
     - pass
   * - All four 62% slow at 6.666 ns, 67% at 7.518 ns
     - fail 32 of 32 at 62%, 67% not run
     - fail 32 of 32 and 32 of 32
     - fail 32 of 32 and 32 of 32
   * - One port 20% fast at 6.666 ns, 800 sample periods
     - fail 63 of 64 (window, up to 567 ns)
     - fail 12 of 448 (window, up to 472 ns)
     - pass 128
   * - One port fast at 6.666 ns, highest rate passing 448 sets
     - not run
     - 17%
     - 35%, and 40% fails 2 of 448
   * - One port 4% fast at 7.518 ns, 800 sample periods
     - fail 64 of 64 (window, up to 504 ns)
     - fail 384 of 384 (other ports lose input frames)
     - fail 382 of 384 (other ports lose input frames)
   * - One port 10% slow, 400 sample periods
     - 6.666 ns pass 64, 7.518 ns fail 64 of 64 (window)
     - pass 128 and 64
     - pass 128 and 64
   * - One port 20% slow, 400 sample periods
     - fail 5 of 64 and 11 of 64 (window)
     - fail 15 of 128 and 5 of 64 (window)
     - pass 128 and 64
   * - One port 45% slow at 7.518 ns
     - fail 28 of 64 (window)
     - fail 20 of 64 (window)
     - pass 256
   * - One port slow, highest rate passing 384 and 256 sets
     - not run
     - 15% and 14%
     - 45% and 45%, and 48% fails 1 of 384 and 2 of 256 (window)

On the old frame assembly the check fails in the cases that run r35 passed. With port 0 20% fast at 6.666 ns and 4% fast at 7.518 ns (seed 1):

.. code-block:: text

   FAIL trial 0 phases 182.76 78.31 174.27 111.02: 337 of 846 frames break the window, sync words up to 467.3 ns apart
   adc rates: trial 0, frame 6, input frames 9 8 7 7, sync words 467.3 ns apart, window 450.8 ns
   adc rates: FAIL, 63 errors in 64 trials
   FAIL trial 0 phases 182.76 78.31 174.27 111.02: 96 of 814 frames break the window, sync words up to 492.7 ns apart
   adc rates: trial 0, frame 22, input frames 24 24 24 24, sync words 454.3 ns apart, window 435.7 ns
   adc rates: FAIL, 64 errors in 64 trials

On the first mend a port that dropped its oldest frame as a frame opened took its next sync word, already in its FIFO, without judging it against the window. That gave the window failures from 18% fast and from 16% and 15% slow, and the default case 6.666:0:0:-30:0 in 1 of 8.

Findings on the final frame assembly
------------------------------------

The default cases all pass, and no window failure is left below 48% slow or 60% fast. With one port fast, the frames are cut afresh each time it leads one of the others by the window, and follow it. Only when the other three lie closer together than it gains in one input frame does it form a frame alone, and it then drops its surplus frames until 127 frames have passed. In a scratch copy of the bench that printed every trial's phases, the 4 of 128 phase sets of seed 1 at 17% fast with frames alone had the other three within 22 to 61 ns, and every set without had them more than 84 ns apart, against a gain of 73 ns an input frame. A typical pair of trials at 17% fast:

.. code-block:: text

   adc rates: trial 0, 936 frames, 0 of them with one port, 0 surplus drops, 0 backlog drops, slot 0 at most 55 cycles after the last read, 0 after a frame with one port
   adc rates: trial 39, 823 frames, 5 of them with one port, 114 surplus drops, 0 backlog drops, slot 0 at most 60 cycles after the last read, 53 after a frame with one port

.. list-table:: One port fast on 2ee9674, over all phase sets of a row
   :header-rows: 1

   * - Rate and clock
     - Phase sets
     - Frames alone
     - Surplus drops
     - Backlog drops
     - Longest wait to slot 0, overall and after a frame alone (cycles)
   * - 17% at 6.666 ns
     - 448
     - 133, in 25 sets
     - 2,773
     - 0
     - 65 and 53
   * - 35% at 6.666 ns
     - 448
     - 44, in 9 sets
     - 1,271
     - 94,230
     - 65 and 53
   * - 3.9% at 7.518 ns
     - 384
     - 2, in 1 set
     - 8
     - 0
     - 56 and 53

Above 17.2% at 6.666 ns the frames come faster than the engine takes them, and the fast port, which fills first, drops its oldest frames by the 17-word rule. The other ports lost no input frame up to 35%, where the fast port's FIFO held up to 31 words. At 40% the fast port lost more than its surplus in two phase sets, and from 45% it loses words at its full FIFO:

.. code-block:: text

   adc rates: trial 11, 880 frames, 0 of them with one port, 0 surplus drops, 330 backlog drops, slot 0 at most 54 cycles after the last read, 0 after a frame with one port
   FAIL trial 11 phases 225.72 232.63 38.44 134.13: port 0 lost 330 of 1120 input frames
   FAIL trial 3 phases 63.90 297.92 116.29 298.48: port 0 lost 36 words at a full FIFO
   FAIL trial 3 phases 63.90 297.92 116.29 298.48: port 1 lost 18 of 800 input frames

At 7.518 ns the other ports lose input frames from 4% fast, as on the first mend, and the fast port hardly drops at all:

.. code-block:: text

   FAIL trial 0 phases 182.76 78.31 174.27 111.02: port 1 lost 6 of 800 input frames
   adc rates: trial 0, port 0 at +4.00%, 832 input frames, 0 lost, absent from 0 frames, at most 28 words
   adc rates: trial 0, 831 frames, 0 of them with one port, 0 surplus drops, 24 backlog drops, slot 0 at most 53 cycles after the last read, 0 after a frame with one port

With one port slow, the other ports drop input frames by the 17-word rule from 16% slow at 6.666 ns (46 of 128 sets) and 15% at 7.518 ns (1 of 64), which the bench allows as surplus over the slow port. The same set as on the first mend lost one input frame of a port at the nominal rate at 10% slow at 6.666 ns. The frames stay within the window up to 45% slow. From 48% a few frames break it:

.. code-block:: text

   FAIL trial 95 phases 168.53 104.73 300.79 467.67: 1 of 344 frames break the window, sync words up to 455.7 ns apart
   adc rates: trial 95, frame 30, input frames 38 38 20 38, sync words 455.7 ns apart, window 450.8 ns
   FAIL trial 68 phases 187.35 145.84 75.02 210.62: 206 of 207 frames break the window, sync words up to 460.4 ns apart
   adc rates: trial 68, frame 1, input frames 3 3 2 3, sync words 460.4 ns apart, window 450.8 ns

The first pair is 48% slow and the second 50% slow, both at 6.666 ns. Trials 40 and 68 at 50% slow failed with the same lines on the first mend. In every such frame the slow port's sync word came 455.7 to 494.6 ns after the sync word of a port at the nominal rate, which is more than 14 of that port's words and the crossing allowance. A scratch copy of the bench that flagged each frame in which a port took its held sync word after dropping a frame found the flag on every failing frame that it listed, in all five failing trials (48% and 50% slow at 6.666 ns, 48% at 7.518 ns). The frame assembly judges a held sync word against each port taken into the frame in that port's words, and 14 words of a port 48% slow span 841 ns. A held sync word of a port at the nominal rate that came up to 841 ns before a slow port's sync word therefore passes the check. That explanation fits the lines, but which port held its sync word was not traced.

.. list-table:: ADC rates on 2ee9674, port 0 fast or port 2 slow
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
     - pass at 35% (448 phase sets), fail in 2 of 448 at 40%
     - pass at 3.9% (384 phase sets), fail in 382 of 384 at 4%
   * - One port slow, 400 sample periods
     - pass at 45% (384 phase sets), fail in 1 of 384 at 48%
     - pass at 45% (256 phase sets), fail in 2 of 256 at 48%

One port fast also passed 128 phase sets at each of 1, 2, 3, 5, 10, 15, 16, 18, 19, 20, 21 and 25% at 6.666 ns, 448 at 17% and 30%, and 128 at each of 1, 2, 3, 3.5 and 3.8% at 7.518 ns. It failed in 36 of 128 at 45%, 20 at 50%, 93 at 60%, 114 at 80% and 4 at 100% at 6.666 ns, with words lost at the fast port's full FIFO, input frames lost by the other ports and, from 60%, frames outside the window. At 7.518 ns it failed in 128 of 128 at 5%, 127 at 10% and 101 at 20%. One port slow passed 128 and 64 phase sets at 10%, 12%, 16% and 20%, 384 at 15% and 128 at 17%, 18%, 30%, 35% and 40% at 6.666 ns, and 64 at 13% and 15% and 256 at 14% at 7.518 ns. At 50% it failed 2 of 128 and 1 of 64 on the window, and at 55% at 6.666 ns every set failed, with words lost at a full FIFO and frames up to 615 ns wide.

Frame phases
------------

``make frame-phases`` (400 trials, seed 1) gives the same summary lines on all three frame assemblies. The logs of 5b9caa9 and 9e85fbb are equal apart from run times, and those of 9e85fbb and 2ee9674 are equal. Its ports run at one rate, and it exercises neither the window of a held sync word nor a fast port's lead.

.. code-block:: text

   frame phases: at most 17 words in a FIFO at a frame start
   frame phases: 1 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 47 cycles for a frame register half, 2 in steady traffic
   frame phases: PASS, 400 trials at 6.666 ns
   frame phases: at most 19 words in a FIFO at a frame start
   frame phases: 0 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 49 cycles for a frame register half, 11 in steady traffic
   frame phases: PASS, 400 trials at 7.518 ns

``make unit-benches UNIT_BENCHES=adc_rates_tb FRAME_PERIODS=`` passes with the bench's drop counts, on the top's sources.

Not run: a fix for the window of a held sync word against a slow port, a trace of the 48% slow failures beyond the flag above, the uplink latency with ports at different rates (a frame that waits 66 cycles for its slot 0 comes 47 cycles later than in steady traffic), failing rates with more phase sets than above, the whole ``make unit-benches``, and the testbench and flow.
