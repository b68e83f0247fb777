Interface
=========

Rodriguesa-CNS takes 64 channels of 12-bit samples on four ADC ports, removes the noise that is common to the channels, and sends the cleaned samples on a 32-bit uplink. You configure it with packets on an 8-bit downlink and test its memories through a 1149.1 TAP. This document gives what you see at the ports and in the registers, in enough detail to verify the design from. The specification gives the architecture behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 6.666 ns (150 MHz), or 7.518 ns (133 MHz) in a 133 MHz system
     - engine, partitions, FIFO read sides, BIST sequencer
   * - ``adc0_clk`` to ``adc3_clk``
     - 15.625 ns (64 MHz)
     - ADC receivers and FIFO write sides
   * - ``tck``
     - 100 ns (10 MHz)
     - TAP

All clocks are asynchronous to each other. In the scan shift mode every clock runs at 50 ns (``tck`` at 100 ns or faster).

Every reset is active low, takes effect asynchronously and is released through a two-flop reset synchronizer in its own domain. No port accepts a transfer while the logic behind it is in reset: ADC words, downlink bytes and TAP shifts are ignored, and ``ul_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n``
     - 64 ns, with ``clk`` and the ADC clocks running
     - The whole engine, the partitions, all registers (back to their reset values), both sides of all four ADC FIFOs and the BIST sequencer. A running BIST stops with every macro enable low. The TAP is not reset. START keeps its value, and a rising edge of START while ``rst_n`` is low starts no run.
   * - ``adcN_rst_n``
     - 64 ns, with ``clk`` and ``adcN_clk`` running
     - ADC receiver N and both sides of FIFO N. The core side sees the reset through a two-flop synchronizer and clears FIFO N's read side synchronously, and the frame assembler discards port N's open frame. The other ports and the engine go on, and port N is absent from every frame until it delivers a whole frame again.
   * - ``trst_n``
     - 200 ns, with ``tck`` running
     - The TAP only, which enters Test-Logic-Reset. A running BIST completes, and its result can be read after the TAP is out of reset.

The minimum lengths cover the two-flop synchronizers on the other side of each FIFO (three cycles of ``clk`` or four of an ADC clock) and leave margin. The partitions leave reset one cycle after the core's reset synchronizer releases, and then clear their memories for 256 cycles. The engine discards every ADC word that it reads in the first 259 cycles after the synchronizer's release, and the first frame opens on the next sync word that it reads from a FIFO.

ADC ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``adcN_valid``
     - in
     - 1
     - a sample is on ``adcN_data``
   * - ``adcN_sync``
     - in
     - 1
     - the sample is channel 0 of the port's frame
   * - ``adcN_data``
     - in
     - 12
     - sample, unsigned ADC code

The inputs are sampled on the rising edge of ``adcN_clk`` and are valid 7.0 ns after the previous rising edge at the latest. A sample is written into the FIFO on the next rising edge of ``adcN_clk``, so the last sample before the clock stops waits until it runs again. A port delivers its 16 channels in order, one sample every second ADC cycle, with ``adcN_sync`` high on channel 0. Port N carries channels 16N to 16N+15.

After a reset of either side, a port writes nothing into its FIFO until the first sample with ``adcN_sync`` high. A word that finds the FIFO full (32 words) is dropped.

Frame assembly
--------------

A frame is one sample of each of the 64 channels. The engine starts a frame when it reads the first sync word from any FIFO, and takes from each port the sync word and the 15 words that follow it. Each word has its channel's pedestal subtracted, giving a 13-bit signed value.

A port is absent from a frame, and its 16 channels are marked absent, when:

* its sync word arrived in its FIFO in or after the cycle in which another port of the frame had received its fifteenth word, counting the words still in that port's FIFO (437.5 ns after that port's sync word),
* its sync word has not been read in the 127 cycles after the cycle in which the frame started,
* it has read its sync word, and its next word is not at its FIFO head within 12 cycles of the word before (its ADC clock or its words stopped),
* a sync word arrives before its sixteenth word, or
* its FIFO is reset while the frame is open.

