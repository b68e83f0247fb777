// Frame path bench

`timescale 1ns/1ps

module frame_path_tb;

    // Cycles from a frame's last FIFO read to its slot 0
    // Pedestal (2), flags (2) and the median search (15) come before slot 0.
    // The 86 cycles of the latency budget after it leave 34 of the 120 that
    // the uplink may take from that read to the frame's last cleaned sample.
    localparam int BEFORE_SLOT = 2 + 2 + 15;
    localparam int REQUIRED = 120;
    localparam int AFTER_SLOT = 60 + 3 + 7 + 9 + 7;
    localparam int BOUND = REQUIRED - AFTER_SLOT;

    logic              clk;
    logic              rst_n;
    logic              rst_n_raw;
    logic [3:0]        adc_clk;
    logic [3:0]        adc_rst_n;
    logic [3:0]        adc_valid;
    logic [3:0]        adc_sync;
    logic [3:0][11:0]  adc_data;
    logic              run;
    logic [12:0]       med_thr;
    logic [6:0]        med_min;
    logic [63:0]       mask;
    logic              ped_write;
    logic [5:0]        ped_index;
    logic [11:0]       ped_value;
    logic              hold;
    logic              parts_ready;
    logic              idle;
    logic              smp_valid;
    logic [3:0]        smp_chan;
    logic [3:0]        smp_absent;
    logic [3:0][12:0]  smp_data;
    logic [12:0]       med_value;
    logic              info_valid;
    logic [15:0]       info_frame;
    logic [3:0]        info_absent;
    logic              info_fallback;
    logic [6:0]        info_candidates;
    logic [12:0]       info_median;

    frame_path u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_n_raw       (rst_n_raw),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .adc_clk         (adc_clk),
        .adc_rst_n       (adc_rst_n),
        .adc_valid       (adc_valid),
        .adc_sync        (adc_sync),
        .adc_data        (adc_data),
        .run             (run),
        .med_thr         (med_thr),
        .med_min         (med_min),
        .mask            (mask),
        .ped_write       (ped_write),
        .ped_index       (ped_index),
        .ped_value       (ped_value),
        .hold            (hold),
        .parts_ready     (parts_ready),
        .idle            (idle),
        .smp_valid       (smp_valid),
        .smp_chan        (smp_chan),
        .smp_absent      (smp_absent),
        .smp_data        (smp_data),
        .med_value       (med_value),
        .info_valid      (info_valid),
        .info_frame      (info_frame),
        .info_absent     (info_absent),
        .info_fallback   (info_fallback),
        .info_candidates (info_candidates),
        .info_median     (info_median)
    );

    // Clocks, port 0's optionally 1.5% fast
    bit fast_port;

    initial begin
        clk = 1'b0;
        forever #3.759 clk = !clk;
    end

    for (genvar n = 0; n < 4; n++) begin : g_clock
        initial begin
            adc_clk[n] = 1'b0;
            #(1.1 + 3.3 * n);
            forever begin
                if (n == 0 && fast_port) begin
                    #7.695;
                end else begin
                    #7.8125;
                end
                adc_clk[n] = !adc_clk[n];
            end
        end
    end

    // Sent frames, per port
    typedef struct {
        int          id;
        logic [11:0] words [16];
        realtime     last_time;
    } sent_frame_t;

    sent_frame_t sent [4][$];

    // Port controls
    bit [3:0] port_on;
    bit [3:0] silent;
    bit [3:0] short_next;
    int       delay_next [4];
    int       common_mode;

    // Drive each port with a word every second cycle, sixteen words a frame
    for (genvar n = 0; n < 4; n++) begin : g_port
        initial begin
            int id;
            id = 0;
            adc_valid[n] = 1'b0;
            adc_sync[n] = 1'b0;
            adc_data[n] = 12'd0;
            forever begin
                sent_frame_t frame;
                int          words;

                @(negedge adc_clk[n]);
                while (!port_on[n]) begin
                    @(negedge adc_clk[n]);
                end
                repeat (delay_next[n]) @(negedge adc_clk[n]);
                delay_next[n] = 0;

                if (silent[n]) begin
                    repeat (31) @(negedge adc_clk[n]);
                end else begin
                    words = short_next[n] ? 8 : 16;
                    short_next[n] = 1'b0;
                    frame.id = id;
                    for (int w = 0; w < words; w++) begin
                        int value;
                        value = common_mode + 2048 - 64 + $urandom_range(0, 128);
                        if ($urandom_range(0, 15) == 0) begin
                            value = $urandom_range(0, 4095);
                        end
                        if (value < 0) value = 0;
                        if (value > 4095) value = 4095;
                        adc_valid[n] = 1'b1;
                        adc_sync[n] = w == 0;
                        adc_data[n] = 12'(value);
                        frame.words[w] = 12'(value);
                        @(negedge adc_clk[n]);
                        adc_valid[n] = 1'b0;
                        if (w < words - 1) begin
                            @(negedge adc_clk[n]);
                        end
                    end
                    frame.last_time = $realtime;
                    if (words == 16) begin
                        sent[n].push_back(frame);
                    end
                    id++;
                end
            end
        end
    end

    // Median reference
    task automatic reference(
        input  logic [63:0][12:0] values,
        input  logic [3:0]        absent,
        input  int                previous,
        output int                median,
        output bit                fallback,
        output int                count
    );
        int available_list[$];
        int unprotected_list[$];
        int candidates[$];
        int minimum;

        for (int c = 0; c < 64; c++) begin
            int value;
            int distance;
            value = int'(signed'(values[c]));
            distance = value - previous;
            if (distance < 0) begin
                distance = -distance;
            end
            if (!mask[c] && !absent[c / 16]) begin
                available_list.push_back(value + 4096);
                if (distance <= int'(med_thr)) begin
                    unprotected_list.push_back(value + 4096);
                end
            end
        end
        minimum = (med_min != 0) ? int'(med_min) : available_list.size() / 2;
        fallback = !(unprotected_list.size() >= minimum && unprotected_list.size() > 0);
        candidates = fallback ? available_list : unprotected_list;
        count = candidates.size();
        if (count == 0) begin
            median = previous;
        end else begin
            candidates.sort();
            median = candidates[(count - 1) / 2] - 4096;
        end
    endtask

    // Pedestals as written
    logic [63:0][11:0] pedestal;

    // Per phase tallies
    int errors;
    int frames;
    int frames_total;
    int absent_count [4];
    int skip_count [4];
    int fallback_count;
    int worst_latency;
    int worst_adc_latency;
    int next_number;
    int previous_median;
    int cycle;
    realtime slot_zero_time;

    // Follow the internal read of each frame's last word
    int last_take_cycle;
    int commit_take_cycle [$];

    initial begin
        cycle = 0;
        forever begin
            @(negedge clk);
            cycle++;
            if (u_dut.u_assembler.settled && !u_dut.u_assembler.all_absent) begin
                commit_take_cycle.push_back(last_take_cycle);
            end
            if (u_dut.u_assembler.take != 4'd0) begin
                last_take_cycle = cycle;
            end
        end
    end

    // Check the dispatched frames
    initial begin
        bit                in_frame;
        int                slot;
        int                last_slot_cycle;
        int                info_cycle;
        int                take_cycle;
        logic [3:0]        absent;
        logic [63:0][12:0] values;
        int                number;
        int                median;
        bit                fallback;
        int                candidates;

        in_frame = 1'b0;
        slot = 0;
        last_slot_cycle = -100;
        forever begin
            @(negedge clk);
            if (info_valid) begin
                if (in_frame) begin
                    $display("ERROR: frame info before slot 15 of the frame before");
                    errors++;
                end
                in_frame = 1'b1;
                slot = 0;
                info_cycle = cycle;
                take_cycle = commit_take_cycle.size() > 0 ? commit_take_cycle.pop_front() : cycle;
                absent = info_absent;
                number = int'(info_frame);
                median = int'(signed'(info_median));
                fallback = info_fallback;
                candidates = int'(info_candidates);
            end
            if (smp_valid) begin
                if (!in_frame || int'(smp_chan) != slot) begin
                    $display("ERROR: slot %0d out of place (expected %0d)", smp_chan, slot);
                    errors++;
                end
                if ((slot == 0 && cycle != info_cycle + 1) || (slot > 0 && cycle != last_slot_cycle + 4) || (cycle < last_slot_cycle + 4)) begin
                    $display("ERROR: slot %0d at cycle %0d, last slot at %0d", slot, cycle, last_slot_cycle);
                    errors++;
                end
                if (smp_absent != absent || int'(signed'(med_value)) != median) begin
                    $display("ERROR: slot %0d absent %b median %0d, frame says %b %0d", slot, smp_absent, signed'(med_value), absent, median);
                    errors++;
                end
                for (int p = 0; p < 4; p++) begin
                    values[16 * p + slot] = smp_data[p];
                    if (absent[p] && smp_data[p] != 13'd0) begin
                        $display("ERROR: absent port %0d sends %0d", p, smp_data[p]);
                        errors++;
                    end
                end
                if (slot == 0) begin
                    slot_zero_time = $realtime;
                    if (cycle - take_cycle > worst_latency) begin
                        worst_latency = cycle - take_cycle;
                    end
                end
                last_slot_cycle = cycle;
                slot++;
                if (slot == 16) begin
                    in_frame = 1'b0;
                    check_frame(number, absent, values, median, fallback, candidates);
                end
            end
        end
    end

    // Match a frame to what the ports sent, and check its median
    task automatic check_frame(
        input int                number,
        input logic [3:0]        absent,
        input logic [63:0][12:0] values,
        input int                median,
        input bit                fallback,
        input int                candidates
    );
        int  expected_median;
        bit  expected_fallback;
        int  expected_candidates;
        real latest;

        if (number != next_number) begin
            $display("ERROR: frame number %0d, expected %0d", number, next_number);
            errors++;
        end
        next_number = number + 1;
        latest = 0.0;

        for (int p = 0; p < 4; p++) begin
            if (absent[p]) begin
                absent_count[p]++;
            end else begin
                bit found;
                found = 1'b0;
                while (!found && sent[p].size() > 0) begin
                    sent_frame_t frame;
                    frame = sent[p].pop_front();
                    found = 1'b1;
                    for (int k = 0; k < 16; k++) begin
                        if (13'({1'b0, frame.words[k]} - {1'b0, pedestal[16 * p + k]}) != values[16 * p + k]) begin
                            found = 1'b0;
                        end
                    end
                    if (found) begin
                        if (frame.last_time > latest) begin
                            latest = frame.last_time;
                        end
                    end else begin
                        skip_count[p]++;
                    end
                end
                if (!found) begin
                    $display("ERROR: frame %0d port %0d matches no frame sent", number, p);
                    errors++;
                end
            end
        end

        reference(values, absent, previous_median, expected_median, expected_fallback, expected_candidates);
        if (median != expected_median || fallback != expected_fallback || candidates != expected_candidates) begin
            $display("ERROR: frame %0d median %0d fallback %0d candidates %0d, expected %0d %0d %0d",
                     number, median, fallback, candidates, expected_median, expected_fallback, expected_candidates);
            errors++;
        end
        previous_median = median;
        fallback_count += int'(fallback);

        if (latest > 0.0 && int'((slot_zero_time - latest) / 7.518) > worst_adc_latency) begin
            worst_adc_latency = int'((slot_zero_time - latest) / 7.518);
        end
        frames++;
        frames_total++;
    endtask

    // Phase bookkeeping
    task automatic begin_phase();
        frames = 0;
        fallback_count = 0;
        worst_latency = 0;
        worst_adc_latency = 0;
        for (int p = 0; p < 4; p++) begin
            absent_count[p] = 0;
            skip_count[p] = 0;
        end
    endtask

    task automatic end_phase(
        input string name,
        input int    least_frames,
        input int    absent_most [4],
        input int    absent_least [4],
        input int    skip_most [4],
        input bit    timed
    );
        bit bad;
        bad = frames < least_frames;
        if (timed && worst_latency > BEFORE_SLOT) begin
            $display("ERROR: %s: slot 0 came %0d cycles after the frame's last read, more than %0d", name, worst_latency, BEFORE_SLOT);
            bad = 1'b1;
        end
        for (int p = 0; p < 4; p++) begin
            if (absent_count[p] > absent_most[p] || absent_count[p] < absent_least[p] || skip_count[p] > skip_most[p]) begin
                bad = 1'b1;
            end
        end
        $display("frame_path_tb: %s: %0d frames, absent %0d %0d %0d %0d, skipped %0d %0d %0d %0d, %0d fallbacks, slot 0 after the last read %0d cycles, after the last ADC word %0d cycles",
                 name, frames, absent_count[0], absent_count[1], absent_count[2], absent_count[3],
                 skip_count[0], skip_count[1], skip_count[2], skip_count[3], fallback_count, worst_latency, worst_adc_latency);
        if (bad) begin
            $display("ERROR: %s outside its expectation", name);
            errors++;
        end
    endtask

    task automatic wait_frames(input int count);
        int target;
        target = frames_total + count;
        while (frames_total < target) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_idle();
        int waited;
        waited = 0;
        @(negedge clk);
        while (!idle) begin
            @(negedge clk);
            waited++;
            if (waited > 400) begin
                $display("ERROR: no idle after 400 cycles");
                errors++;
                break;
            end
        end
    endtask

    // Stop input and let the engine drain
    task automatic pause_input();
        run = 1'b0;
        wait_idle();
    endtask

    // Forget the frames sent while input was dropped, and start again
    task automatic resume_input();
        for (int p = 0; p < 4; p++) begin
            sent[p].delete();
        end
        run = 1'b1;
    endtask

    task automatic write_pedestal(input int channel, input logic [11:0] value);
        @(negedge clk);
        ped_write = 1'b1;
        ped_index = 6'(channel);
        ped_value = value;
        @(negedge clk);
        ped_write = 1'b0;
        pedestal[channel] = value;
    endtask

    initial begin
        int none [4];
        int one [4];
        int many [4];
        int held_frames;

        none = '{0, 0, 0, 0};
        one = '{1, 1, 1, 1};
        many = '{1000, 1000, 1000, 1000};
        errors = 0;
        frames_total = 0;
        next_number = 0;
        previous_median = 0;
        last_take_cycle = 0;
        common_mode = 0;
        fast_port = 1'b0;
        for (int n = 0; n < 4; n++) begin
            delay_next[n] = 0;
        end
        port_on = 4'b0000;
        silent = 4'b0000;
        short_next = 4'b0000;
        for (int c = 0; c < 64; c++) begin
            pedestal[c] = 12'd2048;
        end
        rst_n = 1'b0;
        rst_n_raw = 1'b0;
        adc_rst_n = 4'b1111;
        run = 1'b1;
        med_thr = 13'd256;
        med_min = 7'd0;
        mask = '0;
        ped_write = 1'b0;
        ped_index = 6'd0;
        ped_value = 12'd0;
        hold = 1'b0;
        parts_ready = 1'b1;

        repeat (10) @(negedge clk);
        rst_n_raw = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);

        // Common mode wanders slowly
        fork
            forever begin
                repeat (67) @(negedge clk);
                common_mode = common_mode + $urandom_range(0, 60) - 30;
                if (common_mode > 1500) common_mode = 1500;
                if (common_mode < -1500) common_mode = -1500;
            end
        join_none

        // Aligned ports with the reset pedestals
        begin_phase();
        port_on = 4'b1111;
        wait_frames(30);
        end_phase("aligned", 30, none, none, none, 1);

        // Written pedestals, mask and threshold
        pause_input();
        for (int c = 0; c < 64; c++) begin
            write_pedestal(c, 12'(1800 + $urandom_range(0, 500)));
        end
        mask = {$urandom(), $urandom()} & {$urandom(), $urandom()};
        med_thr = 13'd120;
        med_min = 7'd20;
        repeat (3) @(negedge clk);
        begin_phase();
        resume_input();
        wait_frames(30);
        end_phase("pedestals and mask", 29, none, none, one, 1);

        // A silent port
        // Each frame without port 2 lasts 69 cycles, so the engine falls behind
        // and may pair port 2's next frame with the others' older one.
        begin_phase();
        silent[2] = 1'b1;
        wait_frames(3);
        silent[2] = 1'b0;
        wait_frames(12);
        end_phase("silent port 2", 15, '{0, 0, 5, 0}, '{0, 0, 2, 0}, '{2, 2, 2, 2}, 0);

        // A short frame, which puts port 1 eight words ahead
        begin_phase();
        short_next[1] = 1'b1;
        wait_frames(10);
        end_phase("short frame on port 1", 10, '{0, 1, 0, 0}, '{0, 1, 0, 0}, none, 1);

        // Bring port 1 back in line
        begin_phase();
        delay_next[1] = 16;
        wait_frames(4);
        end_phase("port 1 realigned", 4, one, none, one, 1);

        // A port reset in the middle of a frame
        begin_phase();
        @(posedge adc_sync[3]);
        repeat (9) @(negedge adc_clk[3]);
        adc_rst_n[3] = 1'b0;
        repeat (6) @(negedge adc_clk[3]);
        adc_rst_n[3] = 1'b1;
        wait_frames(10);
        end_phase("port 3 reset", 10, '{0, 0, 0, 2}, '{0, 0, 0, 1}, '{0, 0, 0, 1}, 1);

        // A port that lags by 50 cycles
        begin_phase();
        delay_next[0] = 24;
        wait_frames(20);
        end_phase("port 0 lagging", 20, none, none, none, 1);

        // Bring the others in line with port 0
        begin_phase();
        delay_next[1] = 24;
        delay_next[2] = 24;
        delay_next[3] = 24;
        wait_frames(4);
        end_phase("ports realigned", 4, one, none, one, 1);

        // Input stopped and started again
        begin_phase();
        pause_input();
        repeat (200) @(negedge clk);
        resume_input();
        wait_frames(10);
        end_phase("run cleared and set", 10, none, none, one, 1);

        // Partitions not ready
        begin_phase();
        parts_ready = 1'b0;
        repeat (100) @(negedge clk);
        held_frames = frames;
        repeat (300) @(negedge clk);
        if (frames != held_frames) begin
            $display("ERROR: dispatch while the partitions are not ready");
            errors++;
        end
        parts_ready = 1'b1;
        wait_frames(10);
        end_phase("partitions not ready", 9, one, none, many, 0);

        // Hold for a memory test
        begin_phase();
        hold = 1'b1;
        wait_idle();
        repeat (300) @(negedge clk);
        if (!idle || frames > 2) begin
            $display("ERROR: frames dispatched during hold (%0d) or engine not idle", frames);
            errors++;
        end
        hold = 1'b0;
        wait_frames(10);
        end_phase("hold", 10, one, none, many, 1);

        // All ports silent gives no frame
        begin_phase();
        silent = 4'b1111;
        repeat (600) @(negedge clk);
        if (frames > 2) begin
            $display("ERROR: %0d frames while all ports are silent", frames);
            errors++;
        end
        silent = 4'b0000;
        wait_frames(10);
        end_phase("all ports silent", 10, one, none, many, 1);

        // A port whose clock runs fast drifts through the frames of the others
        // Its surplus frame can form a frame alone when the frames are cut
        // afresh. The next frame's last words then wait in the FIFOs until
        // that frame's dispatch is closing, so its slot 0 keeps the bound.
        begin_phase();
        fast_port = 1'b1;
        wait_frames(150);
        end_phase("port 0 fast", 150, many, none, many, 0);
        if (worst_latency > BOUND) begin
            $display("ERROR: port 0 fast: slot 0 came %0d cycles after the frame's last read, more than %0d (%0d less the %0d after slot 0)",
                     worst_latency, BOUND, REQUIRED, AFTER_SLOT);
            errors++;
        end

        $display("frame_path_tb: %0d frames in all, %0d errors", frames_total, errors);
        if (errors == 0) begin
            $display("frame path: PASS");
        end else begin
            $display("frame path: FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #400us;
        $display("frame path: FAIL, watchdog after %0d frames", frames_total);
        $finish;
    end

endmodule
