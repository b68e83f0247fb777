Run r46: the ADC rate tolerance and frame phases on the mended frame assembler
==============================================================================

Commits a3596de and ab97afe changed the frame assembler in three ways. Each port's sixteenth word now waits at its FIFO head while the other register half holds a frame whose dispatch has not reached step 44 of 64, so a frame no longer waits in its half after its last FIFO read. A sync word less than 16 words after the port's last one takes over that word's arrival record, and the sync word left without a record is discarded with its input frame. A dropping port's held sync word that came 14 words or more before the sync word of a port in the frame is dropped with its input frame, and a drop that reaches the next sync word in the cycle in which a frame starts judges that word as held. This run repeats the grids of run r42 on commit 41d2cda, with the same bench, phase sets and seeds, and gives the figures of the interface document's ADC rate tolerance and of the specification's Schedule and Frame phases.

The hold moved the waits. The longest wait from a frame's last FIFO read to its slot 0 is 21 cycles in every case that ran, inside the tolerance and outside it, against up to 66 cycles on commit 2ee9674. A frame that completes while the frame before it is still dispatched now waits before its last read, in the FIFOs. For the same reason the frame phases bench's longest wait of a sync word for a free register half after a port's reset fell from 47 and 49 cycles to 15 at both clocks, since the frame before can then complete at most 20 cycles before its half is free. Steady traffic keeps 2 and 11 cycles.

The tolerance itself did not move. All four ports pass and fail at the same rates, one port passes 35% fast at 6.666 ns and 3.9% at 7.518 ns, and one port passes 45% slow at both clocks and fails 48% in the same phase sets as before, with the same lines. The rule that drops an early held word counts in the framed port's words, as the window does, so against a port 48% slow it drops only a word that came 841 ns or more early, and the failing frames, with sync words 455.7 to 459.9 ns apart, stand as before. Above 35% fast the failures changed. At 40% the fast port lost words at its full FIFO in 120 of 448 phase sets, where it lost more input frames than its surplus in 2 of 448 before, and 38% failed 3 of 448 the same way. The other ports lost no input frame up to 45% fast, where they did before.

Commands
--------

The phase sets were split over seeds as in run r42, 448 as 128 of seed 1 and 80 each of seeds 2 to 5, 384 as 128 each of seeds 1 to 3 and 256 as 64 each of seeds 1 to 4, with five simulations side by side, each with one thread:

.. code-block:: text

   make adc-rates ADC_RATE_CASES=6.666:35:0:0:0 ADC_RATE_TRIALS=80 ADC_RATE_FRAMES=800 \
     ADC_RATE_SEED=2 ADC_RATE_LOGS=build/r46/fast35/seed2 THREADS=1
   make adc-rates ADC_RATE_CASES=7.518:0:0:-45:0 ADC_RATE_TRIALS=64 ADC_RATE_FRAMES=400 \
     ADC_RATE_SEED=3 ADC_RATE_LOGS=build/r46/slow45/seed3 THREADS=1
   make adc-rates ADC_RATE_LOGS=build/r46/default/seed1 THREADS=1
   make frame-phases THREADS=1

Port 0 ran fast or port 2 slow. The 64 runs of single cases, the nine default cases and the frame phases bench took 93 minutes of simulator time and 22 minutes of wall time. Sixteen runs of a scratch copy of the bench took 15 minutes more. A trial of 800 sample periods takes about a second.

Before and after
----------------

The 2ee9674 column gives run r42's figures. A failure counts phase sets with any lost input frame but a port's surplus, a word lost at a full FIFO, a port that stops delivering, or a frame outside the window.