The first rule counts ADC time, so the window for a late sync word is the same at any core clock: a port is present whose sync word comes less than 14 word periods (437.5 ns) after the earliest sync word of the frame, to within the FIFO crossing. It holds for sync words that wait at their FIFO heads when the frame starts too, since the engine notes every port's word count as each sync word arrives. Of two sync words waiting when a frame starts, the later is absent if it arrived after the earlier port's fifteenth word. A sync word that arrives less than 16 words after the port's last sync word cuts that port's input frame short. If the input frame has not been started by then, the engine discards it at the FIFO head like words that are not sync words, and the port is judged by its next sync word. Four ports at any phases can always be cut into frames whose sync words lie within 375 ns, and the window keeps out a sync word of the next sample period, which ports less than 62.5 ns apart would bring 438 ns or more after the frame's first. The second rule only ends a frame in which no other port is still running. A port's sixteenth word comes 468.75 ns after its sync word, and the third rule watches each word, so a port that has started is not absent while its words keep coming.

An absent port's words of that frame are discarded up to its next sync word. Words after the sixteenth that are not sync words are discarded. A frame in which all four ports are absent is discarded and gets no frame number. Otherwise the frame is complete when every port is either done or absent, and gets the next frame number, counting from 0 after reset.

A port whose FIFO holds 17 or more words, a whole frame and the first word of the next, is a frame behind the others, and it drops its oldest frame: the engine discards words from the head of that FIFO up to its next sync word. The count is taken while the engine waits to start a frame. The last frame's count is taken in the cycle in which it had all its words but the sixteenth words that wait for dispatch (see below), not counting those, and it stands through that wait and while the engine waits for a free frame register half, because every port gains words during those waits. A port drops at most one frame during such a wait. A port that drops a frame as a frame starts, or whose drop reaches its next sync word in the cycle in which a frame starts, still takes that sync word into the frame, even if another port of the frame has received its fifteenth word by then, if the word was already in its FIFO when the frame started and arrived within 14 words of the sync word of every port already in the frame, either way. A word that arrived 14 words or more before the sync word of a port in the frame fits no later frame either, so the port drops that input frame too and judges its next sync word in the same way. A word that arrived 14 words or more after one is kept for a later frame, and the port is absent. A sync word that arrives after the frame started is judged by the window like any other.

A frame waits for dispatch in the FIFOs, not in its frame register half. While the other half holds a frame that dispatch has not brought to step 44 of its 64 cycles, each port's sixteenth word waits at its FIFO head, and a port does not count that wait against its 12-cycle limit. The frame then completes at most 20 cycles before the frame before it has been dispatched, which is no later than its median needs, so every frame reaches the uplink within the same latency.

A port whose clock runs fast leads the others by a little more in each frame. Each time that its sync word leads one port of the last frame by the window, the frames are cut afresh. That port is absent from one frame and delivers its input frame in the next, and the frames follow the fast port. When its sync word leads every other port of the last frame by the window at once, which happens when they lie closer together than it gains in one input frame, it forms a frame on its own, in which the other ports are absent, and they deliver those input frames in the next frame. If it leads by the window again within 127 frames of that, it drops that input frame instead. It discards its words up to its next sync word and takes that word into the frame, and the ports of the last frame join the frame, so no frame is added. This second lead applies when the fast port was in the last frame and is the only port of the open frame that has received its fifteenth word, or the only port that the late sync words waiting at a frame's start are late against. While such a port leads, the ports of the last frame wait for their sync words, up to the 127-cycle limit, instead of being absent. The 127 frames count frames that are complete, and dropped input clears the count. A port that leads twice within 127 frames for another reason, such as a pause of the other ports' clocks between their input frames, drops an input frame in the same way.

A reset of one port's receiver makes only that port absent. When it delivers again, its first sync word either joins the open frame, if it comes inside the window, or waits at its FIFO head for the next frame. No other port loses an input frame because of it, at either clock and at any phase of the ports (section Frame phases of the specification).

Where the ports' phases put the span of a frame's sync words within about one word of the window, the engine can cut the frames afresh once, at start-up, after a port's reset or later in steady traffic: one port is then absent from one frame, whose input frame it delivers in the frame before or after, and no input frame is lost. After a core reset, or once input is taken again after ``CTRL.RUN`` was 0, a BIST run or a memory clear, the first frame opens on the first sync word that arrives after that. A port whose sync word of that input frame arrived before is absent from the first frame and delivers its next input frame in the second, together with the other ports.

