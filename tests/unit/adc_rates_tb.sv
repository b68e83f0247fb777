// ADC port rates

`timescale 1ns/1ps

module adc_rates_tb;

    localparam int WORDS = 16;
    localparam real NOMINAL = 15.625;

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
    real     rate [4] = '{0.0, 0.0, 0.0, 0.0};
    real     adc_period [4];
    int      seed = 1;
    int      trials = 8;
    int      frames = 200;
    real     phase [4];
    int      epoch = 0;
    realtime epoch_start = 0.0;
    int      errors = 0;

    // Core clock
    initial begin
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // ADC ports, each at its own rate: a word every second ADC cycle, and
    // channel 0 carries the port's input frame number
    int      sent [4];
    realtime sync_time [4][4096];
    bit checking = 1'b0;
    int overflows [4];
    int deepest [4];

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
                sent[p] = 0;
                edge_time = epoch_start + phase[p];
                while (mine == epoch) begin
                    if (edge_time > $realtime)
                        #(edge_time - $realtime);
                    adc_clk[p] = 1'b1;
                    #(adc_period[p] / 2.0);
                    adc_clk[p] = 1'b0;
                    cycle++;
                    adc_valid[p] = cycle[0];
                    adc_sync[p] = cycle[0] && slot == 0;
                    adc_data[p] = (slot == 0) ? 12'(sent[p]) : 12'(slot);

                    // Note the edge that writes the sync word, one after the edge that samples it
                    if (adc_sync[p])
                        sync_time[p][sent[p] % 4096] = $realtime + 1.5 * adc_period[p];
                    if (cycle[0]) begin
                        slot++;
                        if (slot == WORDS) begin
                            slot = 0;
                            sent[p]++;
                        end
                    end
                    edge_time += adc_period[p];
                end
            end
        end

        // Count words that find the FIFO full
        always @(posedge adc_clk[p]) begin
            if (checking && dut.g_port[p].u_fifo.in_valid && !dut.g_port[p].u_fifo.write
                && (dut.g_port[p].u_fifo.in_sync || dut.g_port[p].u_fifo.started)) begin
                overflows[p]++;
            end
        end
    end

    // Deepest FIFO while checking
    for (genvar p = 0; p < 4; p++) begin : g_level
        always @(posedge clk) begin
            if (checking && int'(dut.g_port[p].u_fifo.level) > deepest[p])
                deepest[p] = int'(dut.g_port[p].u_fifo.level);
        end
    end

    // Frame monitor: each frame's input frame number of every port, -1 if absent
    int    frame_seq [$][4];
    int    broken = 0;
    real   widest = 0.0;
    string broken_lines [$];

    always @(posedge clk) begin
        if (rst_n && smp_valid && smp_chan == 4'd0) begin
            int row [4];
            for (int p = 0; p < 4; p++)
                row[p] = smp_absent[p] ? -1 : int'((smp_data[p] + 13'd2048) & 13'hfff);
            frame_seq.push_back(row);
            check_window(frame_seq.size() - 1, row);
        end
    end

    // Check each frame's sync words against the window
    // A sync word may come up to 14 word periods of an earlier port of the
    // frame after that port's sync word. Two core cycles are allowed over
    // that, because the core sees each write two or three cycles late through
    // the pointer synchronizer and compares the word counts once a cycle.
    localparam int MARGIN_CYCLES = 2;

    function automatic void check_window(int index, int row [4]);
        real span = 0.0;
        real excess = 0.0;
        real limit = 0.0;

        for (int p = 0; p < 4; p++) begin
            for (int q = 0; q < 4; q++) begin
                real apart;
                real window;

                if (row[p] < 0 || row[q] < 0)
                    continue;
                apart = sync_time[q][row[q]] - sync_time[p][row[p]];
                window = 28.0 * adc_period[p] + MARGIN_CYCLES * clk_period;
                if (apart > span)
                    span = apart;
                if (apart - window > excess) begin
                    excess = apart - window;
                    limit = window;
                end
            end
        end

        if (excess > 0.0) begin
            broken++;
            if (span > widest)
                widest = span;
            broken_lines.push_back($sformatf("frame %0d, input frames %0d %0d %0d %0d, sync words %0.1f ns apart, window %0.1f ns",
                                             index, row[0], row[1], row[2], row[3], span, limit));
        end
    endfunction

    // Cycles from each frame's last FIFO read to its slot 0
    int cycle = 0;
    int last_read = 0;
    int read_done [$];
    int worst_wait = 0;
    int worst_wait_after_alone = 0;

    always @(negedge clk) begin
        cycle++;
        if (!rst_n) begin
            read_done.delete();
        end else begin
            if (dut.u_assembler.settled && !dut.u_assembler.all_absent)
                read_done.push_back(last_read);
            if (dut.u_assembler.take != 4'd0)
                last_read = cycle;
            if (smp_valid && smp_chan == 4'd0 && read_done.size() > 0) begin
                int waited;

                waited = cycle - read_done.pop_front();
                if (checking && waited > worst_wait)
                    worst_wait = waited;
                if (checking && frame_seq.size() > 1 && ports_present(frame_seq[frame_seq.size() - 2]) == 1
                    && waited > worst_wait_after_alone)
                    worst_wait_after_alone = waited;
            end
        end
    end

    // Count the input frames dropped, by a fast port's lead or a backlog
    int surplus_drops = 0;
    int backlog_drops = 0;

    always @(negedge clk) begin
        if (rst_n && checking) begin
            if (dut.u_assembler.surplus_open || dut.u_assembler.surplus_late)
                surplus_drops++;
            for (int p = 0; p < 4; p++)
                if (dut.u_assembler.drop_start[p] && dut.u_assembler.behind[p])
                    backlog_drops++;
        end
    end

    function automatic int ports_present(int row [4]);
        int count = 0;

        for (int p = 0; p < 4; p++)
            count += int'(row[p] >= 0);
        return count;
    endfunction

    // Input frames lost by each port, and the last one it delivered
    task automatic tally(int from, output int lost [4], output int last [4], output int absent [4], output int alone);
        int previous [4];
        int present;

        alone = 0;
        for (int p = 0; p < 4; p++) begin
            lost[p] = 0;
            absent[p] = 0;
            last[p] = -1;
            previous[p] = -1;
        end
        for (int i = from; i < frame_seq.size(); i++) begin
            present = 0;
            for (int p = 0; p < 4; p++) begin
                if (frame_seq[i][p] < 0) begin
                    absent[p]++;
                    continue;
                end
                present++;
                if (previous[p] >= 0)
                    lost[p] += ((frame_seq[i][p] - previous[p] + 4096) % 4096) - 1;
                previous[p] = frame_seq[i][p];
                last[p] = frame_seq[i][p];
            end
            if (present == 1)
                alone++;
        end
    endtask

    // One trial at random phases
    task automatic trial(int number);
        int      lost [4];
        int      last [4];
        int      absent [4];
        int      alone;
        int      first_frame;
        int      first_sent [4];
        int      slowest;
        real     lowest;
        string   phases;

        #1;
        rst_n = 1'b0;
        adc_rst_n = '0;
        frame_seq.delete();
        broken = 0;
        widest = 0.0;
        broken_lines.delete();
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < 4096; n++)
                sync_time[p][n] = 0.0;
        for (int p = 0; p < 4; p++)
            phase[p] = real'($urandom_range(49999)) / 100.0;
        phases = $sformatf("%0.2f %0.2f %0.2f %0.2f", phase[0], phase[1], phase[2], phase[3]);
        epoch_start = $realtime + 20.0;
        epoch++;

        // Release the resets once every ADC clock has run
        #(700.0);
        rst_n = 1'b1;
        adc_rst_n = 4'hf;

        // Check the frames after the first few
        #(8000.0);
        first_frame = frame_seq.size();
        for (int p = 0; p < 4; p++) begin
            first_sent[p] = sent[p];
            overflows[p] = 0;
            deepest[p] = 0;
        end
        worst_wait = 0;
        worst_wait_after_alone = 0;
        surplus_drops = 0;
        backlog_drops = 0;
        checking = 1'b1;
        #(500.0 * frames);
        checking = 1'b0;
        tally(first_frame, lost, last, absent, alone);

        // Allow losses only to a port faster than the slowest, up to its surplus
        lowest = rate[0];
        slowest = 0;
        for (int p = 1; p < 4; p++) begin
            if (rate[p] < lowest) begin
                lowest = rate[p];
                slowest = p;
            end
        end
        for (int p = 0; p < 4; p++) begin
            int input_frames = sent[p] - first_sent[p];
            int surplus = $ceil(real'(input_frames) * (rate[p] - lowest) / (100.0 + rate[p]));
            int reached = (last[p] - first_sent[p] + 4096) % 4096;
            int lag = $ceil(4.0 * (1.0 + rate[p] / 100.0));

            if (overflows[p] != 0) begin
                $display("FAIL trial %0d phases %s: port %0d lost %0d words at a full FIFO",
                         number, phases, p, overflows[p]);
                errors++;
            end
            if (lost[p] > ((rate[p] > lowest) ? surplus + 1 : 0)) begin
                $display("FAIL trial %0d phases %s: port %0d lost %0d of %0d input frames",
                         number, phases, p, lost[p], input_frames);
                errors++;
            end
            if (last[p] < 0 || reached < input_frames - lag || reached > input_frames) begin
                $display("FAIL trial %0d phases %s: port %0d reached input frame %0d of %0d",
                         number, phases, p, last[p], first_sent[p] + input_frames);
                errors++;
            end
            if (number == 0 || lost[p] != 0 || overflows[p] != 0)
                $display("adc rates: trial %0d, port %0d at %+0.2f%%, %0d input frames, %0d lost, absent from %0d frames, at most %0d words",
                         number, p, rate[p], input_frames, lost[p], absent[p], deepest[p]);
        end
        $display("adc rates: trial %0d, %0d frames, %0d of them with one port, %0d surplus drops, %0d backlog drops, slot 0 at most %0d cycles after the last read, %0d after a frame with one port",
                 number, frame_seq.size() - first_frame, alone, surplus_drops, backlog_drops, worst_wait, worst_wait_after_alone);

        // Fail a frame of two sample periods
        if (broken != 0) begin
            $display("FAIL trial %0d phases %s: %0d of %0d frames break the window, sync words up to %0.1f ns apart",
                     number, phases, broken, frame_seq.size(), widest);
            foreach (broken_lines[i])
                if (i < 4)
                    $display("adc rates: trial %0d, %s", number, broken_lines[i]);
            errors++;
        end
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("frames=%d", frames));
        void'($value$plusargs("rate0=%f", rate[0]));
        void'($value$plusargs("rate1=%f", rate[1]));
        void'($value$plusargs("rate2=%f", rate[2]));
        void'($value$plusargs("rate3=%f", rate[3]));
        for (int p = 0; p < 4; p++)
            adc_period[p] = NOMINAL / (1.0 + rate[p] / 100.0);
        void'($urandom(seed));
        $display("adc rates: clk %0.3f ns, ports at %+0.2f %+0.2f %+0.2f %+0.2f %%, seed %0d, %0d trials of %0d frames",
                 clk_period, rate[0], rate[1], rate[2], rate[3], seed, trials, frames);
        for (int t = 0; t < trials; t++)
            trial(t);
        if (errors == 0)
            $display("adc rates: PASS, %0d trials", trials);
        else
            $display("adc rates: FAIL, %0d errors in %0d trials", errors, trials);
        $finish;
    end

endmodule
