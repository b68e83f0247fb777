// Frame assembly across port phases

`timescale 1ns/1ps

module frame_phases_tb;

    localparam int WORDS = 16;

    logic             clk = 1'b0;
    logic             rst_n = 1'b1;
    logic [3:0]       adc_clk = '0;
    logic [3:0]       adc_rst_n = '1;
    logic [3:0]       adc_valid = '0;
    logic [3:0]       adc_sync = '0;
    logic [3:0][11:0] adc_data = '0;

    logic             idle;
    logic             smp_valid;
    logic [3:0]       smp_chan;
    logic [3:0]       smp_absent;
    logic [3:0][12:0] smp_data;
    logic [12:0]      med_value;
    logic             info_valid;
    logic [15:0]      info_frame;
    logic [3:0]       info_absent;
    logic             info_fallback;
    logic [6:0]       info_candidates;
    logic [12:0]      info_median;

    frame_path dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_n_raw       (rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .adc_clk         (adc_clk),
        .adc_rst_n       (adc_rst_n),
        .adc_valid       (adc_valid),
        .adc_sync        (adc_sync),
        .adc_data        (adc_data),
        .run             (1'b1),
        .med_thr         (13'd4095),
        .med_min         (7'd0),
        .mask            (64'd0),
        .ped_write       (1'b0),
        .ped_index       (6'd0),
        .ped_value       (12'd0),
        .hold            (1'b0),
        .parts_ready     (1'b1),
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

    // Settings
    real     clk_period = 6.666;
    real     adc_period = 15.625;
    int      seed = 1;
    int      trials = 40;
    int      short_trials = 100;
    int      short_resets = 8;
    int      short_done = 0;
    int      short_absent = 0;
    int      short_lost = 0;
    real     phase [4];
    int      epoch = 0;
    realtime epoch_start = 0.0;
    int      errors = 0;
    int      recut = 0;
    int      shown = -1;
    int      current = -1;

    // Core clock
    initial begin
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // ADC ports: a word every second ADC cycle, channel 0 carries the frame's
    // sequence number, and the source never stops while its receiver is reset
    int seq [4];

    for (genvar p = 0; p < 4; p++) begin : g_port
        initial begin : source
            int      mine;
            int      cycle;
            int      slot;
            realtime edge_time;

            forever begin
                wait (epoch > 0);
                mine = epoch;
                cycle = 0;
                slot = 0;
                seq[p] = 0;
                edge_time = epoch_start + phase[p];
                while (mine == epoch) begin
                    if (edge_time > $realtime)
                        #(edge_time - $realtime);
                    adc_clk[p] = 1'b1;
                    #(adc_period / 2.0);
                    adc_clk[p] = 1'b0;
                    cycle++;
                    adc_valid[p] = cycle[0];
                    adc_sync[p] = cycle[0] && slot == 0;
                    adc_data[p] = (slot == 0) ? 12'(seq[p]) : 12'(slot);
                    if (cycle[0]) begin
                        slot++;
                        if (slot == WORDS) begin
                            slot = 0;
                            seq[p]++;
                        end
                    end
                    edge_time += adc_period;
                end
            end
        end
    end

    // Sync words sent
    event sync_sent;
    int   sync_port;

    for (genvar p = 0; p < 4; p++) begin : g_sync
        always @(posedge adc_clk[p]) begin
            if (adc_valid[p] && adc_sync[p]) begin
                sync_port = p;
                ->sync_sent;
            end
        end
    end

    // FIFO levels when the last frame opened
    int level [4];
    int highest = 0;

    for (genvar p = 0; p < 4; p++) begin : g_level
        always @(posedge clk) begin
            if (dut.u_assembler.start) begin
                level[p] = int'(dut.g_port[p].u_fifo.level);
                if (rst_n && adc_rst_n[p] && level[p] > highest)
                    highest = level[p];
            end
        end
    end

    // Longest wait of a sync word for a free frame register half
    int waited = 0;
    int longest_wait = 0;
    int steady_wait = 0;
    bit steady = 1'b0;

    always @(posedge clk) begin
        if (rst_n && !dut.u_assembler.frame_open && dut.u_assembler.full[dut.u_assembler.fill_half]
            && (head_syncs() != 0)) begin
            waited++;
            if (waited > longest_wait)
                longest_wait = waited;
            if (steady && waited > steady_wait)
                steady_wait = waited;
        end else begin
            waited = 0;
        end
    end

    function automatic int head_syncs();
        return int'(dut.u_assembler.head_valid & dut.u_assembler.head_sync);
    endfunction

    // Frame monitor: each frame's sequence number of every port, -1 if absent
    int frame_seq [$][4];

    always @(posedge clk) begin
        if (rst_n && smp_valid && smp_chan == 4'd0) begin
            int row [4];
            for (int p = 0; p < 4; p++)
                row[p] = smp_absent[p] ? -1 : int'((smp_data[p] + 13'd2048) & 13'hfff);
            frame_seq.push_back(row);
            if (current == shown)
                $display("frame phases: %0.1f ns, frame %0d, ports %0d %0d %0d %0d, levels %0d %0d %0d %0d", $realtime,
                         frame_seq.size() - 1, row[0], row[1], row[2], row[3], level[0], level[1], level[2], level[3]);
        end
    end

    // Count absent frames and skipped input frames of each port
    task automatic tally(int from, output int absent [4], output int skipped [4]);
        for (int p = 0; p < 4; p++) begin
            absent[p] = 0;
            skipped[p] = 0;
        end
        for (int i = from; i < frame_seq.size(); i++) begin
            for (int p = 0; p < 4; p++) begin
                if (frame_seq[i][p] < 0)
                    absent[p]++;
                else if (i > from && frame_seq[i - 1][p] >= 0 && frame_seq[i][p] != frame_seq[i - 1][p] + 1)
                    skipped[p]++;
            end
        end
    endtask

    // Restart the ports at new random phases
    task automatic restart(output string phases);
        #1;
        rst_n = 1'b0;
        adc_rst_n = '0;
        frame_seq.delete();
        phase[0] = 0.0;
        for (int p = 1; p < 4; p++)
            phase[p] = real'($urandom_range(49999)) / 100.0;
        phases = $sformatf("%0.2f %0.2f %0.2f %0.2f", phase[0], phase[1], phase[2], phase[3]);
        epoch_start = $realtime + 20.0;
        epoch++;

        // Release the resets once every ADC clock has run
        #(700.0);
        rst_n = 1'b1;
        adc_rst_n = 4'hf;
    endtask

    // One trial: steady traffic, then one port's receiver reset
    task automatic trial(int number, int reset_port);
        int      absent [4];
        int      skipped [4];
        int      settled;
        int      resumed;
        realtime reset_at;
        string   phases;

        restart(phases);

        // Steady state after the first frames
        #(8000.0);
        settled = frame_seq.size();
        steady = 1'b1;
        #(6000.0);
        steady = 1'b0;
        tally(settled, absent, skipped);
        for (int p = 0; p < 4; p++) begin
            if (absent[p] > 1 || skipped[p] != 0) begin
                $display("FAIL trial %0d phases %s: port %0d absent %0d, skipped %0d in steady state",
                         number, phases, p, absent[p], skipped[p]);
                errors++;
            end else if (absent[p] != 0) begin
                $display("NOTE trial %0d phases %s: port %0d absent once in steady state, the frames cut afresh",
                         number, phases, p);
                recut++;
            end
        end

        // Reset one receiver for a random time in mid-frame
        reset_at = $realtime + real'($urandom_range(500));
        #(reset_at - $realtime);
        adc_rst_n[reset_port] = 1'b0;
        #(real'($urandom_range(300, 1500)));
        adc_rst_n[reset_port] = 1'b1;
        resumed = frame_seq.size();
        #(10000.0);
        tally(resumed > 0 ? resumed - 1 : 0, absent, skipped);
        for (int p = 0; p < 4; p++) begin
            if (p != reset_port && (skipped[p] != 0 || absent[p] > 1)) begin
                $display("FAIL trial %0d phases %s: port %0d reset, port %0d absent %0d, skipped %0d",
                         number, phases, reset_port, p, absent[p], skipped[p]);
                errors++;
            end else if (p != reset_port && absent[p] != 0) begin
                $display("NOTE trial %0d phases %s: port %0d reset, port %0d absent once, the frames cut afresh",
                         number, phases, reset_port, p);
                recut++;
            end
        end

        // The reset port is back at the end
        tally(frame_seq.size() - 4, absent, skipped);
        if (absent[reset_port] != 0 || skipped[reset_port] != 0) begin
            $display("FAIL trial %0d phases %s: port %0d not back after its reset", number, phases, reset_port);
            errors++;
        end
    endtask

    // One trial of short resets, each just after another port's sync word
    // A waiting sync word is judged by the word counts recorded as it
    // arrived, and a reset restarts its port's count from 0. The resets come
    // one and two frames apart in turn, so that a count recorded before a
    // reset often lies a frame ahead of the restarted one, within the window.
    task automatic short_trial(int number, int reset_port);
        string phases;
        string reset_note [$];
        int    reset_frame [$];
        int    first;
        int    last [4];
        int    absent [4];
        int    lost [4];
        int    skipped [4];
        int    fault [4];

        restart(phases);
        #(4000.0);
        first = frame_seq.size();

        for (int i = 0; i < short_resets; i++) begin
            int  other;
            real delay;
            real length;

            // Wait for another port's sync word
            do
                @(sync_sent);
            while (sync_port == reset_port);
            other = sync_port;
            delay = real'($urandom_range(100));
            length = real'($urandom_range(100, 300));
            reset_note.push_back($sformatf("reset %0d for %0.0f ns, %0.0f ns after port %0d's sync word", i, length,
                                           delay, other));
            reset_frame.push_back(frame_seq.size());

            // Reset the receiver, then wait one or two frames
            #(delay);
            adc_rst_n[reset_port] = 1'b0;
            #(length);
            adc_rst_n[reset_port] = 1'b1;
            #(500.0 * real'(1 + i % 2));
            short_done++;
        end
        #(4000.0);

        // Count absent frames and lost input frames, also across an absence
        for (int p = 0; p < 4; p++) begin
            last[p] = first > 0 ? frame_seq[first - 1][p] : -1;
            absent[p] = 0;
            lost[p] = 0;
            fault[p] = -1;
        end
        for (int f = first; f < frame_seq.size(); f++) begin
            for (int p = 0; p < 4; p++) begin
                if (frame_seq[f][p] < 0) begin
                    absent[p]++;
                    if (fault[p] < 0)
                        fault[p] = f;
                end else begin
                    if (last[p] >= 0 && frame_seq[f][p] != last[p] + 1) begin
                        lost[p] += frame_seq[f][p] > last[p] ? frame_seq[f][p] - last[p] - 1 : 1;
                        if (fault[p] < 0)
                            fault[p] = f;
                    end
                    last[p] = frame_seq[f][p];
                end
            end
        end

        // Judge the other ports, naming the last reset before a fault
        // A single absence that costs no input frame is a cut made afresh, as
        // in the trials above.
        for (int p = 0; p < 4; p++) begin
            string reason;

            if (p == reset_port || (absent[p] == 0 && lost[p] == 0))
                continue;
            reason = "";
            for (int r = 0; r < reset_note.size(); r++) begin
                if (reset_frame[r] <= fault[p])
                    reason = reset_note[r];
            end
            short_absent += absent[p];
            short_lost += lost[p];
            if (absent[p] == 1 && lost[p] == 0) begin
                $display("NOTE trial %0d phases %s: port %0d reset, port %0d absent once, the frames cut afresh",
                         number, phases, reset_port, p);
                recut++;
            end else begin
                $display("FAIL trial %0d phases %s: port %0d reset, port %0d absent %0d, lost %0d input frames, from frame %0d after %s",
                         number, phases, reset_port, p, absent[p], lost[p], fault[p] - first, reason);
                errors++;
            end
        end

        // Every port is back at the end
        tally(frame_seq.size() - 4, absent, skipped);
        for (int p = 0; p < 4; p++) begin
            if (absent[p] != 0 || skipped[p] != 0) begin
                $display("FAIL trial %0d phases %s: port %0d absent %0d, skipped %0d after the short resets of port %0d",
                         number, phases, p, absent[p], skipped[p], reset_port);
                errors++;
            end
        end
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("short_trials=%d", short_trials));
        void'($value$plusargs("short_resets=%d", short_resets));
        void'($value$plusargs("show=%d", shown));
        void'($urandom(seed));
        $display("frame phases: clk %0.3f ns, seed %0d, %0d trials", clk_period, seed, trials);
        for (int t = 0; t < trials; t++) begin
            current = t;
            trial(t, t % 4);
            if (t % 10 == 9)
                $display("frame phases: %0d trials, %0d errors", t + 1, errors);
        end
        $display("frame phases: %0d short trials, %0d resets each", short_trials, short_resets);
        for (int t = trials; t < trials + short_trials; t++) begin
            current = t;
            short_trial(t, t % 4);
            if ((t - trials) % 10 == 9)
                $display("frame phases: %0d short trials, %0d errors", t - trials + 1, errors);
        end
        $display("frame phases: at most %0d words in a FIFO at a frame start", highest);
        $display("frame phases: %0d short resets, other ports absent from %0d frames and lost %0d input frames",
                 short_done, short_absent, short_lost);
        $display("frame phases: %0d times a port was absent from one frame while the frames were cut afresh", recut);
        $display("frame phases: a sync word waited at most %0d cycles for a frame register half, %0d in steady traffic",
                 longest_wait, steady_wait);
        if (errors == 0)
            $display("frame phases: PASS, %0d trials and %0d short trials at %0.3f ns", trials, short_trials, clk_period);
        else
            $display("frame phases: FAIL, %0d errors in %0d trials and %0d short trials at %0.3f ns", errors, trials,
                     short_trials, clk_period);
        $finish;
    end

endmodule
