// Frame assembler

module frame_assembler (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    run,
    input  logic                    parts_ready,
    input  logic                    hold,
    input  logic                    ped_write,
    input  logic [5:0]              ped_index,
    input  logic [11:0]             ped_value,

    input  logic [3:0]              head_valid,
    input  logic [3:0]              head_sync,
    input  logic [3:0][11:0]        head_data,
    input  logic [3:0][5:0]         level,
    input  logic [3:0]              tail_sync,
    input  logic [3:0]              port_reset,
    output logic [3:0]              pop,

    output logic [1:0][63:0][12:0]  frame_values,
    output logic [1:0][3:0]         frame_absent,
    output logic [1:0]              frame_ready,
    input  logic                    frame_take,
    input  logic                    frame_take_half,
    input  logic                    frame_shift,
    input  logic                    frame_release,
    input  logic                    frame_dispatch_half,
    input  logic                    frame_closing,
    output logic                    holding
);

    typedef enum logic [1:0] {
        WAIT,
        ACTIVE,
        DONE,
        ABSENT
    } port_state_t;

    // Frame window limits, in core cycles. A waiting port is normally closed
    // out by ADC time (WINDOW_WORDS below); OPEN_LIMIT only ends a frame in
    // which no other port is running. GAP_LIMIT is longer than a word period
    // plus the FIFO crossing at any core clock from 133 to 150 MHz.
    localparam logic [6:0] OPEN_LIMIT = 7'd127;
    localparam logic [6:0] GAP_LIMIT  = 7'd12;

    // A sync word joins the frame until another port of the frame has
    // received its fifteenth word, 437.5 ns after its sync word. Four ports
    // at any phases can always be cut into frames of at most 375 ns, and a
    // frame with samples of two sample periods spans more than 437.5 ns
    // unless the ports lie over 62.5 ns apart.
    localparam logic [5:0] WINDOW_WORDS = 6'd15;

    // A port that leads the others by the window within this many frames of
    // forming a frame alone runs fast, and drops its surplus input frame
    localparam logic [6:0] FAST_FRAMES = 7'd127;

    // Pedestals, one clock gate a channel
    // Keep the gates open during reset too, so that a simulation that starts in
    // reset without an edge on rst_n still loads the reset value.
    logic [63:0][11:0] pedestal;

    for (genvar c = 0; c < 64; c++) begin : g_pedestal
        logic        pedestal_clk;
        logic [11:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (ped_write && (ped_index == 6'(c)))),
            .test_enable (scan_en),
            .gated_clk   (pedestal_clk)
        );

        always_ff @(posedge pedestal_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 12'd2048;
            end else begin
                value <= ped_value;
            end
        end

        assign pedestal[c] = value;
    end

    // Frame state
    port_state_t [3:0] state;
    logic [3:0][3:0]   count;
    logic [3:0][6:0]   age;
    logic [3:0]        purge;
    logic [3:0]        purge_first;
    logic              frame_open;
    logic              fill_half;
    logic [1:0]        full;
    logic              may_finish;
    logic [3:0]        hold_last;
    logic              waiting_end;
    logic              ended;

    logic              drop;
    logic [3:0]        backlog;
    logic [3:0]        behind;
    logic [3:0]        drop_start;
    logic [3:0]        ahead;
    logic [3:0]        candidate;
    logic [3:0]        late;
    logic [3:0][5:0]   read_count;
    logic [3:0][5:0]   write_count;
    logic [3:0][5:0]   write_last;
    logic [3:0]        sync_arrived;
    logic [3:0][1:0]   slot_valid;
    logic [3:0][1:0][5:0] slot_index;
    logic [3:0][1:0][3:0][5:0] slot_counts;
    logic [3:0]        slot_newest;
    logic [3:0][3:0]   since_sync;
    logic [3:0]        head_known;
    logic [3:0]        sync_head;
    logic [3:0]        was_empty;
    logic [3:0][3:0][5:0] head_counts;
    logic [3:0][5:0]   held;
    logic [3:0][5:0]   held_next;
    logic [3:0]        last_present;
    logic [3:0][6:0]   alone_age;
    logic [3:0][3:0]   far;
    logic [3:0][5:0]   sync_at;
    logic [3:0]        held_fits;
    logic [3:0]        held_early;
    logic [3:0]        fast;
    logic [3:0]        cut_late;
    logic [3:0]        leader;
    logic              one_leader;
    logic              one_ahead;
    logic              surplus_open;
    logic              surplus_late;
    logic [3:0]        surplus_take;
    logic [3:0]        surplus_wait;
    logic              aged;
    logic              settled;
    logic              all_absent;
    logic              start;
    logic [3:0]        take;
    logic [3:0]        discard;

    port_state_t [3:0] state_next;
    logic [3:0][3:0]   count_next;
    logic [3:0][6:0]   age_next;
    logic [3:0]        purge_next;
    logic [3:0]        purge_first_next;

    assign drop = !run || !parts_ready || hold;

    // Hold each port's sixteenth word until dispatch can take the frame
    // A frame that completed while the other half still had most of its
    // dispatch ahead would wait in its half after its last FIFO read, beyond
    // the latency bound. Its last words wait in the FIFOs instead, until the
    // other half is empty or its dispatch is closing.
    assign may_finish = !full[!fill_half] || (frame_closing && frame_dispatch_half != fill_half);

    always_comb begin
        waiting_end = frame_open;
        for (int p = 0; p < 4; p++) begin
            hold_last[p] = frame_open && !may_finish && state[p] == ACTIVE && count[p] == 4'd15
                           && head_valid[p] && !head_sync[p];
            if (state[p] != DONE && state[p] != ABSENT && !hold_last[p]) begin
                waiting_end = 1'b0;
            end
        end
    end

    // A port holds a whole frame and the next one's first word, not
    // counting a held sixteenth word
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            backlog[p] = level[p] - 6'(hold_last[p]) >= 6'd17;
        end
    end

    // Judge a port's backlog as it was when the last frame had all but its
    // held words, not after the hold or the wait for a frame register half,
    // since every port gains words during those waits and none of them is
    // then a frame behind the others. A drop started during the wait uses up
    // that count, so a port drops at most one frame a wait.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended <= 1'b0;
        end else begin
            ended <= frame_open && (ended || waiting_end);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            behind <= 4'd0;
        end else if ((frame_open && !ended) || (!frame_open && !full[fill_half])) begin
            behind <= backlog;
        end else begin
            behind <= behind & ~drop_start;
        end
    end

    // A port of the frame has received its fifteenth word, counting the
    // words still in its FIFO
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            ahead[p] = (state[p] == ACTIVE && ({2'b00, count[p]} + level[p] >= WINDOW_WORDS)) || state[p] == DONE;
        end
    end

    // Find a settled frame, and a port whose next frame has begun
    always_comb begin
        settled = frame_open;
        all_absent = 1'b1;
        aged = 1'b0;
        for (int p = 0; p < 4; p++) begin
            if (ahead[p]) begin
                aged = 1'b1;
            end
            if (state[p] != DONE && state[p] != ABSENT) begin
                settled = 1'b0;
            end
            if (state[p] != ABSENT) begin
                all_absent = 1'b0;
            end
        end
    end

    // Open a frame on the first sync word
    always_comb begin
        start = 1'b0;
        for (int p = 0; p < 4; p++) begin
            candidate[p] = head_valid[p] && sync_head[p] && !purge[p] && !behind[p];
            if (!frame_open && !drop && !full[fill_half] && candidate[p]) begin
                start = 1'b1;
            end
        end
    end

    // Find the word counts recorded when each head sync word arrived, or
    // the counts now for one that arrives in this cycle, which only an empty
    // FIFO can show at its head
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            was_empty <= 4'hf;
        end else begin
            for (int p = 0; p < 4; p++) begin
                was_empty[p] <= port_reset[p] || level[p] == 6'(pop[p] && head_valid[p]);
            end
        end
    end

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            head_known[q] = 1'b0;
            head_counts[q] = '0;
            for (int s = 0; s < 2; s++) begin
                if (slot_valid[q][s] && slot_index[q][s] == read_count[q]) begin
                    head_known[q] = 1'b1;
                    head_counts[q] = slot_counts[q][s];
                end
            end
            if (was_empty[q]) begin
                head_known[q] = 1'b1;
                head_counts[q] = write_count;
            end

            // A sync word without a record began an input frame that the
            // next sync word cut short, so it is read as a plain word
            sync_head[q] = head_sync[q] && head_known[q];
        end
    end

    // Keep out a waiting sync word that arrived once another waiting port had
    // received its fifteenth word
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            late[q] = 1'b0;
            for (int p = 0; p < 4; p++) begin
                logic [5:0] received;
                received = head_counts[q][p] - read_count[p];
                far[q][p] = p != q && head_known[q] && candidate[p] && received >= 6'(WINDOW_WORDS) && received <= 6'd32;
                if (far[q][p]) begin
                    late[q] = 1'b1;
                end
            end
        end
    end

    // Judge a held sync word against the sync words of the open frame
    // A port's sync word fits when neither it nor the other came after the
    // other port's fifteenth word, that is within 14 words either way. One
    // that came 14 words or more before another port's can fit no later
    // frame either.
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            held_fits[q] = 1'b1;
            held_early[q] = 1'b0;
            for (int p = 0; p < 4; p++) begin
                logic [5:0] received;
                logic       framed;
                received = head_counts[q][p] - sync_at[p];
                framed = p != q && head_known[q] && (state[p] == ACTIVE || state[p] == DONE);
                if (framed && received >= 6'(WINDOW_WORDS) && received <= 6'd50) begin
                    held_fits[q] = 1'b0;
                end
                if (framed && received[5] && received <= 6'd50) begin
                    held_early[q] = 1'b1;
                end
            end
        end
    end

    // Drop a fast port's surplus frame
    // A port of the last frame that alone leads the others of that frame by
    // the window again, having formed a frame alone not long ago, runs fast.
    // It drops that input frame, so that the others join the frame and no
    // frame is added.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            fast[p] = last_present[p] && alone_age[p] != 7'd0;
        end

        // Lead of one waiting sync word when a frame opens
        cut_late = late & candidate & last_present;
        leader = 4'd0;
        for (int q = 0; q < 4; q++) begin
            if (cut_late[q]) begin
                leader = leader | far[q];
            end
        end
        one_leader = 1'b0;
        one_ahead = 1'b0;
        for (int p = 0; p < 4; p++) begin
            if (leader == 4'(1 << p)) begin
                one_leader = 1'b1;
            end
            if (ahead == 4'(1 << p)) begin
                one_ahead = 1'b1;
            end
        end
        surplus_open = !frame_open && start && one_leader && |(leader & fast);

        // Lead of one fast port of the open frame, while the ports of the
        // last frame wait for their sync words
        for (int q = 0; q < 4; q++) begin
            surplus_wait[q] = frame_open && !drop && one_ahead && |(ahead & fast)
                              && state[q] == WAIT && last_present[q] && !purge[q];
            surplus_take[q] = surplus_wait[q] && !port_reset[q] && head_valid[q] && sync_head[q]
                              && age[q] != OPEN_LIMIT;
        end
        surplus_late = |surplus_take;
    end

    // Step each port
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic timed_out;
            logic stalled;

            state_next[p] = state[p];
            count_next[p] = count[p];
            age_next[p] = (age[p] == OPEN_LIMIT || hold_last[p]) ? age[p] : age[p] + 7'd1;
            purge_next[p] = purge[p];
            purge_first_next[p] = purge_first[p];
            take[p] = 1'b0;
            discard[p] = 1'b0;
            timed_out = age[p] == OPEN_LIMIT;
            stalled = age[p] == GAP_LIMIT;

            drop_start[p] = 1'b0;

            if (drop) begin
                discard[p] = head_valid[p];
                purge_next[p] = 1'b0;
            end else if (purge[p]) begin
                // A drop that reaches the next sync word as a frame opens
                // goes on for a cycle, so that the word is judged as held
                if (port_reset[p]) begin
                    purge_next[p] = 1'b0;
                end else if (head_valid[p] && (purge_first[p] || !sync_head[p])) begin
                    discard[p] = 1'b1;
                    purge_first_next[p] = 1'b0;
                end else if (head_valid[p] && !start) begin
                    purge_next[p] = 1'b0;
                end
            end else if (!frame_open) begin
                if (head_valid[p] && (behind[p] || (surplus_open && leader[p]))) begin
                    purge_next[p] = 1'b1;
                    purge_first_next[p] = 1'b1;
                    drop_start[p] = 1'b1;
                end else if (head_valid[p] && !sync_head[p]) begin
                    discard[p] = 1'b1;
                end else if (head_valid[p] && start && late[p] && !(surplus_open && far[p] == leader)) begin
                    state_next[p] = ABSENT;
                end else if (head_valid[p] && start) begin
                    take[p] = 1'b1;
                    state_next[p] = ACTIVE;
                    count_next[p] = 4'd1;
                end
            end

            if (frame_open) begin
                case (state[p])
                    // A port that drops its oldest frame may already hold the
                    // next sync word, so the frame waits while it discards
                    // the old words, and judges that word by its arrival. A
                    // word that arrived after the frame opened gets no such
                    // grace.
                    WAIT: begin
                        if (surplus_take[p]) begin
                            take[p] = 1'b1;
                            state_next[p] = ACTIVE;
                            count_next[p] = 4'd1;
                        end else if (port_reset[p] || timed_out) begin
                            state_next[p] = ABSENT;
                        end else if (purge[p] && held[p] != 6'd0) begin
                            if (!drop && head_valid[p] && sync_head[p] && !purge_first[p]) begin
                                if (held_fits[p]) begin
                                    take[p] = 1'b1;
                                    state_next[p] = ACTIVE;
                                    count_next[p] = 4'd1;
                                end else if (held_early[p]) begin
                                    discard[p] = 1'b1;
                                    purge_next[p] = 1'b1;
                                end else begin
                                    state_next[p] = ABSENT;
                                end
                            end
                        end else if (aged && !surplus_wait[p]) begin
                            state_next[p] = ABSENT;
                        end else if (!drop && head_valid[p] && sync_head[p] && !(purge[p] && purge_first[p])) begin
                            take[p] = 1'b1;
                            state_next[p] = ACTIVE;
                            count_next[p] = 4'd1;
                        end else if (!drop && !purge[p] && head_valid[p]) begin
                            discard[p] = 1'b1;
                        end
                    end

                    ACTIVE: begin
                        if (port_reset[p] || stalled) begin
                            state_next[p] = ABSENT;
                        end else if (!drop && head_valid[p] && !hold_last[p]) begin
                            if (head_sync[p]) begin
                                state_next[p] = ABSENT;
                            end else begin
                                take[p] = 1'b1;
                                count_next[p] = count[p] + 4'd1;
                                if (count[p] == 4'd15) begin
                                    state_next[p] = DONE;
                                end
                            end
                        end
                    end

                    DONE: begin
                        if (port_reset[p]) begin
                            state_next[p] = ABSENT;
                        end else if (!drop && head_valid[p] && !sync_head[p]) begin
                            discard[p] = 1'b1;
                        end
                    end

                    default: begin
                        if (!drop && head_valid[p] && !sync_head[p]) begin
                            discard[p] = 1'b1;
                        end
                    end
                endcase
            end

            // Restart the fast port, which drops the rest of its input frame
            if (surplus_late && ahead[p]) begin
                state_next[p] = WAIT;
                purge_next[p] = 1'b1;
                purge_first_next[p] = 1'b0;
                take[p] = 1'b0;
                discard[p] = head_valid[p] && !sync_head[p] && !drop;
            end

            // Close or abandon the frame
            if (settled || (frame_open && drop)) begin
                state_next[p] = WAIT;
            end
            if (state_next[p] == WAIT || state_next[p] == ABSENT) begin
                count_next[p] = 4'd0;
            end

            // Count from the frame's start, then from each word taken
            if (start || take[p]) begin
                age_next[p] = 7'd0;
            end
        end
    end

    assign pop = take | discard;

    // Count the words read and written at each FIFO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= '0;
            write_last <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (port_reset[p]) begin
                    read_count[p] <= 6'd0;
                end else if (pop[p] && head_valid[p]) begin
                    read_count[p] <= read_count[p] + 6'd1;
                end
            end
            write_last <= write_count;
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            write_count[p] = read_count[p] + level[p];
            sync_arrived[p] = (write_count[p] != write_last[p]) && tail_sync[p];
        end
    end

    // Record every port's word count as a sync word arrives
    // A sync word's place in time is lost once it waits behind other words or
    // at its FIFO head, so the window for a waiting sync word is judged from
    // this record. Two records a port cover a frame and the next one in 32
    // words. A sync word less than 16 words after the last one cuts that
    // input frame short, and takes over its record.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_index <= '0;
            slot_counts <= '0;
            slot_newest <= '0;
        end else begin
            for (int q = 0; q < 4; q++) begin
                logic [1:0] free;
                logic [1:0] cut;

                for (int s = 0; s < 2; s++) begin
                    free[s] = !slot_valid[q][s] || (pop[q] && head_sync[q] && slot_index[q][s] == read_count[q]);
                    cut[s] = !free[s] && slot_newest[q] == 1'(s) && since_sync[q] != 4'd15;
                    if (port_reset[q] || free[s]) begin
                        slot_valid[q][s] <= 1'b0;
                    end
                end

                // Skip a sync word taken in the cycle it arrives
                if (!port_reset[q] && sync_arrived[q] && !(pop[q] && read_count[q] == write_count[q] - 6'd1)) begin
                    if (cut[0] || (!cut[1] && free[0])) begin
                        slot_valid[q][0] <= 1'b1;
                        slot_index[q][0] <= write_count[q] - 6'd1;
                        slot_counts[q][0] <= write_count;
                        slot_newest[q] <= 1'b0;
                    end else if (cut[1] || free[1]) begin
                        slot_valid[q][1] <= 1'b1;
                        slot_index[q][1] <= write_count[q] - 6'd1;
                        slot_counts[q][1] <= write_count;
                        slot_newest[q] <= 1'b1;
                    end
                end
            end

            // Restart the counts of a port in reset in every record
            // Its words are counted from 0 again, and a sync word recorded
            // before the reset came before every word that the port
            // delivers after it.
            for (int q = 0; q < 4; q++) begin
                for (int s = 0; s < 2; s++) begin
                    for (int p = 0; p < 4; p++) begin
                        if (p != q && port_reset[p]) begin
                            slot_counts[q][s][p] <= 6'd0;
                        end
                    end
                end
            end
        end
    end

    // Count the words that arrived after each port's last sync word, up to 15
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_sync <= '0;
        end else begin
            for (int q = 0; q < 4; q++) begin
                if (port_reset[q] || sync_arrived[q]) begin
                    since_sync[q] <= 4'd0;
                end else if (write_count[q] != write_last[q] && since_sync[q] != 4'd15) begin
                    since_sync[q] <= since_sync[q] + 4'd1;
                end
            end
        end
    end

    // Note where each port's sync word of the open frame lies in its FIFO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_at <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (take[p] && head_sync[p]) begin
                    sync_at[p] <= read_count[p];
                end
            end
        end
    end

    // Count down the words that were in each FIFO when the frame opened
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            held_next[p] = held[p];
            if (start) begin
                held_next[p] = level[p] - 6'(pop[p]);
            end else if (pop[p] && held[p] != 6'd0) begin
                held_next[p] = held[p] - 6'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= {4{WAIT}};
            count <= '0;
            age <= '0;
            purge <= 4'd0;
            purge_first <= 4'd0;
            held <= '0;
            frame_open <= 1'b0;
        end else begin
            state <= state_next;
            count <= count_next;
            age <= age_next;
            purge <= purge_next;
            purge_first <= purge_first_next;
            held <= held_next;
            if (start) begin
                frame_open <= 1'b1;
            end else if (settled || drop) begin
                frame_open <= 1'b0;
            end
        end
    end

    // Commit the frame into its half
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
            full <= 2'b00;
            frame_ready <= 2'b00;
            frame_absent <= '0;
        end else begin
            if (frame_release) begin
                full[frame_dispatch_half] <= 1'b0;
            end
            if (frame_take) begin
                frame_ready[frame_take_half] <= 1'b0;
            end
            if (settled && !all_absent) begin
                fill_half <= !fill_half;
                full[fill_half] <= 1'b1;
                frame_ready[fill_half] <= 1'b1;
                for (int p = 0; p < 4; p++) begin
                    frame_absent[fill_half][p] <= state[p] == ABSENT;
                end
            end
        end
    end

    assign holding = full[0] || full[1] || settled;

    // Remember the ports of the last frame, and which formed a frame alone
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_present <= 4'd0;
            alone_age <= '0;
        end else if (drop) begin
            last_present <= 4'd0;
            alone_age <= '0;
        end else if (settled) begin
            for (int p = 0; p < 4; p++) begin
                logic alone;

                last_present[p] <= state[p] != ABSENT;
                alone = !all_absent;
                for (int r = 0; r < 4; r++) begin
                    if (r != p && state[r] != ABSENT) begin
                        alone = 1'b0;
                    end
                end
                if (alone && state[p] != ABSENT) begin
                    alone_age[p] <= FAST_FRAMES;
                end else if (!all_absent && alone_age[p] != 7'd0) begin
                    alone_age[p] <= alone_age[p] - 7'd1;
                end
            end
        end
    end

    // Register the word and its pedestal
    logic [3:0]        word_valid;
    logic [3:0][11:0]  word_data;
    logic [3:0][11:0]  word_pedestal;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 4'd0;
        end else begin
            word_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            word_data[p] <= head_data[p];
            word_pedestal[p] <= pedestal[16 * p + 32'(count[p])];
        end
    end

    // Subtract the pedestal and shift the value into the half
    // A half shifts by a port's word as it fills and by a slot as it is
    // dispatched, so position 0 always holds the next channel to send.
    for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar p = 0; p < 4; p++) begin : g_port
            logic              shift_clk;
            logic [15:0][12:0] position;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((word_valid[p] && (fill_half == 1'(h))) || (frame_shift && (frame_dispatch_half == 1'(h)))),
                .test_enable (scan_en),
                .gated_clk   (shift_clk)
            );

            always_ff @(posedge shift_clk) begin
                position <= {{1'b0, word_data[p]} - {1'b0, word_pedestal[p]}, position[15:1]};
            end

            for (genvar k = 0; k < 16; k++) begin : g_channel
                assign frame_values[h][16 * p + k] = position[k];
            end
        end
    end

endmodule
