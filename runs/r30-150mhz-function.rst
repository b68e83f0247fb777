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
