// Frame latency cases

`timescale 1ns/1ps

module frame_latency_tb;

    localparam int  WORDS = 16;
    localparam real NOMINAL = 15.625;

    // Latency bound at the frame path
    // The uplink must carry a frame's last cleaned sample at most 120 cycles
    // after the frame's last word leaves the ADC FIFOs. Of the latency
    // budget, dispatch of the 16th channel (60), transport and coefficient
    // read (3), update and MAC (7), FIR and notch sections (9) and the top's
    // packing and output (7) follow slot 0, which leaves 34 cycles from the
    // last FIFO read to slot 0. Pedestal (2), flags (2) and the median
    // search (15) take 19 of them.
    localparam int REQUIRED = 120;
    localparam int AFTER_SLOT = 60 + 3 + 7 + 9 + 7;
    localparam int BOUND = REQUIRED - AFTER_SLOT;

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

    // Settings of the running case
    real     clk_period = 6.666;
    real     phase [4];
    real     rate [4];
    int      epoch = 0;
    realtime epoch_start = 0.0;
    string   case_name;
    int      seed = 1;
    int      sets = 8;
    int      errors = 0;
    int      case_errors = 0;
    int      cases = 0;
    int      shown = -1;

    // Core clock
    initial begin
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // Port events at an input frame and word: a clock stop, or a move to new phases
    typedef struct {
        int  frame;
        int  word;
        real stop;
    } event_t;

    event_t events [4][$];

    function automatic void stop_clock(int port, int frame, int word, real duration);
        events[port].push_back('{frame, word, duration});
    endfunction

    // ADC ports, each at its own rate
    // A word goes every second ADC cycle. Word 0 carries the input frame's
    // number, and word k its low byte and k.
    int sent [4];

    for (genvar p = 0; p < 4; p++) begin : g_port
        initial begin : source
            int      mine;
            int      frame;
            int      word;
            real     period;
            realtime edge_time;

            forever begin
                wait (epoch > 0);
                mine = epoch;
                frame = 0;
                word = 0;
                period = NOMINAL / (1.0 + rate[p] / 100.0);
                edge_time = epoch_start + phase[p];
                while (mine == epoch) begin

                    // Stop the clock before this word
                    for (int i = 0; i < events[p].size(); i++) begin
                        if (events[p][i].frame == frame && events[p][i].word == word)
                            edge_time += events[p][i].stop;
                    end

                    // Present the word for the next rising edge
                    adc_valid[p] = 1'b1;
                    adc_sync[p] = word == 0;
                    adc_data[p] = (word == 0) ? 12'(frame) : {8'(frame), 4'(word)};
                    if (word == 0)
                        sent[p] = frame + 1;

                    // Two ADC cycles a word
                    for (int half = 0; half < 2; half++) begin
                        if (edge_time > $realtime)
                            #(edge_time - $realtime);
                        if (mine != epoch)
                            break;
                        adc_clk[p] = 1'b1;
                        #(period / 2.0);
                        adc_clk[p] = 1'b0;
                        adc_valid[p] = 1'b0;
                        adc_sync[p] = 1'b0;
                        edge_time += period;
                    end

                    word++;
                    if (word == WORDS) begin
                        word = 0;
                        frame++;
                    end
                end
            end
        end
    end

    // Note the cycle in which each port's sixteenth word of an input frame leaves its FIFO
    int cycle = 0;
    int last_read [4][256];

    always @(negedge clk) begin
        cycle++;
        for (int p = 0; p < 4; p++) begin
            if (dut.pop[p] && dut.head_valid[p] && !dut.head_sync[p] && dut.head_data[p][3:0] == 4'd15)
                last_read[p][dut.head_data[p][11:4]] = cycle;
        end
    end

    // Measure each frame from its last FIFO read to its slot 0, and check its words
    int      frame_seq [$][4];
    int      waits [$];
    realtime slot_times [$];

    always @(negedge clk) begin
        if (rst_n && smp_valid) begin
            if (smp_chan == 4'd0) begin
                int row [4];
                int latest;

                latest = -1;
                for (int p = 0; p < 4; p++) begin
                    row[p] = smp_absent[p] ? -1 : int'((smp_data[p] + 13'd2048) & 13'hfff);
                    if (row[p] >= 0 && last_read[p][row[p] % 256] > latest)
                        latest = last_read[p][row[p] % 256];
                end
                frame_seq.push_back(row);
                waits.push_back((latest < 0) ? -1 : cycle - latest);
                slot_times.push_back($realtime);
            end else if (frame_seq.size() > 0) begin
                for (int p = 0; p < 4; p++) begin
                    int value;
                    value = int'((smp_data[p] + 13'd2048) & 13'hfff);
                    if (!smp_absent[p] && value != ((frame_seq[$][p] & 255) << 4 | int'(smp_chan))) begin
                        $display("FAIL %s: frame %0d port %0d word %0d holds %03h, not from input frame %0d",
                                 case_name, frame_seq.size() - 1, p, smp_chan, value, frame_seq[$][p]);
                        case_errors++;
                    end
                end
            end
        end
    end

    // Run one case from reset and check every frame's wait against the bound
    // The ports stop in mid-frame at the end, and a frame that then waits for
    // a stalled port is not counted, so only frames whose slot 0 comes before
    // that are checked.
    task automatic run_case(string name, real period, real phases [4], real rates [4], int frames);
        int      worst;
        int      over;
        int      alone;
        int      checked;
        realtime stop;

        case_name = $sformatf("%s at %0.3f ns", name, period);
        case_errors = 0;
        #(1.0);
        rst_n = 1'b0;
        adc_rst_n = '0;
        epoch = 0;
        #(100.0);
        clk_period = period;
        for (int p = 0; p < 4; p++) begin
            phase[p] = phases[p];
            rate[p] = rates[p];
            sent[p] = 0;
            for (int f = 0; f < 256; f++)
                last_read[p][f] = -1;
        end
        frame_seq.delete();
        waits.delete();
        slot_times.delete();

        // Start the ports on a core clock edge
        #(100.0);
        rst_n = 1'b1;
        adc_rst_n = 4'hf;
        @(posedge clk);
        epoch_start = $realtime + 100.0;
        epoch = cases + 1;
        #(100.0 + 500.0 * frames);
        stop = $realtime;
        epoch = 0;
        #(1500.0);

        // Check every frame
        worst = 0;
        over = 0;
        alone = 0;
        checked = 0;
        foreach (frame_seq[i]) begin
            int present;

            if (slot_times[i] >= stop)
                continue;
            checked++;
            present = 0;
            for (int p = 0; p < 4; p++)
                present += int'(frame_seq[i][p] >= 0);
            alone += int'(present == 1);
            if (cases == shown)
                $display("frame latency: frame %0d, input frames %0d %0d %0d %0d, slot 0 %0d cycles after the last read",
                         i, frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3], waits[i]);
            if (waits[i] < 0) begin
                $display("FAIL %s: frame %0d has no FIFO read of its last word", case_name, i);
                case_errors++;
            end else if (waits[i] > BOUND) begin
                if (over < 3)
                    $display("FAIL %s: frame %0d, input frames %0d %0d %0d %0d, slot 0 %0d cycles after its last FIFO read, over %0d",
                             case_name, i, frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3], waits[i], BOUND);
                over++;
                case_errors++;
            end
            if (waits[i] > worst)
                worst = waits[i];
        end
        if (checked < frames / 2) begin
            $display("FAIL %s: only %0d frames in %0d sample periods", case_name, checked, frames);
            case_errors++;
        end
        $display("frame latency: %s: %0d frames, %0d with one port, slot 0 at most %0d cycles after the last read (%0d to the last sample), %0d over %0d%s",
                 case_name, checked, alone, worst, worst + AFTER_SLOT, over, BOUND, (case_errors == 0) ? "" : ", FAILED");
        for (int p = 0; p < 4; p++)
            events[p].delete();
        errors += case_errors;
        cases++;
    endtask

    initial begin
        real periods [2];

        periods = '{6.666, 7.518};
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("sets=%d", sets));
        void'($value$plusargs("show=%d", shown));
        void'($urandom(seed));
        $display("frame latency: started, at most %0d cycles from a frame's last FIFO read to its slot 0 (%0d less %0d after it)",
                 BOUND, REQUIRED, AFTER_SLOT);

        // One port 10% slow at random phases
        // It holds every frame that it joins open until its sixteenth word,
        // so that frame can complete shortly before the next one.
        foreach (periods[c]) begin
            for (int set = 0; set < sets; set++) begin
                real phases [4];
                real rates [4];

                for (int p = 0; p < 4; p++) begin
                    phases[p] = real'($urandom_range(49999)) / 100.0;
                    rates[p] = (p == 1) ? -10.0 : 0.0;
                end
                run_case($sformatf("port 1 10%% slow, phases %0.2f %0.2f %0.2f %0.2f", phases[0], phases[1], phases[2], phases[3]),
                         periods[c], phases, rates, 80);
            end
        end

        // A port that leads the others by the window once
        // The others trail the leading port by 420 ns, and their clocks stop
        // before their sync words of input frame 10, which puts them past the
        // window. The leading port forms a frame alone, and the others' frame
        // completes shortly after it.
        foreach (periods[c]) begin
            for (int leader = 0; leader < 4; leader += 3) begin
                for (real stop = 20.0; stop <= 60.0; stop += 20.0) begin
                    real phases [4];
                    real rates [4];

                    for (int p = 0; p < 4; p++) begin
                        phases[p] = (p == leader) ? 0.0 : 420.0 + 0.4 * p;
                        rates[p] = 0.0;
                        if (p != leader)
                            stop_clock(p, 10, 0, stop);
                    end
                    run_case($sformatf("port %0d leads once by %0.0f ns", leader, 420.0 + stop), periods[c], phases, rates, 24);
                end
            end
        end

        // Every clock stops at a frame boundary and starts again at new random phases
        foreach (periods[c]) begin
            for (int set = 0; set < sets; set++) begin
                real phases [4];
                real rates [4];

                real restarts [4];

                for (int p = 0; p < 4; p++) begin
                    phases[p] = real'($urandom_range(49999)) / 100.0;
                    restarts[p] = real'($urandom_range(49999)) / 100.0;
                    rates[p] = 0.0;
                    stop_clock(p, 10, 0, 2000.0 + restarts[p] - phases[p] + ((restarts[p] < phases[p]) ? 500.0 : 0.0));
                end
                run_case($sformatf("clocks stopped, phases %0.2f %0.2f %0.2f %0.2f, restarted at %0.2f %0.2f %0.2f %0.2f",
                                   phases[0], phases[1], phases[2], phases[3], restarts[0], restarts[1], restarts[2], restarts[3]),
                         periods[c], phases, rates, 24);
            end
        end

        if (errors == 0)
            $display("frame latency: PASS, %0d cases", cases);
        else
            $display("frame latency: FAIL, %0d errors in %0d cases", errors, cases);
        $finish;
    end

endmodule
