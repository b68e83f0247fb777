// Fast port cases

`timescale 1ns/1ps

module fast_port_tb;

    localparam int  WORDS = 16;
    localparam real NOMINAL = 15.625;
    localparam real WINDOW = 437.5;

    logic             clk = 1'b0;
    logic             rst_n = 1'b1;
    logic             run = 1'b1;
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
        .run             (run),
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
    real     gap_start = 0.0;
    real     gap_length = 0.0;
    int      epoch = 0;
    realtime epoch_start = 0.0;
    string   case_name;
    int      errors = 0;
    int      case_errors = 0;
    int      cases = 0;
    int      shown = -1;
    int      bad_input = 0;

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

    // ADC ports, each at its own rate
    // A word goes every second ADC cycle. Word 0 carries the input frame's
    // number, and word k its low byte and k.
    for (genvar p = 0; p < 4; p++) begin : g_port
        initial begin : source
            int      mine;
            int      frame;
            int      word;
            real     period;
            realtime edge_time;
            realtime last_edge;

            forever begin
                wait (epoch > 0);
                mine = epoch;
                frame = 0;
                word = 0;
                period = NOMINAL / (1.0 + rate[p] / 100.0);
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

    // Count the words that find a FIFO full
    int overflows [4];

    for (genvar p = 0; p < 4; p++) begin : g_overflow
        always @(posedge adc_clk[p]) begin
            if (dut.g_port[p].u_fifo.in_valid && !dut.g_port[p].u_fifo.write
                && (dut.g_port[p].u_fifo.in_sync || dut.g_port[p].u_fifo.started))
                overflows[p]++;
        end
    end

    // Note the words in each FIFO, as the core side sees them, when a sync
    // word leaves its head and in the cycle before, by its input frame
    int         read_level [4][int];
    int         read_level_before [4][int];
    logic [5:0] level_before [4];

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (rst_n && dut.pop[p] && dut.head_valid[p] && dut.head_sync[p]) begin
                read_level[p][int'(dut.head_data[p])] = int'(dut.level[p]);
                read_level_before[p][int'(dut.head_data[p])] = int'(level_before[p]);
            end
            level_before[p] = dut.level[p];
        end
    end

    // Clear CTRL.RUN for a while
    initial begin
        forever begin
            wait (epoch > 0);
            if (gap_length > 0.0) begin
                #(epoch_start + gap_start - $realtime);
                run = 1'b0;
                #(gap_length);
                run = 1'b1;
            end
            wait (epoch == 0);
        end
    end

    // Note when each frame opened, whether it waited for a free frame
    // register half with a sync word at a FIFO head, and which FIFO heads
    // held sync words as it opened
    realtime    opened;
    bit         waited;
    bit         open_waited;
    logic [3:0] open_heads;
    realtime    commit_open [$];
    bit         commit_waited [$];
    logic [3:0] commit_heads [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            waited = 1'b0;
        end else begin
            if (!dut.u_assembler.frame_open && dut.u_assembler.full[dut.u_assembler.fill_half]
                && |(dut.head_valid & dut.head_sync))
                waited = 1'b1;
            if (dut.u_assembler.start) begin
                opened = $realtime;
                open_waited = waited;
                open_heads = dut.head_valid & dut.head_sync;
                waited = 1'b0;
            end
            if (dut.u_assembler.settled && !dut.u_assembler.all_absent) begin
                commit_open.push_back(opened);
                commit_waited.push_back(open_waited);
                commit_heads.push_back(open_heads);
            end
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
    task automatic check_window();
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
            if (present > 0 && latest - earliest > WINDOW + clk_period) begin
                $display("FAIL %s: frame %0d takes input frames %0d %0d %0d %0d, sync words %0.2f ns apart, over the window",
                         case_name, i, frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3], latest - earliest);
                case_errors++;
            end
        end
    endtask

    // Count, over frames first to last, the frames each port formed alone, its
    // absences, its whole input frames dropped between two frames in which it
    // is present, and its whole input frames that no frame delivered
    typedef struct {
        int alone [4];
        int absent [4];
        int dropped [4];
        int lost [4];
        int alone_frame [4][$];
        int drop_frame [4][$];
    } tally_t;

    task automatic tally(int first, int last, output tally_t t);
        for (int p = 0; p < 4; p++) begin
            int delivered [int];
            int previous;
            int lowest;
            int highest;

            t.alone[p] = 0;
            t.absent[p] = 0;
            t.dropped[p] = 0;
            t.lost[p] = 0;
            t.alone_frame[p].delete();
            t.drop_frame[p].delete();
            previous = -1;
            lowest = -1;
            highest = -1;
            for (int i = first; i <= last; i++) begin
                int others;

                others = 0;
                for (int q = 0; q < 4; q++) begin
                    if (q != p && frame_seq[i][q] >= 0)
                        others++;
                end
                if (frame_seq[i][p] < 0) begin
                    t.absent[p]++;
                    continue;
                end
                if (others == 0) begin
                    t.alone[p]++;
                    t.alone_frame[p].push_back(i);
                end
                if (previous >= 0 && frame_seq[i][p] <= previous) begin
                    $display("FAIL %s: port %0d delivers input frame %0d after %0d", case_name, p, frame_seq[i][p], previous);
                    case_errors++;
                end else if (previous >= 0) begin
                    int skipped;

                    // Count the whole input frames skipped since the port's last frame
                    skipped = 0;
                    for (int f = previous + 1; f < frame_seq[i][p]; f++)
                        skipped += whole(p, f);
                    if (skipped == 1) begin
                        t.dropped[p]++;
                        t.drop_frame[p].push_back(i);
                    end else if (skipped > 1) begin
                        $display("FAIL %s: port %0d skips %0d whole input frames from %0d to %0d in frame %0d",
                                 case_name, p, skipped, previous, frame_seq[i][p], i);
                        case_errors++;
                    end
                end
                delivered[frame_seq[i][p]] = i;
                previous = frame_seq[i][p];
                if (lowest < 0)
                    lowest = frame_seq[i][p];
                highest = frame_seq[i][p];
            end
            for (int f = lowest; f <= highest && lowest >= 0; f++) begin
                if (whole(p, f) && !delivered.exists(f))
                    t.lost[p]++;
            end
        end
    endtask

    // Find the first frame from a given one on that holds all four ports
    function automatic int all_present(int from);
        for (int i = from; i < frame_seq.size(); i++) begin
            if (frame_seq[i][0] >= 0 && frame_seq[i][1] >= 0 && frame_seq[i][2] >= 0 && frame_seq[i][3] >= 0)
                return i;
        end
        return -1;
    endfunction

    // Report a count that differs from the one expected
    task automatic expect_count(string what, int count, int low, int high);
        if (count < low || count > high) begin
            if (low == high)
                $display("FAIL %s: %s %0d, expected %0d", case_name, what, count, low);
            else
                $display("FAIL %s: %s %0d, expected %0d to %0d", case_name, what, count, low, high);
            case_errors++;
        end
    endtask

    // Run one case from reset
    task automatic run_case(string name, real period, real phases [4], real rates [4], int frames);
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
            sync_time[p].delete();
            word_count[p].delete();
            widest_gap[p].delete();
            read_level[p].delete();
            read_level_before[p].delete();
            sent[p] = 0;
            overflows[p] = 0;
        end
        frame_seq.delete();
        commit_open.delete();
        commit_waited.delete();
        commit_heads.delete();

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
                $display("fast port: frame %0d, input frames %0d %0d %0d %0d, opened at %0.1f ns with sync words %b at the heads%s", i,
                         frame_seq[i][0], frame_seq[i][1], frame_seq[i][2], frame_seq[i][3],
                         (i < commit_open.size()) ? commit_open[i] - epoch_start : -1.0,
                         (i < commit_heads.size()) ? commit_heads[i] : 4'bx,
                         (i < commit_waited.size() && commit_waited[i]) ? " after a wait" : "");
        end
        check_window();
        if (commit_open.size() != frame_seq.size()) begin
            $display("FAIL %s: %0d frames committed, %0d delivered", case_name, commit_open.size(), frame_seq.size());
            case_errors++;
        end
    endtask

    // Close a case
    task automatic end_case(string summary);
        $display("fast port: %s: %s%s", case_name, summary, (case_errors == 0) ? "" : ", FAILED");
        for (int p = 0; p < 4; p++)
            events[p].delete();
        gap_start = 0.0;
        gap_length = 0.0;
        errors += case_errors;
        cases++;
    endtask

    // Find the last frame that opened a given number of sample periods after the start
    function automatic int opened_before(real periods);
        int last;
        last = -1;
        foreach (commit_open[i]) begin
            if (commit_open[i] - epoch_start < 500.0 * periods)
                last = i;
        end
        return last;
    endfunction

    // Check the ports other than one for absences and lost input frames
    task automatic expect_others(tally_t t, int port, int absences);
        for (int q = 0; q < 4; q++) begin
            if (q != port) begin
                expect_count($sformatf("absences of port %0d", q), t.absent[q], absences, absences);
                expect_count($sformatf("input frames lost by port %0d", q), t.lost[q], 0, 0);
            end
        end
    endtask

    // Describe a tally for a case's summary line
    function automatic string summary(tally_t t, int port, int frames);
        return $sformatf("%0d frames, port %0d formed %0d alone and dropped %0d, absences %0d %0d %0d %0d",
                         frames, port, t.alone[port], t.dropped[port], t.absent[0], t.absent[1], t.absent[2], t.absent[3]);
    endfunction

    // A fast port from aligned phases: a frame alone at the first lead, then
    // a dropped input frame at each later lead. With the others at nominal
    // rate, most frames open after a wait for a free half with the others'
    // sync words already at their heads, and a drop must be made there too.
    task automatic fast_port_case(real period, int fast, real others);
        real    phases [4];
        real    rates [4];
        int     first;
        int     last;
        int     waiting;
        tally_t t;

        for (int p = 0; p < 4; p++) begin
            phases[p] = 0.4 * p;
            rates[p] = (p == fast) ? 8.0 + others : others;
        end
        run_case($sformatf("port %0d 8%% faster than the others, which run %s", fast,
                           (others == 0.0) ? "at nominal rate" : $sformatf("%0.0f%% slow", -others)), period, phases, rates, 45);

        first = all_present(0);
        last = opened_before(43);
        expect_count("first frame with every port", first, 0, 1);
        tally(first, last, t);
        expect_count($sformatf("frames formed alone by port %0d", fast), t.alone[fast], 1, 1);
        expect_count($sformatf("input frames dropped by port %0d", fast), t.dropped[fast], 1, 3);
        expect_count($sformatf("whole input frames of port %0d lost besides those dropped", fast),
                     t.lost[fast] - t.dropped[fast], 0, 0);
        expect_count($sformatf("absences of port %0d", fast), t.absent[fast], 0, 0);
        expect_others(t, fast, 1);

        // Find the drops made as a frame opened after a wait with every sync word waiting
        waiting = 0;
        for (int k = 0; k < t.drop_frame[fast].size(); k++) begin
            int i;
            i = t.drop_frame[fast][k];
            if (commit_waited[i] && commit_heads[i] == 4'hf)
                waiting++;
        end
        if (others == 0.0)
            expect_count("input frames dropped as a frame opened after a wait", waiting, 1, 3);

        end_case($sformatf("%s, %0d dropped as a frame opened after a wait", summary(t, fast, last - first + 1), waiting));
    endtask

    // One lead at nominal rates
    // The leading port is 420 ns ahead, and the others' clocks stop before
    // their sync words of input frame 10, which puts them past the window.
    // With bad input the leading port runs 8% fast.
    task automatic single_lead_case(real period, int leader, real stop);
        real    phases [4];
        real    rates [4];
        int     first;
        int     last;
        tally_t t;

        for (int p = 0; p < 4; p++) begin
            phases[p] = (p == leader) ? 0.0 : 420.0 + 0.4 * p;
            rates[p] = (bad_input == 3 && p == leader) ? 8.0 : 0.0;
            if (p != leader)
                stop_clock(p, 10, 0, stop);
        end
        run_case($sformatf("port %0d leads once by %0.0f ns", leader, 420.0 + stop), period, phases, rates, 40);

        first = all_present(0);
        last = opened_before(38);
        expect_count("first frame with every port", first, 0, 1);
        tally(first, last, t);
        expect_count($sformatf("frames formed alone by port %0d", leader), t.alone[leader], 1, 1);
        expect_count($sformatf("input frames lost by port %0d", leader), t.lost[leader], 0, 0);
        expect_count($sformatf("absences of port %0d", leader), t.absent[leader], 0, 0);
        expect_others(t, leader, 1);
        end_case(summary(t, leader, last - first + 1));
    endtask

    // Cleared CTRL.RUN between two leads of a fast port
    // The run stops from 8 to 9.5 us, between the first lead near 5.5 us and
    // the second near 17 us, so the second forms a frame alone again.
    task automatic run_cleared_case(real period, int fast);
        real    phases [4];
        real    rates [4];
        int     first;
        int     last;
        int     stop;
        int     restart;
        tally_t earlier;
        tally_t later;

        for (int p = 0; p < 4; p++) begin
            phases[p] = 0.4 * p;
            rates[p] = (p == fast) ? 8.0 : 0.0;
        end
        if (bad_input != 4) begin
            gap_start = 8000.0;
            gap_length = 1500.0;
        end
        run_case($sformatf("port %0d 8%% fast, run cleared between leads", fast), period, phases, rates, 45);

        // Count the frames that opened before the gap, and those after it
        first = all_present(0);
        stop = opened_before(16.0);
        restart = all_present(stop + 1);
        last = opened_before(43.0);
        expect_count("first frame with every port", first, 0, 1);
        tally(first, stop, earlier);
        tally(restart, last, later);
        expect_count($sformatf("frames formed alone by port %0d before the gap", fast), earlier.alone[fast], 1, 1);
        expect_count($sformatf("frames formed alone by port %0d after the gap", fast), later.alone[fast], 1, 1);
        expect_count($sformatf("input frames dropped by port %0d after the gap", fast), later.dropped[fast], 0, 0);
        expect_count($sformatf("input frames lost by port %0d after the gap", fast), later.lost[fast], 0, 0);
        expect_others(later, fast, 1);
        end_case($sformatf("before the gap %s; after it %s", summary(earlier, fast, stop - first + 1),
                           summary(later, fast, last - restart + 1)));
    endtask

    // Check whether a broken input frame had started when the cut arrived
    // The cut is the word after the broken frame's last, so it is in the FIFO
    // once the core side sees more words there than that frame had.
    task automatic expect_started(int port, int frame, bit started);
        int words;

        words = word_count[port].exists(frame) ? word_count[port][frame] : 0;
        if (!read_level[port].exists(frame)) begin
            $display("FAIL %s: port %0d's sync word of input frame %0d never left its FIFO", case_name, port, frame);
            case_errors++;
        end else if (started && read_level[port][frame] > words) begin
            $display("FAIL %s: port %0d's input frame %0d had not started when the cut arrived, %0d words in its FIFO as its sync word was read",
                     case_name, port, frame, read_level[port][frame]);
            case_errors++;
        end else if (!started && read_level_before[port][frame] <= words) begin
            $display("FAIL %s: port %0d's input frame %0d had started by the cut, %0d words in its FIFO the cycle before its sync word was read",
                     case_name, port, frame, read_level_before[port][frame]);
            case_errors++;
        end
    endtask

    // Check that a broken input frame that had not started went to no frame,
    // and that the port's next input frame joined the others' next one
    task automatic expect_rejoined(int port, int frame);
        int earlier;

        earlier = -1;
        foreach (frame_seq[i]) begin
            if (frame_seq[i][port] == frame) begin
                $display("FAIL %s: frame %0d takes port %0d's broken input frame %0d", case_name, i, port, frame);
                case_errors++;
            end
            if (frame_seq[i][port] == frame - 1)
                earlier = i;
        end
        if (earlier < 0 || earlier + 1 >= frame_seq.size() || frame_seq[earlier + 1][port] != frame + 1) begin
            $display("FAIL %s: port %0d's input frame %0d is not in the frame after its input frame %0d",
                     case_name, port, frame + 1, frame - 1);
            case_errors++;
        end else begin
            for (int q = 0; q < 4; q++) begin
                if (q != port && frame_seq[earlier + 1][q] != frame_seq[earlier][q] + 1) begin
                    $display("FAIL %s: port %0d's input frame %0d joins port %0d's input frame %0d, which does not follow %0d",
                             case_name, port, frame + 1, q, frame_seq[earlier + 1][q], frame_seq[earlier][q]);
                    case_errors++;
                end
            end
        end
    endtask

    // A port absent from the last frame never drops
    // Port 1 leads by 20 ns and sends a sync word in place of word 1 of input
    // frames 8 and 20. Once such an input frame has started, port 1 is absent
    // from the frame it breaks and its next sync word leads the others by the
    // window, so it forms a frame alone both times. Without a pause, at 7.518
    // ns the frame waits about ten cycles for a free frame register half and
    // the cut arrives first. The broken input frame is then discarded at the
    // FIFO head, and port 1's next input frame joins the others' next frame.
    // The paused case stops all four clocks for a sample period before each
    // broken input frame, which lets the engine catch up, also after the frame
    // alone at 7.518 ns, so the frame opens as the sync words arrive. With bad
    // input 5 port 1 runs 8% fast in the paused case instead of breaking input
    // frame 20, and leads again while present. With bad input 7 the other
    // case pauses instead, and both fail at 7.518 ns.
    localparam real PAUSE = 500.0;

    task automatic early_sync_case(real period, bit paused);
        real    phases [4];
        real    rates [4];
        int     breaks [$];
        bit     pause;
        bit     started;
        int     first;
        int     last;
        string  levels;
        tally_t t;

        phases = '{20.0, 0.0, 20.4, 20.8};
        rates = '{0.0, (paused && bad_input == 5) ? 8.0 : 0.0, 0.0, 0.0};
        breaks = '{8, 20};
        if (paused && bad_input == 5)
            breaks.pop_back();
        pause = paused != (bad_input == 7);
        started = paused || period < 7.0;

        // Break the input frames, the others' counted one less after the first break
        foreach (breaks[k]) begin
            early_sync(1, breaks[k], 1);
            if (pause) begin
                for (int p = 0; p < 4; p++)
                    stop_clock(p, (p == 1) ? breaks[k] : breaks[k] - k, 0, PAUSE);
            end
        end
        run_case(paused ? "port 1 early sync words after a pause" : "port 1 early sync words", period, phases, rates, 32);

        first = all_present(0);
        last = opened_before(30.0);
        expect_count("first frame with every port", first, 0, 1);
        tally(first, last, t);
        levels = "";
        foreach (breaks[k]) begin
            expect_started(1, breaks[k], started);
            levels = $sformatf("%s %0d", levels, read_level[1].exists(breaks[k]) ? read_level[1][breaks[k]] : -1);
        end

        expect_count("input frames dropped by port 1", t.dropped[1], 0, 0);
        expect_count("whole input frames lost by port 1", t.lost[1], 0, 0);
        if (started) begin
            expect_count("frames formed alone by port 1", t.alone[1], 2, 2);
            expect_count("absences of port 1", t.absent[1], 2, 2);
            expect_others(t, 1, 2);
        end else begin
            expect_count("frames formed alone by port 1", t.alone[1], 0, 0);
            expect_count("absences of port 1", t.absent[1], 0, 0);
            expect_others(t, 1, 0);
            foreach (breaks[k])
                expect_rejoined(1, breaks[k]);
        end
        end_case($sformatf("%s, port 1's FIFO held%s words as the broken frames' sync words were read",
                           summary(t, 1, last - first + 1), levels));
    endtask

    // Two leads of a slightly fast port, more or fewer than 127 frames apart
    // Port 0 starts 400 ns ahead of the others, which share one phase so that
    // its lead, which grows by under a core cycle a frame, passes the window
    // for all of them in the same frame. At 0.7% fast it leads again about 145
    // frames after its first lead and forms a frame alone, at 0.9% it leads
    // again after about 112 and drops that input frame. Bad input runs the
    // first of these at 0.9%.
    task automatic far_lead_case(real period, real percent, bit far);
        real    phases [4];
        real    rates [4];
        int     frames;
        int     first;
        int     last;
        int     apart;
        tally_t t;

        phases = '{0.0, 400.0, 400.0, 400.0};
        rates = '{percent, 0.0, 0.0, 0.0};
        frames = far ? 170 : 135;
        run_case($sformatf("port 0 %0.1f%% fast, leads %s than 127 frames apart", percent, far ? "more" : "fewer"),
                 period, phases, rates, frames);

        first = all_present(0);
        last = opened_before(frames - 2);
        expect_count("first frame with every port", first, 0, 1);
        tally(first, last, t);
        expect_count("frames formed alone by port 0", t.alone[0], far ? 2 : 1, far ? 2 : 1);
        expect_count("input frames dropped by port 0", t.dropped[0], far ? 0 : 1, far ? 0 : 1);
        expect_count("whole input frames of port 0 lost besides those dropped", t.lost[0] - t.dropped[0], 0, 0);
        expect_count("absences of port 0", t.absent[0], 0, 0);
        expect_others(t, 0, far ? 2 : 1);

        // Measure the frames from the first lead to the second
        apart = -1;
        if (far && t.alone_frame[0].size() == 2)
            apart = t.alone_frame[0][1] - t.alone_frame[0][0];
        if (!far && t.alone_frame[0].size() == 1 && t.drop_frame[0].size() == 1)
            apart = t.drop_frame[0][0] - t.alone_frame[0][0];
        if (far)
            expect_count("frames from the first lead to the second", apart, 128, 1000);
        else
            expect_count("frames from the first lead to the second", apart, 1, 127);
        end_case($sformatf("%s, leads %0d frames apart", summary(t, 0, last - first + 1), apart));
    endtask

    // A port far faster than the others loses only its surplus
    // The fast port gains at most one input frame a frame on the others, so
    // between two frames that take its input frames it may drop one, its
    // surplus. Every further input frame that it skips there is lost beyond
    // its surplus. The others must lose nothing, and no word may find a FIFO
    // full.
    task automatic surplus_case(real period, real phases [4], int fast, real percent, int frames);
        real    rates [4];
        int     first;
        int     last;
        int     previous;
        int     beyond;
        tally_t t;

        for (int p = 0; p < 4; p++)
            rates[p] = (p == fast) ? percent : 0.0;
        run_case($sformatf("port %0d %0.0f%% fast, phases %0.2f %0.2f %0.2f %0.2f", fast, percent,
                           phases[0], phases[1], phases[2], phases[3]), period, phases, rates, frames);

        first = all_present(0);
        last = opened_before(frames - 2);
        expect_count("first frame with every port", first, 0, 1);
        tally(first, last, t);

        // Count the whole input frames skipped beyond one between two frames that take the fast port's
        beyond = 0;
        previous = -1;
        for (int i = first; i <= last; i++) begin
            int skipped;

            if (frame_seq[i][fast] < 0)
                continue;
            skipped = 0;
            for (int f = previous + 1; previous >= 0 && f < frame_seq[i][fast]; f++)
                skipped += whole(fast, f);
            if (skipped > 1)
                beyond += skipped - 1;
            previous = frame_seq[i][fast];
        end
        expect_count($sformatf("input frames lost by port %0d beyond its surplus", fast), beyond, 0, 0);
        for (int q = 0; q < 4; q++) begin
            if (q != fast)
                expect_count($sformatf("input frames lost by port %0d", q), t.lost[q], 0, 0);
            expect_count($sformatf("words lost at port %0d's full FIFO", q), overflows[q], 0, 0);
        end
        end_case($sformatf("%0d frames, port %0d dropped %0d input frames as its surplus and lost %0d beyond it, absences %0d %0d %0d %0d",
                           last - first + 1, fast, t.dropped[fast], beyond, t.absent[0], t.absent[1], t.absent[2], t.absent[3]));
    endtask

    initial begin
        real periods [2];
        real slow [3];

        periods = '{6.666, 7.518};
        slow = '{0.0, -1.0, -3.0};

        // Take the case to show and the case to give bad input, which must fail
        void'($value$plusargs("show=%d", shown));
        void'($value$plusargs("bad_input=%d", bad_input));
        $display("fast port: started%s", (bad_input != 0) ? $sformatf(", bad input for case %0d", bad_input) : "");

        foreach (periods[c]) begin
            $display("fast port: one port 8%% faster than the others from aligned phases at %0.3f ns", periods[c]);
            foreach (slow[r]) begin
                for (int fast = 0; fast < 4; fast++)
                    fast_port_case(periods[c], fast, slow[r]);
            end

            $display("fast port: a single lead at nominal rates at %0.3f ns", periods[c]);
            for (int leader = 0; leader < 4; leader += 2) begin
                for (real stop = 20.0; stop <= 60.0; stop += 20.0)
                    single_lead_case(periods[c], leader, stop);
            end

            $display("fast port: cleared run between two leads at %0.3f ns", periods[c]);
            run_cleared_case(periods[c], 0);
            run_cleared_case(periods[c], 3);

            $display("fast port: early sync words at %0.3f ns", periods[c]);
            early_sync_case(periods[c], 1'b0);
            early_sync_case(periods[c], 1'b1);

            $display("fast port: leads more or fewer than 127 frames apart at %0.3f ns", periods[c]);
            far_lead_case(periods[c], (bad_input == 6) ? 0.9 : 0.7, 1'b1);
            far_lead_case(periods[c], 0.9, 1'b0);
        end

        // Port 2 35% fast at random phases found by a search
        // On the RTL before this case, port 2's drop of its oldest input
        // frame reached its next sync word in the cycle that frames 20 and 42
        // opened, and port 2 was absent from both and lost that input frame.
        begin
            real phases [4];

            $display("fast port: one port 35%% fast at 6.666 ns");
            phases = '{85.82, 32.81, 332.24, 498.68};
            surplus_case(6.666, phases, 2, 35.0, 50);
        end

        if (errors == 0)
            $display("fast port: PASS, %0d cases", cases);
        else
            $display("fast port: FAIL, %0d errors in %0d cases", errors, cases);
        $finish;
    end

endmodule