The engine drops all input (reads and discards every word) while ``CTRL.RUN`` is 0, while any partition is clearing its memories, and from a BIST request until the engine is released after the run. A frame still being assembled when input starts to be dropped is discarded and gets no frame number.

ADC rate tolerance
------------------

Each port runs from its own ADC clock, so the four rates differ a little from the nominal 64 MHz and from each other. The rate that all four share is bounded by the engine's throughput and by the gap rule. A port that runs faster than the others is bounded by the throughput at 7.518 ns, and at 6.666 ns, where the engine has more cycles to spare, by the frame rules and its FIFO. A port that runs slower than the others is bounded by the frame window.

When all four ports run fast, frames come closer together, and the engine must still take one in 64 cycles. A sample period of 500 ns is 75.0 cycles at 6.666 ns and 66.5 at 7.518 ns, so the ports may run 17.2% fast at 6.666 ns (64 cycles, 426.6 ns) and 3.9% fast at 7.518 ns (481.2 ns). Beyond that, every frame leaves a few more words in the FIFOs, until a port holds 17 words as a frame ends and drops an input frame, or its 32 words overflow. The FIFO depth only sets how long that takes, not the bound.

When all four ports run slow, the window and the 17-word rule count ADC words and keep their meaning. The bound comes from the rule that a port's next word must be at its FIFO head within 12 cycles of the word before. Because the crossing adds up to one cycle of uncertainty, the word period (two ADC cycles) must stay under 11 cycles: 73.3 ns at 6.666 ns and 82.7 ns at 7.518 ns, which is 57% and 62% below the nominal rate.

A port that runs faster than the others gains on them with each of its input frames, by 5 ns at 1% fast and 73 ns at 17%. Each time it leads one of them by the window, the frames are cut afresh. That port is absent from one frame and delivers its input frame in the next, so no input frame is lost, and the frames follow the fast port. The engine then takes as many frames as the fast port has input frames. When the other three ports lie closer together than the fast port gains in one input frame, it leads all of them at once and forms a frame alone, in which they are absent. At each further lead within 127 frames it drops that input frame, which is its surplus, and the frames follow the other ports. The count starts again at each frame alone, and a port that keeps leading forms another frame alone at its first lead after the 127 frames. With random phases this happened in 25 of 448 phase sets at 17% fast at 6.666 ns and in 1 of 384 at 3.9% fast at 7.518 ns.

Once the frames come faster than the engine's 64 cycles a frame, the FIFOs fill. At 6.666 ns the fast port then holds 17 words as a frame ends before any other port does, and it drops its oldest frame. So it loses only its surplus, and the other ports lose nothing, up to 35% fast, where its FIFO holds up to 31 of its 32 words. Above that its FIFO can overflow. The fast port lost words at its full FIFO in 3 of 448 phase sets at 38% fast and in 120 of 448 at 40%, and the other ports lost no input frame up to 45% fast. At 7.518 ns the other ports lose input frames as soon as the fast port runs 4% fast, in 382 of 384 phase sets.

A port that runs slower than the others is absent from the frames for which it has no input frame, and the frames follow the other ports. It holds every frame that it joins open until its sixteenth word while the other ports gain words. From 16% slow at 6.666 ns and 15% at 7.518 ns, another port can then hold 17 words as a frame ends and drop its oldest frame, and the frames follow the slow port for a while. The other ports then lose input frames, which the table counts as surplus over the slow port. Up to 45% slow every frame lies within the window. From 48% slow at either clock a few frames hold sync words up to 495 ns apart (615 ns at 55% slow at 6.666 ns, where words are also lost at a full FIFO). Note that at 10% slow at 6.666 ns, one phase set of 128 already lost one input frame of a port at the nominal rate.

