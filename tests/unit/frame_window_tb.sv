// Frame window cases

`timescale 1ns/1ps

module frame_window_tb;

    localparam int  WORDS = 16;
    localparam real NOMINAL = 15.625;
    localparam real WINDOW = 437.5;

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
    int      epoch = 0;
    realtime epoch_start = 0.0;
    string   case_name;
    int      errors = 0;
    int      case_errors = 0;
    int      cases = 0;
    int      shown = -1;
    int      margin_cycles = 1;
    int      burst_seed = 1;
    int      burst_sets = 6;

    // Core clock
    initial begin
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // Port events at an input frame and word
    typedef struct {
        int  frame;
        int  word;
        real stop;
    } event_t;

    event_t events [4][$];

    function automatic void early_sync(int port, int frame, int word);
        events[port].push_back('{frame, word, 0.0});
    endfunction

    function automatic void stop_clock(int port, int frame, int word, real duration);
        events[port].push_back('{frame, word, duration});
    endfunction

    // Input frames sent, by the number in word 0
    realtime sync_time [4][int];
    int      word_count [4][int];
    real     widest_gap [4][int];
    int      sent [4];

    // ADC ports
    // A word goes every second ADC cycle. Word 0 carries the input frame's
    // number, and word k its low byte and k.
    for (genvar p = 0; p < 4; p++) begin : g_port
        initial begin : source
            int      mine;
            int      frame;
            int      word;
            realtime edge_time;
            realtime last_edge;

            forever begin
                wait (epoch > 0);
                mine = epoch;
                frame = 0;
                word = 0;
                edge_time = epoch_start + phase[p];
                last_edge = edge_time;
                while (mine == epoch) begin

                    // Apply this word's events
                    for (int i = 0; i < events[p].size(); i++) begin
                        if (events[p][i].frame == frame && events[p][i].word == word) begin
                            if (events[p][i].stop > 0.0) begin
                                edge_time += events[p][i].stop;
                            end else if (word > 0) begin
                                frame++;
                                word = 0;
                            end
                        end
                    end

                    // Present the word for the next rising edge
                    adc_valid[p] = 1'b1;
                    adc_sync[p] = word == 0;
                    adc_data[p] = (word == 0) ? 12'(frame) : {8'(frame), 4'(word)};
                    if (word == 0) begin
                        sync_time[p][frame] = edge_time;
                        word_count[p][frame] = 0;
                        widest_gap[p][frame] = 0.0;
                        sent[p] = frame + 1;
                    end else if (edge_time - last_edge > widest_gap[p][frame]) begin
                        widest_gap[p][frame] = edge_time - last_edge;
                    end
                    word_count[p][frame]++;
                    last_edge = edge_time;

                    // Two ADC cycles a word
                    for (int half = 0; half < 2; half++) begin
                        if (edge_time > $realtime)
                            #(edge_time - $realtime);
                        if (mine != epoch)
                            break;
                        adc_clk[p] = 1'b1;
                        #(NOMINAL / 2.0);
                        adc_clk[p] = 1'b0;
                        adc_valid[p] = 1'b0;
                        adc_sync[p] = 1'b0;
                        edge_time += NOMINAL;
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

    // Count the words that find a FIFO full
    int overflows [4];

    for (genvar p = 0; p < 4; p++) begin : g_overflow
        always @(posedge adc_clk[p]) begin
            if (dut.g_port[p].u_fifo.in_valid && !dut.g_port[p].u_fifo.write
                && (dut.g_port[p].u_fifo.in_sync || dut.g_port[p].u_fifo.started))
                overflows[p]++;
        end
    end

    // Input frame of every port in each frame delivered, -1 if absent
    int frame_seq [$][4];

    always @(posedge clk) begin
        if (rst_n && smp_valid) begin
            if (smp_chan == 4'd0) begin
                int row [4];
                for (int p = 0; p < 4; p++)
                    row[p] = smp_absent[p] ? -1 : int'((smp_data[p] + 13'd2048) & 13'hfff);
                frame_seq.push_back(row);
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

    // Find whole input frames, 16 words with no stall
    function automatic bit whole(int p, int frame);
        return word_count[p].exists(frame) && word_count[p][frame] == WORDS && widest_gap[p][frame] < 10.0 * clk_period;
    endfunction

    // Check every frame's sync words against the window
    task automatic check_window(output real widest);
        int over;

        widest = 0.0;
        over = 0;
        foreach (frame_seq[i]) begin
            realtime earliest;
            realtime latest;
            int      present;

            present = 0;
            for (int p = 0; p < 4; p++) begin
                if (frame_seq[i][p] >= 0 && !sync_time[p].exists(frame_seq[i][p])) begin
                    $display("FAIL %s: frame %0d takes input frame %0d of port %0d, which it never sent",
                             case_name, i, frame_seq[i][p], p);
                    case_errors++;
                end else if (frame_seq[i][p] >= 0) begin
                    realtime at;
                    at = sync_time[p][frame_seq[i][p]];
                    if (present == 0 || at < earliest)
                        earliest = at;
                    if (present == 0 || at > latest)
                        latest = at;
                    present++;
                end
            end
            if (present > 0 && latest - earliest > widest)
                widest = latest - earliest;
            if (present > 0 && latest - earliest > WINDOW + margin_cycles * clk_period) begin
                if (over < 3)
                    $display("FAIL %s: frame %0d takes input frames %0d %0d %0d %0d, sync words %0.2f ns apart, over the window",
                             case_name, i, frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3], latest - earliest);
                over++;
                case_errors++;
            end
        end
        if (over > 3)
            $display("FAIL %s: %0d more frames over the window", case_name, over - 3);
    endtask

    // Check that whole input frames arrive in order
    // Where a port may fall a frame behind, it may drop its oldest input frame
    // but never two in a row.
    task automatic check_losses(int from, realtime last_sync, bit may_drop, output int lost);
        lost = 0;
        for (int p = 0; p < 4; p++) begin
            int delivered [int];
            int previous;
            int run;

            previous = -1;
            foreach (frame_seq[i]) begin
                if (frame_seq[i][p] >= 0) begin
                    if (frame_seq[i][p] <= previous) begin
                        $display("FAIL %s: port %0d delivers input frame %0d after %0d", case_name, p, frame_seq[i][p], previous);
                        case_errors++;
                    end
                    delivered[frame_seq[i][p]] = i;
                    previous = frame_seq[i][p];
                end
            end

            run = 0;
            for (int f = from; f < sent[p] && sync_time[p][f] < last_sync; f++) begin
                if (!whole(p, f))
                    continue;
                if (delivered.exists(f)) begin
                    run = 0;
                    continue;
                end
                lost++;
                run++;
                if (!may_drop) begin
                    $display("FAIL %s: port %0d lost input frame %0d (sync word at %0.2f ns)",
                             case_name, p, f, sync_time[p][f] - epoch_start);
                    case_errors++;
                end else if (run > 1) begin
                    $display("FAIL %s: port %0d lost input frames %0d and %0d in a row, but drops at most its oldest input frame",
                             case_name, p, f - 1, f);
                    case_errors++;
                end
            end
        end
    endtask

    // Find the earliest sync word of a frame, or -1 if every port is absent
    function automatic realtime earliest_sync(int i);
        realtime earliest;

        earliest = -1.0;
        for (int p = 0; p < 4; p++) begin
            if (frame_seq[i][p] >= 0 && sync_time[p].exists(frame_seq[i][p])) begin
                if (earliest < 0.0 || sync_time[p][frame_seq[i][p]] < earliest)
                    earliest = sync_time[p][frame_seq[i][p]];
            end
        end
        return earliest;
    endfunction

    // Check that no frame holds older samples than the frame before
    task automatic check_order();
        realtime previous;

        previous = -1.0;
        foreach (frame_seq[i]) begin
            realtime earliest;

            earliest = earliest_sync(i);
            if (earliest < 0.0)
                continue;
            if (earliest < previous) begin
                $display("FAIL %s: frame %0d takes input frames %0d %0d %0d %0d, whose samples are %0.2f ns older than those of the frame before",
                         case_name, i, frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3], previous - earliest);
                case_errors++;
            end
            previous = earliest;
        end
    endtask

    // Count a port's whole input frames from a given one on that no frame took
    task automatic check_lost(int port, int from, realtime last_sync, int may_lose, output int lost);
        lost = 0;
        for (int f = from; f < sent[port] && sync_time[port][f] < last_sync; f++) begin
            bit taken;

            taken = 1'b0;
            foreach (frame_seq[i])
                taken |= frame_seq[i][port] == f;
            if (whole(port, f) && !taken)
                lost++;
        end
        if (lost > may_lose) begin
            $display("FAIL %s: port %0d lost %0d of its whole input frames from %0d on, more than %0d",
                     case_name, port, lost, from, may_lose);
            case_errors++;
        end
    endtask

    // Check that a port is in every frame from the first that takes a given input frame or a later one
    task automatic check_present(int port, int from, realtime last_sync, output int missed);
        int joined;

        missed = 0;
        joined = -1;
        foreach (frame_seq[i]) begin
            if (joined < 0 && frame_seq[i][port] >= from)
                joined = i;
        end
        if (joined < 0) begin
            $display("FAIL %s: port %0d delivers none of its input frames from %0d on", case_name, port, from);
            case_errors++;
            return;
        end
        for (int i = joined; i < frame_seq.size(); i++) begin
            realtime earliest;

            earliest = earliest_sync(i);
            if (earliest >= 0.0 && earliest < last_sync && frame_seq[i][port] < 0) begin
                if (missed < 3)
                    $display("FAIL %s: port %0d is absent from frame %0d, input frames %0d %0d %0d %0d",
                             case_name, port, i, frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3]);
                missed++;
                case_errors++;
            end
        end
    endtask

    // Run one case from reset
    task automatic run_case(string name, real period, real phases [4], int frames, bit may_drop);
        real widest;
        int  lost;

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
            sync_time[p].delete();
            word_count[p].delete();
            widest_gap[p].delete();
            sent[p] = 0;
            overflows[p] = 0;
        end
        frame_seq.delete();

        // Start the ports on a core clock edge
        #(100.0);
        rst_n = 1'b1;
        adc_rst_n = 4'hf;
        @(posedge clk);
        epoch_start = $realtime + 100.0;
        epoch = cases + 1;
        #(100.0 + 500.0 * frames);
        epoch = 0;
        #(1500.0);

        // Show the frames of one case
        if (cases == shown) begin
            foreach (frame_seq[i])
                $display("frame window: frame %0d, input frames %0d %0d %0d %0d", i,
                         frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3]);
        end
        check_window(widest);

        // Skip input frames 0 and 1, which may come before the first frame opens
        check_losses(2, epoch_start + 500.0 * (frames - 3), may_drop, lost);
        $display("frame window: %s: %0d frames, sync words at most %0.2f ns apart, %0d input frames lost",
                 case_name, frame_seq.size(), widest, lost);
        for (int p = 0; p < 4; p++)
            events[p].delete();
        errors += case_errors;
        cases++;
    endtask

    // Three early sync words of one port, then clean input frames
    // The port sends its next sync word in place of word 3, 2 and 1 of input
    // frames 8 to 10, which moves its sync words 187.5 ns earlier, within a
    // few words of the others'. After them it may drop one input frame as a
    // frame behind, and must then be in every frame. The others lose nothing.
    task automatic early_burst_case(real period, real phases [4], int port, int frames);
        int lost;
        int missed;
        int others;

        margin_cycles = 2;
        early_sync(port, 8, 3);
        early_sync(port, 9, 2);
        early_sync(port, 10, 1);
        run_case($sformatf("port %0d sync words in place of words 3, 2 and 1, phases %0.1f %0.1f %0.1f %0.1f",
                           port, phases[0], phases[1], phases[2], phases[3]), period, phases, frames, 1'b1);
        margin_cycles = 1;

        case_errors = 0;
        check_order();
        check_lost(port, 11, epoch_start + 500.0 * (frames - 3), 1, lost);
        check_present(port, 11, epoch_start + 500.0 * (frames - 3), missed);
        others = 0;
        for (int q = 0; q < 4; q++) begin
            int count;

            if (q == port)
                continue;
            check_lost(q, 2, epoch_start + 500.0 * (frames - 3), 0, count);
            others += count;
        end
        for (int p = 0; p < 4; p++) begin
            if (overflows[p] != 0) begin
                $display("FAIL %s: port %0d lost %0d words at a full FIFO", case_name, p, overflows[p]);
                case_errors++;
            end
        end
        $display("frame window: %s: port %0d lost %0d clean input frames and was absent from %0d frames after it rejoined, the others lost %0d",
                 case_name, port, lost, missed, others);
        errors += case_errors;
    endtask

    // A burst of sync words of one port after all clocks stop
    // Every port's clock stops for a while before its sync word of input
    // frame 8. The bursting port then sends its next sync word in place of
    // the given words of input frames 8 on, so that a sync word arrives while
    // two others wait in its FIFO. Every frame must keep the window, with two
    // core cycles for the crossing, and none may hold older samples than the
    // frame before.
    task automatic sync_burst_case(string name, real period, real phases [4], int port, real stop, int words [$]);
        for (int p = 0; p < 4; p++)
            stop_clock(p, 8, 0, stop);
        foreach (words[k])
            early_sync(port, 8 + k, words[k]);
        margin_cycles = 2;
        run_case(name, period, phases, 24, 1'b1);
        margin_cycles = 1;

        case_errors = 0;
        check_order();
        if (case_errors == 0)
            $display("frame window: %s: no frame older than the frame before", case_name);
        errors += case_errors;
    endtask

    initial begin
        real periods [2] = '{6.666, 7.518};
        real phases [4];

        void'($value$plusargs("show=%d", shown));
        void'($value$plusargs("burst_seed=%d", burst_seed));
        void'($value$plusargs("burst_sets=%d", burst_sets));
        $display("frame window: started");

        // Early sync word on port 1, with the ports in four orders within 4 ns
        foreach (periods[c]) begin
            for (int order = 0; order < 4; order++) begin
                for (int p = 0; p < 4; p++)
                    phases[p] = 1.3 * ((p + order) % 4);
                early_sync(1, 8, 1);
                run_case($sformatf("early sync word, phases %0.1f %0.1f %0.1f %0.1f", phases[0], phases[1], phases[2], phases[3]),
                         periods[c], phases, 40, 1'b0);
            end
        end

        // Ports 1 and 2 split at the window's end
        // Port 3 leads and port 0 follows 60 ns later. The pair, 2.5 ns apart,
        // steps from 424 to 452 ns after port 3, and every phase moves by up
        // to 4.5 ns against the core clock, which decides the split.
        foreach (periods[c]) begin
            for (real shift = 0.0; shift < 6.0; shift += 1.5) begin
                for (real at = 424.0; at <= 452.0; at += 0.5) begin
                    phases = '{60.0 + shift, at + shift, at + 2.5 + shift, shift};
                    run_case($sformatf("ports 1 and 2 at %0.1f ns, shift %0.1f", at, shift), periods[c], phases, 40, 1'b0);
                end
            end
        end

        // Port 1 a frame behind while a frame waits for a free half
        // Port 1 lags the others by 400 to 432 ns, stalls in one input frame
        // and sends a sync word early in the next. At 7.518 ns it then holds
        // 17 words or more when a frame completes while both frame register
        // halves are full. At 6.666 ns no port falls behind here, and the
        // same input checks the window alone.
        foreach (periods[c]) begin
            for (real lag = 400.0; lag <= 432.0; lag += 16.0) begin
                for (real pause = 75.0; pause <= 100.0; pause += 25.0) begin
                    for (int word = 1; word <= 2; word++) begin
                        phases = '{9.7, lag, 15.5, 6.6};
                        stop_clock(1, 7, 7, pause);
                        early_sync(1, 8, word);
                        run_case($sformatf("port 1 behind, lag %0.0f ns, pause %0.0f ns, sync word in place of word %0d", lag, pause, word),
                                 periods[c], phases, 30, 1'b1);
                    end
                end
            end
        end

        // Port 2's early sync words bring it within 323 ns of the others at
        // 6.666 ns and within 396 ns at 7.518 ns
        phases = '{0.0, 281.5, 135.0, 153.5};
        early_burst_case(6.666, phases, 2, 40);
        phases = '{0.0, 214.2, 207.7, 291.2};
        early_burst_case(7.518, phases, 2, 40);

        // Port 2 sends three sync words 62.5 ns apart after the clocks stop
        // Its sync words come at t, t + 62.5 and t + 125 ns and its clean
        // input frames from t + 250 ns, ports 3, 0 and 1 sync at t + 269,
        // t + 334 and t + 365 ns.
        foreach (periods[c]) begin
            int words [$];

            phases = '{334.0, 365.0, 0.0, 269.0};
            words = '{2, 2, 4};
            sync_burst_case("port 2 sync words in place of words 2, 2 and 4 after a clock stop", periods[c], phases, 2, 2000.0, words);
        end

        // Random phases, one port sending three or four sync words a few words apart
        void'($urandom(burst_seed));
        foreach (periods[c]) begin
            for (int set = 0; set < burst_sets; set++) begin
                int    words [$];
                int    port;
                real   stop;
                string places;

                for (int p = 0; p < 4; p++)
                    phases[p] = real'($urandom_range(49999)) / 100.0;
                port = $urandom_range(3);
                stop = real'($urandom_range(1000, 3000));
                words.delete();
                places = "";
                repeat ($urandom_range(2, 3)) begin
                    words.push_back($urandom_range(1, 4));
                    places = {places, (places == "") ? "" : " ", $sformatf("%0d", words[$])};
                end
                sync_burst_case($sformatf("random set %0d, port %0d sync words in place of words %s after a %0.0f ns clock stop, phases %0.2f %0.2f %0.2f %0.2f",
                                          set, port, places, stop, phases[0], phases[1], phases[2], phases[3]),
                                periods[c], phases, port, stop, words);
            end
        end

        if (errors == 0)
            $display("frame window: PASS, %0d cases", cases);
        else
            $display("frame window: FAIL, %0d errors in %0d cases", errors, cases);
        $finish;
    end

endmodule
