--- a/tb/cns_tb_pkg.sv
+++ b/tb/cns_tb_pkg.sv
@@ -63,6 +63,13 @@
         endcase
     endfunction
 
+    // Status counters hold at 63 once they reach it
+    localparam int COUNTER_MAX = 63;
+
+    function automatic int saturated(int count);
+        return (count > COUNTER_MAX) ? COUNTER_MAX : count;
+    endfunction
+
     function automatic logic [31:0] register_reset(int address);
         if (address >= REG_PEDESTAL && address < REG_PEDESTAL + 64)
             return 32'd2048;
--- a/tb/cns_tb.sv
+++ b/tb/cns_tb.sv
@@ -372,14 +372,19 @@
         record(KEY_COEF + (partition_byte % 4) * 256 + word, effect, data, sure);
     endfunction
 
-    function automatic void send_notch(int partition_byte, int word, logic [31:0] data);
-        realtime effect;
-        effect = queue_end_time(7);
+    // Queue a notch packet without recording it, for a write that must be dropped
+    function automatic void queue_notch(int partition_byte, int word, logic [31:0] data);
         dl_queue.push_back(8'h03);
         dl_queue.push_back(partition_byte[7:0]);
         dl_queue.push_back(word[7:0]);
         for (int i = 3; i >= 0; i--)
             dl_queue.push_back(data[8 * i +: 8]);
+    endfunction
+
+    function automatic void send_notch(int partition_byte, int word, logic [31:0] data);
+        realtime effect;
+        effect = queue_end_time(7);
+        queue_notch(partition_byte, word, data);
         record(KEY_NOTCH + (partition_byte % 4) * 256 + word, effect, {64'd0, data}, 1'b1);
     endfunction
 
@@ -425,6 +430,7 @@
     int  median_by_number [int];
     int  last_seq [4] = '{-1, -1, -1, -1};
     int  frames_checked = 0;
+    int  live_frames_checked = 0;
     int  medians_checked = 0;
     int  fir_channels_checked = 0;
     int  unknown_channels = 0;
@@ -925,27 +931,32 @@
 
         // Downlink error counter
         status_errors = int'(record_in.word[33][5:0]);
-        low = count_at(KEY_DL_ERRORS, $realtime - 300.0 * clk_period);
-        high = count_at(KEY_DL_ERRORS, $realtime);
-        if (((status_errors - low) & 63) > high - low)
-            fail($sformatf("frame %0d: status shows %0d downlink errors, expected %0d to %0d (modulo 64)",
+        low = saturated(count_at(KEY_DL_ERRORS, $realtime - 300.0 * clk_period));
+        high = saturated(count_at(KEY_DL_ERRORS, $realtime));
+        if (status_errors < low || status_errors > high)
+            fail($sformatf("frame %0d: status shows %0d downlink errors, expected %0d to %0d (held at 63)",
                            record_in.number, status_errors, low, high));
 
         // Memory write drop counter
         status_mem = int'(record_in.word[33][11:6]);
-        if (!mem_drops_allowed && status_mem != (mem_drop_count & 63))
+        if (!mem_drops_allowed && status_mem != saturated(mem_drop_count))
             fail($sformatf("frame %0d: status shows %0d dropped memory writes, expected %0d",
-                           record_in.number, status_mem, mem_drop_count & 63));
-        if (mem_drops_allowed)
-            mem_drop_count += (status_mem - mem_drop_count) & 63;
+                           record_in.number, status_mem, saturated(mem_drop_count)));
+        if (mem_drops_allowed && status_mem < saturated(mem_drop_count))
+            fail($sformatf("frame %0d: status shows %0d dropped memory writes, fewer than the %0d shown before",
+                           record_in.number, status_mem, saturated(mem_drop_count)));
+        if (mem_drops_allowed && status_mem > mem_drop_count)
+            mem_drop_count = status_mem;
 
         median_by_number[record_in.number] = status_median(record_in);
-        if (check_mode == MODE_CASE)
+        if (check_mode == MODE_CASE) begin
             check_case(record_in);
-        else if (check_mode == MODE_LIVE)
+        end else if (check_mode == MODE_LIVE) begin
             check_live(record_in);
-        else if (check_mode == MODE_EXACT)
+            live_frames_checked++;
+        end else if (check_mode == MODE_EXACT) begin
             check_exact(record_in);
+        end
         frames_checked++;
         if (frames_checked % progress_step == 0)
             $display("[%s] %0d frames checked at %0.1f us", test_name, frames_checked, $realtime / 1000.0);
@@ -974,15 +985,36 @@
                     high++;
             end
             value = int'(frames[i].word[33][17:12]);
-            if (((value - low) & 63) > high - low) begin
+            if (value < saturated(low) || value > saturated(high)) begin
                 bad++;
                 if (bad <= 3)
-                    fail($sformatf("frame %0d: status drop count %0d, expected %0d to %0d", frames[i].number, value, low, high));
+                    fail($sformatf("frame %0d: status drop count %0d, expected %0d to %0d", frames[i].number, value,
+                                   saturated(low), saturated(high)));
             end
         end
-        if (frames.size() > 0 && int'(frames[frames.size() - 1].word[33][17:12]) != (missing_frames & 63))
+        if (frames.size() > 0 && int'(frames[frames.size() - 1].word[33][17:12]) != saturated(missing_frames))
             fail($sformatf("last status drop count %0d, expected %0d", frames[frames.size() - 1].word[33][17:12],
-                           missing_frames & 63));
+                           saturated(missing_frames)));
+    endfunction
+
+    // One status counter in every frame of this epoch from an index on
+    localparam int FRAMES_DROPPED_BIT = 12;
+    localparam int WRITES_DROPPED_BIT = 6;
+    localparam int DOWNLINK_ERRORS_BIT = 0;
+
+    function automatic int check_counter(int from_index, int low_bit, int expected, string what);
+        int count;
+        int value;
+        count = 0;
+        for (int i = from_index; i < frames.size(); i++) begin
+            if (frames[i].epoch != epoch)
+                continue;
+            value = int'(frames[i].word[33][low_bit +: 6]);
+            count++;
+            if (value != expected)
+                fail($sformatf("%s: frame %0d shows %0d, expected %0d", what, frames[i].number, value, expected));
+        end
+        return count;
     endfunction
 
     // Uplink monitor
@@ -1211,6 +1243,7 @@
 
     // Backpressure run
     task automatic test_backpressure();
+        int held;
         ready_mode = 1;
         ready_percent = 70;
         allow_gaps = 1'b1;
@@ -1235,6 +1268,43 @@
         if (frames.size() > 0 && frames[frames.size() - 1].number != case_frames - 1)
             fail("the last frame of the case was not sent");
         close_drop_check();
+
+        // Drop counter past 63
+        // The live pattern follows a core reset, so that frame numbers match the input frames again.
+        $display("[%s] rst_n, then ul_ready held low for 100 frame times", test_name);
+        check_mode = MODE_LIVE;
+        @(negedge clk);
+        core_reset(100.0);
+        wait_cycles(300);
+        start_ports(2, 1'b1);
+        wait_frames(4, 8000.0);
+        ready_mode = 2;
+        #(100 * 500);
+        $display("[%s] ul_ready at 30 percent for 40 frame times", test_name);
+        ready_mode = 1;
+        ready_percent = 30;
+        #(40 * 500);
+        ready_mode = 0;
+        wait_frames(6, 8000.0);
+        close_drop_check();
+        held = 0;
+        foreach (frames[i])
+            if (frames[i].epoch == epoch && frames[i].word[33][17:12] == 6'd63)
+                held++;
+        $display("[%s] %0d frames discarded since rst_n, %0d status words read 63", test_name, missing_frames, held);
+        if (missing_frames < COUNTER_MAX + 10)
+            fail($sformatf("only %0d frames discarded, fewer than ten past 63", missing_frames));
+        if (held < 10)
+            fail($sformatf("only %0d status words read 63 after the drops passed it", held));
+
+        // Core reset clears the counter
+        $display("[%s] rst_n with the drop counter at 63", test_name);
+        allow_gaps = 1'b0;
+        @(negedge clk);
+        core_reset(100.0);
+        check_core_recovery("rst_n with the drop counter at 63");
+        if (check_counter(epoch_start_index, FRAMES_DROPPED_BIT, 0, "frames dropped after rst_n") < 5)
+            fail("fewer than five status words after rst_n");
     endtask
 
     // Median cases run
@@ -1321,9 +1391,9 @@
             send_coefficient(3, 128 + 4 * s, tap_word(0, (s + 1) << 18), 1'b0);
         wait_downlink();
         wait_frames(6, 8000.0);
-        drops = (int'(frames[frames.size() - 1].word[33][11:6]) - drops_before) & 63;
+        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
         $display("[%s] %0d of 16 fallback writes dropped", test_name, drops);
-        if (drops == 0)
+        if (drops <= 0)
             fail("sixteen back-to-back writes to one partition dropped none, though the buffer holds four");
         if (drops > 12)
             fail($sformatf("%0d of 16 back-to-back writes dropped, though the buffer holds four", drops));
@@ -1387,6 +1457,9 @@
     // Downlink run
     task automatic test_downlink();
         realtime stop_time;
+        int held_from;
+        int first;
+        int held;
         live_start();
         wait_cycles(300);
         start_ports(2, 1'b1);
@@ -1436,13 +1509,19 @@
         wait_downlink();
         wait_frames(6, 8000.0);
 
-        // Error counter wraps at 64
+        // Error counter past 63
         $display("[%s] 70 unknown opcodes", test_name);
         for (int i = 0; i < 70; i++)
             send_bad_opcode(8'h80 + i[7:0]);
         send_register(REG_PEDESTAL + 5, 1000);
         wait_downlink();
+        wait_cycles(10);
+        held_from = frames.size();
         wait_frames(6, 8000.0);
+        $display("[%s] %0d downlink errors sent, status shows %0d", test_name, dl_errors_sent,
+                 frames[frames.size() - 1].word[33][5:0]);
+        if (dl_errors_sent < COUNTER_MAX + 10)
+            fail($sformatf("only %0d downlink errors sent, fewer than ten past 63", dl_errors_sent));
 
         // RUN off stops taking frames
         $display("[%s] CTRL.RUN off and on", test_name);
@@ -1459,6 +1538,55 @@
         send_register(REG_CTRL, 32'hFFFF_FFFF);
         wait_downlink();
         wait_frames(8, 8000.0);
+        held = check_counter(held_from, DOWNLINK_ERRORS_BIT, COUNTER_MAX, "downlink errors past 63");
+        $display("[%s] downlink errors read 63 in %0d status words", test_name, held);
+        if (held < 10)
+            fail($sformatf("only %0d status words after the errors passed 63", held));
+
+        // Core reset clears the counter
+        $display("[%s] rst_n with the error counter at 63", test_name);
+        @(negedge clk);
+        core_reset(100.0);
+        check_core_recovery("rst_n with the error counter at 63");
+        if (check_counter(epoch_start_index, DOWNLINK_ERRORS_BIT, 0, "downlink errors after rst_n") < 5)
+            fail("fewer than five status words after rst_n");
+
+        // Take the counter from 62 past 63 in two successive cycles
+        // An unmapped address counts when its packet ends and an unknown opcode right behind it
+        // one cycle later. The decoder never flags both in one cycle, so this is the closest the
+        // ports come to a gain of two.
+        $display("[%s] 62 downlink errors, then two in successive cycles", test_name);
+        for (int i = 0; i < 31; i++) begin
+            send_bad_opcode(8'hA0 + i[7:0]);
+            send_register('h0020 + i, i);
+        end
+        wait_downlink();
+        wait_cycles(10);
+        first = frames.size();
+        wait_frames(3, 5000.0);
+        if (check_counter(first, DOWNLINK_ERRORS_BIT, 62, "62 downlink errors") == 0)
+            fail("no status word after 62 downlink errors");
+        send_register('h0006, 32'h0000_0062);
+        send_bad_opcode(8'hE7);
+        wait_downlink();
+        wait_cycles(10);
+        first = frames.size();
+        wait_frames(3, 5000.0);
+        if (check_counter(first, DOWNLINK_ERRORS_BIT, COUNTER_MAX, "two errors in successive cycles from 62") == 0)
+            fail("no status word after the two errors from 62");
+
+        // Ten more errors with the counter at 63
+        $display("[%s] ten more downlink errors at 63", test_name);
+        for (int i = 0; i < 5; i++) begin
+            send_register('h0030 + i, 32'hFFFF_FFFF);
+            send_bad_opcode(8'h10 + i[7:0]);
+        end
+        wait_downlink();
+        wait_cycles(10);
+        first = frames.size();
+        wait_frames(4, 6000.0);
+        if (check_counter(first, DOWNLINK_ERRORS_BIT, COUNTER_MAX, "ten more errors at 63") == 0)
+            fail("no status word after the ten more errors");
     endtask
 
     // Settings run
@@ -1555,7 +1683,7 @@
             send_notch(0, 64 + 8 * i, 32'hA5C3_0000 | i);
         wait_downlink();
         wait_frames(6, 8000.0);
-        drops = (int'(frames[frames.size() - 1].word[33][11:6]) - drops_before) & 63;
+        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
         $display("[%s] %0d of 24 back-to-back notch writes dropped", test_name, drops);
         if (drops < 6)
             fail($sformatf("only %0d of 24 back-to-back notch writes dropped, though port B is busy with write-backs", drops));
@@ -1604,8 +1732,8 @@
     task automatic finish_run();
         $display("[%s] %0d frames checked, %0d medians checked, %0d channel blocks against coefficients",
                  test_name, frames_checked, medians_checked, fir_channels_checked);
-        if (check_mode == MODE_LIVE && medians_checked * 2 < frames_checked)
-            fail("fewer than half of the frames could be checked in full");
+        if (live_frames_checked > 0 && medians_checked * 2 < live_frames_checked)
+            fail("fewer than half of the live frames could be checked in full");
         if (check_mode == MODE_EXACT && exact_frames_checked != frames_checked)
             fail($sformatf("only %0d of %0d frames matched the exact reference", exact_frames_checked, frames_checked));
         if (frames_checked == 0)
@@ -2246,6 +2374,7 @@
     // During a BIST run no word is written, so the buffer holds the first
     // four writes to each partition and drops the rest.
     localparam int HELD_SLOTS [5] = '{3, 5, 7, 9, 11};
+    localparam int SATURATING_WRITES = 21;
 
     function automatic int held_weight(int partition, int index);
         return (4 + index + partition) << 19;
@@ -2262,6 +2391,8 @@
         int channel;
         int observed;
         longint estimate;
+        int expected;
+        int first;
         live_start();
         u_tap.go_idle_from_reset();
         wait_cycles(300);
@@ -2278,7 +2409,7 @@
         end
         wait_downlink();
         wait_frames(4, 5000.0);
-        drops = (int'(frames[frames.size() - 1].word[33][11:6]) - drops_before) & 63;
+        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
         $display("[%s] %0d of 64 unused notch writes dropped", test_name, drops);
         if (drops != 0)
             fail($sformatf("%0d of 64 notch writes dropped at one word a partition every 80 cycles, within the sustained rate",
@@ -2312,7 +2443,7 @@
         wait_downlink();
         wait_bist_done("run with writes held", 150000.0, done_time);
         wait_frames(12, 12000.0);
-        drops = (int'(frames[frames.size() - 1].word[33][11:6]) - drops_before) & 63;
+        drops = int'(frames[frames.size() - 1].word[33][11:6]) - drops_before;
         $display("[%s] %0d of 24 writes during the run dropped", test_name, drops);
         if (drops != 8)
             fail($sformatf("%0d of 24 writes during the BIST run dropped, expected 2 a partition by the four-entry buffer",
@@ -2348,6 +2479,41 @@
             fail($sformatf("only %0d channels could show whether the held and dropped words are in use", checked));
         mem_drops_allowed = 1'b0;
         wait_frames(4, 5000.0);
+
+        // Drop counter past 63 in a second BIST run
+        // Each partition holds the first four of its unused notch words and drops the rest.
+        drops_before = int'(frames[frames.size() - 1].word[33][11:6]);
+        expected = drops_before + 4 * (SATURATING_WRITES - 4);
+        $display("[%s] %0d unused notch words to each partition during a second BIST run, %0d drops in all",
+                 test_name, SATURATING_WRITES, expected);
+        if (expected < COUNTER_MAX + 10)
+            fail($sformatf("only %0d memory writes dropped, fewer than ten past 63", expected));
+        write_start(1'b0, update_time, captured);
+        write_start(1'b1, update_time, captured);
+        forbid_from.push_back(update_time + 12.0 * clk_period);
+        forbid_to.push_back(update_time + 10240.0 * clk_period);
+        record_wipe(update_time);
+        #10000;
+        if (frames[frames.size() - 1].status_time > $realtime - 5000.0)
+            fail("frames still leaving 5 us before the writes, so the second BIST run may not have started");
+        for (int i = 0; i < SATURATING_WRITES; i++)
+            for (int p = 0; p < 4; p++)
+                queue_notch(p, 64 + 8 * i + 2 * p, 32'h7E00_0000 | (i << 8) | p);
+        wait_downlink();
+        mem_drop_count = expected;
+        first = frames.size();
+        wait_bist_done("run with the drop counter past 63", 150000.0, done_time);
+        wait_frames(8, 12000.0);
+        if (check_counter(first, WRITES_DROPPED_BIT, saturated(expected), "memory writes dropped past 63") < 8)
+            fail("fewer than eight status words after the second BIST run");
+
+        // Core reset clears the counter
+        $display("[%s] rst_n with the drop counter at 63", test_name);
+        @(negedge clk);
+        core_reset(100.0);
+        check_core_recovery("rst_n with the drop counter at 63");
+        if (check_counter(epoch_start_index, WRITES_DROPPED_BIT, 0, "memory writes dropped after rst_n") < 5)
+            fail("fewer than five status words after rst_n");
     endtask
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,8 +37,8 @@
      - Case ``workload`` with ``ul_ready`` high. Prints ``FIGURE frame_cycles`` and ``FIGURE latency_cycles`` and fails above 64 and 120.
      - ``expect.hex``, every word
    * - ``backpressure``
-     - Case ``workload`` with ``ul_ready`` random at 70 and 80%, and low for 20 frame times in mid-traffic.
-     - ``expect.hex`` by frame number, and the drop counter against the missing frames
+     - Case ``workload`` with ``ul_ready`` random at 70 and 80%, and low for 20 frame times in mid-traffic. Then a core reset and live traffic with ``ul_ready`` low for 100 frame times and at 30% for 40, which takes the frame drop counter past 63, and a core reset that clears it.
+     - ``expect.hex`` by frame number, live model after the reset, and the drop counter against the missing frames
    * - ``config``
      - Active coefficient words written during the memory clear, active words written while their channels are in flight, 16 back-to-back fallback writes to partition 3, and ``COEF_SET`` switches during traffic.
      - Live model
@@ -58,8 +58,8 @@
      - IDCODE, BYPASS and an unused code. A 1 and then a 0 shifted through ``BIST_CTRL``, which must start no run. A BIST run in mid-traffic with a coefficient and a register write during it. A run with the uplink held off, ``trst_n`` and a second START during it. ``rst_n`` during a run.
      - Live model and ``BIST_STATUS``
    * - ``downlink``
-     - Register writes, unknown opcodes, unmapped addresses and memory writes back to back, 70 unknown opcodes in a row, and ``CTRL.RUN`` off and on.
-     - Live model
+     - Register writes, unknown opcodes, unmapped addresses and memory writes back to back, 70 unknown opcodes in a row, which take the error counter to 79 events, and ``CTRL.RUN`` off and on. A core reset, 62 errors, an unmapped address and an unknown opcode in successive cycles, and ten more errors.
+     - Live model and the error counter
    * - ``settings``
      - LMS off and both notch sections on and adapting, with preloaded notch coefficients. Eight ``NOTCH`` writes in mid-frame that change the pole shifts, the step, the enables and adaptation. Unused coefficient words of partition 0 written during traffic, and 24 back-to-back writes to unused notch words of partition 0.
      - Exact reference, every channel of every frame, and the memory drop counter
@@ -67,8 +67,8 @@
      - With the ADC ports stopped, a BIST run with a read data bit stuck at 1 planted in the memory model: in port A of partition 1's ``u_coef1`` during the two port A passes, then in port B of partition 2's ``u_notch`` during the two port B passes. A second run with a bit stuck at 1 in ``u_obuf0`` during the first pass and in ``u_obuf1`` during the second. A third run with odd data bit 13 of port B of partition 0's ``u_coef2`` stuck at 0, which only a background that writes the odd bits as 1 can find. A fourth run with nothing planted. Traffic before and after.
      - ``BIST_STATUS``: fail bits 10 and 23 alone after the first run, 32 and 33 alone after the second, 5 alone after the third, none after the fourth
    * - ``writes``
-     - 16 unused notch words to each partition, one a partition every 80 cycles, during traffic. A BIST run in mid-traffic with a notch word of slot 15 and five active coefficient words to each partition during it.
-     - Live model, the memory drop counter (no drop at that rate, two a partition during the run), and the FIR outputs after the run (the first three coefficient words in use, the last two not)
+     - 16 unused notch words to each partition, one a partition every 80 cycles, during traffic. A BIST run in mid-traffic with a notch word of slot 15 and five active coefficient words to each partition during it. A second BIST run with 21 unused notch words to each partition, of which 17 are dropped, and a core reset.
+     - Live model, the memory drop counter (no drop at that rate, two a partition during the first run, 76 in all after the second), and the FIR outputs after the first run (the first three coefficient words in use, the last two not)
 
 Checks
 ------
@@ -81,6 +81,31 @@
 
 Where a register or memory write meets a frame, the frame may show the old or the new value, as the interface allows. The bench accepts either value for the frames that were in the engine at the time and requires the new value from then on. A coefficient word written in flight may first be used one frame later than the interface's sentence suggests, because it takes the place of the next write-back. Where a port missed a sync, its next frame may join the open frame, and the other ports then drop one frame by the 17-word rule. The bench allows that once per port after each reset or fault.
 
+Status counters
+~~~~~~~~~~~~~~~
+
+The three counters of the status word saturate. Each reads the number of its events since the core reset, or 63 once that number passes 63, and holds 63 until the next core reset. Every status word is checked against this:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Counter
+     - Bits
+     - Expected
+   * - Frames dropped
+     - [17:12]
+     - 0 in runs without backpressure. In ``backpressure``, at the end, each word lies between the frames that must and the frames that may have been counted when it went out, and the last word shows all missing frames, each bound held at 63.
+   * - Memory writes dropped
+     - [11:6]
+     - The known count, held at 63. Where a run lets writes drop, the count never falls.
+   * - Downlink errors
+     - [5:0]
+     - Between the errors sent 300 cycles before the word and those sent by then, each bound held at 63.
+
+The runs ``downlink``, ``backpressure`` and ``writes`` each take one counter past 63 by at least ten events. They require 63 in every status word from then until the next core reset, and 0 in every status word after it. The other counters and the median are checked in the same words as usual.
+
+No input can take a counter past 63 by more than one event in a cycle, so the bench reaches 63 only by single steps, and a gain of two or more from 62 or above is left to the equivalence check, which compares the changed netlist with the RTL in every state. The frame drop counter gains at most one a cycle by its nature. A memory write goes to one partition alone, and the next packet arrives at least seven cycles later, so at most one write is dropped in a cycle. The decoder flags an unknown opcode only on a byte that would start a packet, and an unmapped address only when a packet ends, so the two never come in the same cycle. The ``downlink`` run takes the error counter from 62 with the two in successive cycles instead.
+
 Running
 -------
 
@@ -101,4 +126,4 @@
 
 ``SRAM_CORES`` stands for the kit's functional cores of the two macros, ``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``. The models include their package by its path from the project root.
 
-All twelve runs take about 15 s of wall time together in Verilator, most of it in ``bist``, ``memfault`` and ``resets``.
+All twelve runs take 10 to 15 s of wall time together in Verilator, most of it in ``memfault``, ``writes`` and ``bist``.