Both cases take engine cycles. A frame cut afresh or formed alone adds a frame to dispatch, and a frame that a slow port held open ends close to the next one, so a frame can complete while the frame before it is still dispatched. Its sixteenth words then wait in the FIFOs (section Frame assembly), and the second table shows that the wait from a frame's last FIFO read to its slot 0 stays at most 21 cycles, as with all four ports at one rate. The bounds for one port were measured rather than derived, with the testbench of ``make adc-rates`` over random phase sets of 800 sample periods (400 for a slow port) in run r46. That testbench also fails any frame in which a port's sync word comes more than 14 word periods, counted in another port's words, after that other port's sync word, with two core cycles allowed for the crossing.

.. list-table:: ADC rate tolerance, from nominal, with no input frame lost except a port's surplus over the slowest port, no word lost at a full FIFO, and every frame within the window (run r46)
   :header-rows: 1

   * - Ports
     - At 6.666 ns
     - At 7.518 ns
     - How it was found
   * - All four faster
     - 17.2%
     - 3.9%
     - 64 cycles a frame. Passes at 17.2% and 3.9%, fails at 17.4% and 3.95% (3,000 sample periods).
   * - All four slower
     - 57%
     - 62%
     - 11 cycles a word. Passes at 60% and 65% (11.7 and 11.9 cycles a word), fails at 62% and 67% (12.3 and 12.6 cycles).
   * - One port faster
     - 35%
     - 3.9%
     - Passes 448 and 384 phase sets. Fails some at 38% and 40% (words lost at the fast port's full FIFO) and nearly all at 4% (other ports lose input frames).
   * - One port slower
     - 45%
     - 45%
     - Passes 384 and 256 phase sets. Fails some at 48% (window).

.. list-table:: Longest wait from a frame's last FIFO read to its slot 0, in core cycles, with one port within the tolerance above (run r46)
   :header-rows: 1

   * - Ports
     - At 6.666 ns
     - At 7.518 ns
   * - All four at one rate
     - 19 to 21
     - 19 to 21
   * - One port faster
     - 21
     - 21
   * - One port faster, the frame after a frame that it formed alone
     - 21
     - 21
   * - One port slower
     - 21
     - 21

The testbench clocks all four ports 8% fast at 6.666 ns for its in-flight ``NOTCH`` and slot 0 writes, so that frames come 69.4 cycles apart. This lies inside the tolerance at 6.666 ns, with about 5.4 cycles a frame to spare. It would lie outside at 7.518 ns, and those cases do not run there.

Median
------

The median of frame n, m[n], is a 13-bit signed value computed from the frame's values d[c] and the previous median m[n-1] (0 after reset). The median unit works as follows.

1. Channel c is available when it is not masked (``MASK``) and not absent. Let A be the number of available channels.
2. Channel c is protected when it is not available or when ``|d[c] - m[n-1]|`` > ``MED_THR``. Let U be the number of unprotected channels.
3. The minimum is ``MED_MIN`` if it is not 0, else floor(A / 2). If U is at least the minimum and U > 0, the candidates are the unprotected channels. Otherwise the candidates are the available channels, and the frame's fallback flag is set.
4. With N candidates (N > 0), m[n] is the candidate value of rank floor((N - 1) / 2) in ascending order (the lower median). With no available channel, m[n] = m[n-1].

The hardware resolves m[n] one bit per cycle, most significant bit first, on the values offset by 4096 (sign bit inverted). At bit b it counts the candidates that equal the result so far in every higher bit and have bit b clear. If the count of candidates already known to be below, plus that count, exceeds the rank, bit b is 0 and the candidates with bit b set drop out. Otherwise bit b is 1, the count is added to those below, and the candidates with bit b clear drop out. This gives exactly the value of step 4.

Partition processing
--------------------

Partition p processes channels 16p to 16p+15, one channel every four cycles, in slot order 0 to 15. Every channel has 16 FIR coefficients w[c][k] (k = 0 to 15) in 24-bit two's complement with 22 fractional bits, and the partition keeps the medians m[n] to m[n-16], of which m[n-1] to m[n-16] are 0 after reset. In each step below, sgn(v) is +1 for v >= 0 and -1 otherwise, and clamp(v, lo, hi) limits v to the range.

For a present sample x = d[c] of frame n:

1. If LMS is enabled (``LMS.ENABLE``) and the channel's update is pending, each coefficient is updated: w[k] = clamp(w[k] + sgn(e[c][n-1]) * sgn(m[n-1-k]) * 2^(MU+4), -2^23, 2^23 - 1), where e[c][n-1] is the channel's last FIR output.
2. The FIR estimate is est = floor(sum over k of w[k] * m[n-k] / 2^22), with the updated coefficients.
3. The FIR output is e = clamp(x - est, -32767, 32767). Its sign is kept for the next update, and the update becomes pending.
4. Notch section 1 filters e, and notch section 2 filters section 1's output. Section 2's output is the cleaned sample.
5. The updated coefficients are written back, whether or not LMS is enabled.

For an absent sample the cleaned sample is 16'h8000, the coefficients and notch words are written back unchanged, the stored sign is kept, and the channel's update stops being pending.

A notch section has input s, its last two inputs s1 and s2, its last two outputs t1 and t2, a 16-bit coefficient a with 14 fractional bits, and a pole shift R = ``NOTCH.Rk`` + 1. Shifts are arithmetic (floor).

.. code-block:: text

   p1  = (a * s1) >>> 14
   ra  = a - (a >>> R)
   p2  = (ra * t1) >>> 14
   q   = t2 - (t2 >>> (R - 1)) + (t2 >>> (2 * R))
   t   = clamp(s + p1 + s2 - p2 - q, -32767, 32767)
   out = t if the section is enabled, else s

This is the notch 1 + a z^-1 + z^-2 over 1 + r a z^-1 + r^2 z^-2 with r = 1 - 2^-R. If the section is enabled and adaptation is enabled (``NOTCH.ADAPT``), a becomes clamp(a - sgn(t) * sgn(s1) * 2^NMU, -32767, 32767). In every case s2 becomes s1, s1 becomes s, t2 becomes t1 and t1 becomes out. Section 2's input history is section 1's output history.

Partition memories
------------------

Each partition has three coefficient memories and a notch memory, each 256 words of 32 bits. Coefficient word address 4c + j holds taps 4j to 4j+3 of channel slot c as 96 bits, tap 4j + i in bits [24i+23:24i]. Bits [31:0] are in ``u_coef0``, [63:32] in ``u_coef1`` and [95:64] in ``u_coef2``. Words 0 to 63 form set 0 and words 128 to 191 set 1, and ``COEF_SET`` selects the active set. The other set is the fallback set, which you can load while the engine runs and switch to at a frame boundary.

.. list-table:: Notch memory, channel slot c
   :header-rows: 1

   * - Address
     - Bits [31:16]
     - Bits [15:0]
   * - 4c
     - x1 (section 1 input history)
     - x2
   * - 4c + 1
     - u1 (section 1 output, section 2 input history)
     - u2
   * - 4c + 2
     - y1 (section 2 output history)
     - y2
   * - 4c + 3
     - a1 (section 1 coefficient)
     - a2 (section 2 coefficient)

After a reset and after every BIST run, each partition writes 0 to all 256 words of its four memories before the engine takes a frame.

Registers
---------

Registers are 32 bits wide and written by downlink packets. Bits not listed read as 0 and are ignored on writes. There is no register read: the engine reports its state in the uplink stream. Writes to ``LMS``, ``NOTCH`` and ``COEF_SET`` are passed to all four partitions, which they reach three cycles after the packet's last byte, as memory writes do, and the partitions apply them from the next frame that they start.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ``CTRL``
     - [0] RUN
     - 1
     - 0 drops all ADC input
   * - 0x0001
     - ``MED_THR``
     - [12:0]
     - 256
     - protection threshold in ADC codes
   * - 0x0002
     - ``MED_MIN``
     - [6:0]
     - 0
     - minimum number of unprotected channels, 0 for half of the available ones
   * - 0x0003
     - ``MASK0``
     - [31:0]
     - 0
     - bit c masks channel c from the median (channels 0 to 31)
   * - 0x0004
     - ``MASK1``
     - [31:0]
     - 0
     - bit c masks channel 32 + c
   * - 0x0010
     - ``LMS``
     - [3:0] MU, [8] ENABLE
     - MU 6, ENABLE 1
     - LMS step 2^(MU+4) coefficient LSBs
   * - 0x0011
     - ``NOTCH``
     - [3:0] R1, [7:4] R2, [11:8] NMU, [16] EN1, [17] EN2, [18] ADAPT
     - R1 5, R2 5, NMU 4, others 0
     - pole shifts, adaptation step 2^NMU, section enables, adaptation enable
   * - 0x0012
     - ``COEF_SET``
     - [0]
     - 0
     - active coefficient set
   * - 0x0100 + c
     - ``PEDESTAL`` c
     - [11:0]
     - 2048
     - pedestal of channel c (c = 0 to 63)

A register write to the frame assembler or median unit (``CTRL``, ``MED_THR``, ``MED_MIN``, ``MASK0``, ``MASK1``, ``PEDESTAL``) takes effect within two cycles of the packet's last byte. A frame that is being assembled or searched at that time may see the old or the new value, and the order is free.

Downlink
--------

``dl_valid`` and ``dl_data`` are sampled on the rising edge of ``clk`` and are valid 3.0 ns after the previous edge at the latest. Each cycle with ``dl_valid`` high carries one byte. There is no back-pressure, so the engine takes one byte every cycle. Packets may follow each other with no gap. Every packet starts with an opcode byte, and its length follows from the opcode. Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Bytes
     - Action
   * - 0x01
     - opcode, address (2), data (4)
     - 7
     - write register
   * - 0x02
     - opcode, partition (1), word (1), data (12)
     - 15
     - write coefficient word
   * - 0x03
     - opcode, partition (1), word (1), data (4)
     - 7
     - write notch word

The partition byte's bits [1:0] select the partition, and its other bits are ignored. An opcode byte with another value is discarded and counted as a downlink error, and the next byte is read as an opcode. A register write to an address that is not in the table is ignored and counted as a downlink error. Bytes that arrive while ``rst_n`` is asserted, or before the core's reset synchronizer releases two or three cycles after ``rst_n`` rises, are ignored, and the decoder starts with an opcode after reset. The same holds for ADC words after ``rst_n`` or ``adcN_rst_n``.

Coefficient and notch writes
----------------------------

A memory write reaches its partition three cycles after the packet's last byte and enters a four-entry write buffer. The buffer writes its entries in order through port B of the memory.

The third cycle is new in release 2.0. The top registers the partition configuration bus once more, in one copy beside each partition, because its wiring to the partitions' pins took 4.787 ns of the 6.666 ns period for ``cfg_data`` in flat timing of run r32's layouts, against the partition's input budget of 4.35 ns (specification, Boundary budgets). Releases 1.0 to 1.2 take two cycles.

* A word of the active coefficient set (or notch words 0 to 63) is written in place of that word's next LMS or notch write-back, and the word's update is skipped for that frame. If no frame is in the partition, the word is written directly. Every frame that reads the word after that write uses the configured value (with its own update applied). Whether the first such frame is the next one or the one after depends on whether the word's write-back in the frame in progress had already passed, so the order is free within that frame.
* Any other word is written in a cycle in which port B is not busy. Port B writes back 64 words in every frame, so it is free for the rest of the frame period, on average 11 cycles a frame at 6.666 ns and 2.5 at 7.518 ns, and in every cycle between frames.
* A write that finds the buffer full is dropped and counted in the status word. The sustained rate that is never dropped is one memory word per partition per frame. Back-to-back coefficient packets to one partition come one every 15 cycles. Port B writes back a frame's 64 words over the 64 cycles of its slots, and four or five such packets arrive in that time, so writes that wait for a free port B cycle can fill the buffer at either clock. At 7.518 ns the 2.5 free cycles of a frame drain less than the 4.4 packets of a frame period, so the buffer stays full and later writes are dropped until the burst ends. At 6.666 ns the 11 free cycles drain it in every frame, and at most the fifth write that arrives during one frame's write-backs is dropped.

A ``COEF_SET`` change takes effect at the start of the next frame in each partition. LMS then adapts the new active set, and the old set becomes the fallback set.

Uplink
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ul_valid``
     - out
     - 1
     - ``ul_data`` holds a word
   * - ``ul_data``
     - out
     - 32
     - frame word
   * - ``ul_ready``
     - in
     - 1
     - the receiver takes the word

A word is transferred on a rising edge of ``clk`` with both ``ul_valid`` and ``ul_ready`` high. Once ``ul_valid`` is high, it stays high and ``ul_data`` stays unchanged until the transfer. Both outputs are registered and are valid 2.6 ns after the clock edge at the latest from the receiver's view, and ``ul_ready`` must be valid 3.0 ns after the previous edge at the latest. ``ul_valid`` may go low between the words of a frame while the output buffer waits for samples.

Each frame is sent as 34 words: a header, 32 data words and a status word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - 4'hA
   * - [27:24]
     - absent ports, bit N for port N
   * - [23]
     - median fallback used (fewer unprotected channels than the minimum, or none)
   * - [22:16]
     - number of candidates in the median search (0 to 64)
   * - [15:0]
     - frame number

Data word 2j holds channel j in bits [15:0] and channel 16 + j in bits [31:16]. Data word 2j + 1 holds channel 32 + j in bits [15:0] and channel 48 + j in bits [31:16] (j = 0 to 15).

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:19]
     - median m[n]
   * - [18]
     - the last BIST run found a fault (0 until a run completes)
   * - [17:12]
     - frames dropped at the output buffer
   * - [11:6]
     - memory writes dropped by the partitions' write buffers
   * - [5:0]
     - downlink errors