.. list-table::
   :header-rows: 1

   * - Case
     - 2ee9674
     - 41d2cda
   * - ``make adc-rates``, the nine cases, 8 trials of 300 sample periods
     - 9 pass
     - 9 pass
   * - All four 17.2% fast at 6.666 ns, 3.9% at 7.518 ns, 4 sets of 3,000
     - pass
     - pass
   * - All four 17.4% fast at 6.666 ns, 3.95% at 7.518 ns
     - fail 4 of 4 and 1 of 4, lost frames
     - fail 4 of 4 and 1 of 4, lost frames
   * - All four 60% slow at 6.666 ns, 65% at 7.518 ns, 32 sets of 200
     - pass
     - pass
   * - All four 62% slow at 6.666 ns, 67% at 7.518 ns
     - fail 32 of 32 and 32 of 32
     - fail 32 of 32 and 32 of 32
   * - One port 17% fast at 6.666 ns, 448 sets of 800
     - pass, 133 frames alone in 25 sets, 2,773 surplus drops
     - pass, 133 frames alone in 25 sets, 2,773 surplus drops
   * - One port 35% fast at 6.666 ns, 448 sets
     - pass, 44 frames alone in 9 sets, 1,271 surplus and 94,230 backlog drops, FIFO up to 31 words
     - pass, 81 frames alone in 17 sets, 2,016 surplus and 90,274 backlog drops, FIFO up to 31 words
   * - One port 38% fast at 6.666 ns, 448 sets
     - not run
     - fail 3 of 448 (words lost at the fast port's full FIFO)
   * - One port 40% fast at 6.666 ns, 448 sets
     - fail 2 of 448 (the fast port loses more than its surplus)
     - fail 120 of 448 (words lost at the fast port's full FIFO)
   * - One port 45% fast at 6.666 ns, 128 sets
     - fail 36 of 128 (full FIFO, other ports lose input frames)
     - fail 48 of 128 (full FIFO only)
   * - One port 3.9% fast at 7.518 ns, 384 sets
     - pass, 2 frames alone in 1 set, 8 surplus drops
     - pass, 2 frames alone in 1 set, 8 surplus drops
   * - One port 4% fast at 7.518 ns, 384 sets
     - fail 382 of 384 (other ports lose input frames)
     - fail 382 of 384 (other ports lose input frames)
   * - One port 10% slow, 128 and 64 sets of 400
     - pass, one set at 6.666 ns loses one input frame of a port at the nominal rate
     - the same, in the same set
   * - One port slow, first backlog drops of the other ports
     - 16% at 6.666 ns (46 of 128 sets), 15% at 7.518 ns (1 of 64)
     - 16% (46 of 128 sets) and 15% (1 of 64)
   * - One port 45% slow, 384 and 256 sets
     - pass
     - pass
   * - One port 48% slow, 384 and 256 sets
     - fail 1 of 384 and 2 of 256 (window)
     - fail 1 of 384 and 2 of 256 (window), the same sets
   * - One port 50% slow, 128 and 64 sets
     - fail 2 of 128 and 1 of 64 (window, up to 494.6 ns)
     - fail 2 of 128 and 1 of 64 (window, up to 494.6 ns)
   * - One port 55% slow at 6.666 ns, 128 sets
     - fail 128 of 128 (window up to 615 ns, full FIFO)
     - fail 128 of 128 (window up to 615.4 ns, full FIFO)
   * - Longest wait from the last FIFO read to slot 0, all four at one rate (cycles)
     - 19 to 21 and 19
     - 19 to 21 and 19
   * - The same, one port fast
     - 65 and 56
     - 21 and 21
   * - The same, the frame after a frame alone
     - 53 and 53
     - 21 and 21
   * - The same, one port slow
     - 66 and 66
     - 21 and 21
   * - ``make frame-phases``, 400 trials at each clock, a sync word's wait for a free half after a port's reset (cycles)
     - 47 and 49
     - 15 and 15

Where two figures are given for a row of both clocks, the first is at 6.666 ns. A later scratch run of the ADC rates bench with all four ports at the nominal rate, seed 9 and 300 sample periods a trial, saw 21 cycles at 7.518 ns in trials 6 and 15, so the interface document gives 19 to 21 cycles at both clocks for that row. The slot 0 waits of one port come from the passing rates above (17%, 35% and 3.9% fast, 45% slow). A typical pair of trials at 17% fast, with the same frames and drops as in run r42:

.. code-block:: text

   adc rates: trial 0, 936 frames, 0 of them with one port, 0 surplus drops, 0 backlog drops, slot 0 at most 21 cycles after the last read, 0 after a frame with one port
   adc rates: trial 39, 823 frames, 5 of them with one port, 114 surplus drops, 0 backlog drops, slot 0 at most 21 cycles after the last read, 21 after a frame with one port

The RTL measured here is commit 41d2cda's. Commit 6b6c1b2 later changed only what a port's reset does to the other ports' arrival records. The ADC rates bench resets its ports only together, at the start of each trial, so its grids do not reach that change, and the frame phases bench on the later RTL (CI of commit 9c6767d, 400 trials at each clock with seed 1) prints the same summary lines as below, with its short reset trials added.

Frame phases
------------

Apart from the longest wait for a free half, the summary lines are those of run r42:

.. code-block:: text

   frame phases: at most 17 words in a FIFO at a frame start
   frame phases: 1 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 15 cycles for a frame register half, 2 in steady traffic
   frame phases: PASS, 400 trials at 6.666 ns
   frame phases: at most 19 words in a FIFO at a frame start
   frame phases: 0 times a port was absent from one frame while the frames were cut afresh
   frame phases: a sync word waited at most 15 cycles for a frame register half, 11 in steady traffic
   frame phases: PASS, 400 trials at 7.518 ns

FIFO levels with one port slow
------------------------------

A scratch copy of the bench noted every port's FIFO level, less a held sixteenth word, in the cycle in which the backlog count of each frame is last taken. With port 2 45% slow at 7.518 ns (256 phase sets), the ports at the nominal rate held up to 27 words there, and 17 or more at 29% of about 80,000 frame ends, in every phase set. At 6.666 ns (128 sets) the figures were the same. No port reached 17 words at 14% slow, nor at 15% at 6.666 ns. One port did at 3 frame ends of one set of 64 at 15% slow at 7.518 ns, and from 16% slow the ports at the nominal rate reached it in 46 of 128 sets at 6.666 ns and 22 of 64 at 7.518 ns. That fits the specification's Frame phases, which allows a port 17 words only from about 15% slow.

.. code-block:: text

   scratch: trial 0, 295 frame ends, levels at most 26 25 8 24, at 17 or more 105 120 0 105 times
   scratch: trial 1, 300 frame ends, levels at most 25 25 7 25, at 17 or more 100 114 0 100 times

The overflow at 40% fast
------------------------

The same scratch copy sorted the words lost at the fast port's full FIFO by the frame assembler's state. In 128 phase sets of seed 1 none was lost while a sixteenth word was held or while a frame waited for a free half as seen by the core. A trace of the first overflow (seed 1, trial 2) shows the sequence. A frame opened with all four FIFOs holding 14 to 28 words, and all four ports read their fifteenth words in the same cycle. The fast port then held 17 words with its sixteenth, so it was counted at 16 and not judged behind. Its sixteenth word waited 32 cycles for dispatch, during which its FIFO rose to 27 words, and the next frame waited 15 more cycles for a free half, with the FIFO at 31 words. That frame opened without a drop, and the ADC side found the FIFO full before the new read pointer reached it. On 2ee9674 a longer wait for a free half took the place of the hold, with the count taken at the same point of the frame, so why the overflow now happens in 120 sets and in none there was not traced. The documented bound of 35% is not affected.

Not run: a trace of the 40% overflow on 2ee9674 and of why the frames alone at 35% fast rose from 44 to 81, a fix for the window of a held sync word against a slow port, rates between the grid's steps (one port fast between 35% and 38%, slow between 45% and 48%), the uplink latency with ports at different rates beyond the wait to slot 0, ``make unit-benches``, and the testbench and flow.