The three counters count from the core reset, and the status word carries their values in the cycle it is loaded into the output register. The counter logic adds, in one cycle, up to 1 frame, up to 4 memory writes (one registered drop pulse from each partition) and up to 2 downlink errors (an unknown opcode and an unmapped address). From the ports each counter gains at most 1 a cycle, because a memory write goes to one partition and the next packet comes at least 7 cycles later, and the decoder flags an unknown opcode only at a packet's first byte and an unmapped address only at its last. The releases differ only in what a counter does past 63:

.. list-table:: Status counters past 63
   :header-rows: 1

   * - Release
     - Behaviour
   * - 1.0 and 1.1
     - The counters wrap modulo 64. A count of 63 and one more event reads 0.
   * - 1.2
     - The counters saturate. A cycle whose events would carry a counter past 63 leaves it at 63, and a counter at 63 holds until the core reset. A reading of 63 means 63 or more events.

Nothing else in the status word, the header or the data words differs between the releases. With a wrapping counter a receiver that misses status words cannot tell 0 events from 64, so release 1.2 reports a saturated count instead.

The output buffer holds 256 entries of two data words, 16 frames. A frame is accepted when, at its first entry, the buffer has 16 free entries. Otherwise the whole frame is discarded and counted, and the frame numbers of the frames that are sent show the gap. An entry is free once it has been read. The buffer starts sending a frame while the frame is still being written, so the latency from the frame's last word leaving its FIFO to its last data word on the uplink is at most 107 cycles with ``ul_ready`` high, and 105 in steady traffic.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tck``
     - in
     - test clock
   * - ``tms``, ``tdi``
     - in
     - sampled on the rising edge of ``tck``
   * - ``trst_n``
     - in
     - TAP reset
   * - ``tdo``
     - out
     - changes on the falling edge of ``tck``, 0 outside Shift-IR and Shift-DR

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register, which captures 4'b0001. Test-Logic-Reset, reached with ``trst_n`` or with ``tms``, selects IDCODE and sets START to 0. Boundary scan belongs to the chip's own TAP.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE (after reset)
     - 0001
     - 32 bits, 32'h1C5E_0001 (version 1, part 0xC5E0, manufacturer field 0 for the chip to assign)
   * - BIST_CTRL
     - 1000
     - 1 bit, START. Capture-DR loads its value, Update-DR writes it.
   * - BIST_STATUS
     - 1001
     - 36 bits, read only: [0] done, [1] running, [35:2] fail bits 0 to 33
   * - BYPASS
     - 1111 and every other code
     - 1 bit

A rising edge of START starts a BIST run, unless one is running. To run again, write 0 and then 1. Done is set when a run completes and stays set until the next run starts or ``rst_n``. Fail bit 8p + k belongs to partition p: k = 0 ``u_coef0`` port A, 1 ``u_coef0`` port B, 2 and 3 ``u_coef1``, 4 and 5 ``u_coef2``, 6 and 7 ``u_notch``. Fail bits 32 and 33 belong to ``u_obuf0`` and ``u_obuf1``. The fail bits are valid while done is 1 and running is 0. BIST_STATUS shows a status once the TAP has sampled it on two ``tck`` edges in a row, three to four ``tck`` cycles after the core sets it, and takes the fail bits on the same edge as done. So every capture that shows done 1 and running 0 holds the fail bits of the run that set done, and no capture shows done and running both 1.

Running is 1 from the request, including the wait for the buffered frames, until done is set. A run ends when done is set, early in the memory clear that follows the passes, so a rising edge of START after that starts a new run.

Memory BIST
-----------

A BIST run tests all 18 macros at once through their BIST ports with March C-, { up-or-down(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up-or-down(r0) }, as written in the simulation model study of memory diagnostic methods (section Methods and research model). It runs four passes, port A and then port B, each with a solid background (all 0) and then a checkerboard background (32'h5555_5555 at even addresses, 32'hAAAA_AAAA at odd ones). In a pass, 0 stands for the background and 1 for its inverse. The output buffer macros have one port and take part in the port A passes. A pass has 10 x 256 operations, one a cycle, so a run takes about 10,300 cycles (69 us at 6.666 ns, 77 us at 7.518 ns).

When a run is requested, the engine stops taking frames, finishes the frames it holds, and sends them on the uplink. Once it is idle, with the output buffer empty, every functional macro enable is low, and the run starts.

1. One idle cycle, then BIST_EN rises at every macro.
2. One idle cycle, then the four passes.
3. BIST MEN falls after the last read. One idle cycle later BIST_EN falls. After one more idle cycle the engine is released.
4. Each partition clears its memories (256 cycles), and the engine takes the next frame whose sync word it reads after that.

No macro sees an access in the cycle before or after a change of BIST_EN. A run keeps the last median, the partitions' median history and the frame counter. The memory clear after it zeroes the coefficients and notch words and drops every pending LMS update. If the uplink is held off, the run waits until the buffered frames are sent. ADC input, downlink packets and register writes arriving during the run are handled as usual, except that ADC input is dropped. A memory write in the partitions' write buffers is kept until the memories are cleared and then written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Memory write to an active word, and that word's LMS or notch write-back
     - The configured value is written and the update of that word is skipped for the frame. Whether the frame in progress or the next one reads it first is free.
   * - Memory write to a fallback word, and the LMS write-backs
     - The write waits for a free port B cycle, at most one frame.
   * - Memory write when the write buffer holds four entries
     - The write is dropped and counted.
   * - Memory write while the partition clears its memories
     - The write stays in the buffer and is written after the clear.
   * - Packets back to back on the downlink
     - Each is decoded in turn. Memory writes to one partition faster than one per frame can be dropped, as above.
   * - Register write while a frame is assembled or searched
     - The frame uses the old or the new value, and the order is free.
   * - ``COEF_SET`` or partition register write during a frame
     - Takes effect at the next frame in each partition.
   * - Uplink held off while frames arrive
     - Up to 16 frames are buffered. A frame that does not fit whole is discarded and counted.
   * - BIST request while frames are in flight
     - The complete frames in the engine are finished and sent, and the frame being assembled is discarded. New input is dropped until the memory clear after the run ends.
   * - BIST request while a run is in progress
     - Ignored.
   * - ``rst_n`` during a BIST run
     - The run stops with every enable low. Done stays 0. The reset drops BIST_EN together with the enables, which the macros' idle-cycle rule can't allow for, and the memory clear after the reset rewrites every word.
   * - Two ADC ports delivering frames a fraction of a frame apart
     - The frame waits for the later sync word until another port of the frame has received its fifteenth word, at most 127 cycles.
   * - A frame complete while the frame before it is still dispatched
     - Each port's sixteenth word waits at its FIFO head until dispatch of the frame before reaches step 44 of 64.
