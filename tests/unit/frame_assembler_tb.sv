// Frame assembler bench

`timescale 1ns/1ps

module frame_assembler_tb;

    localparam int CHECKS = 114;

    logic                    clk;
    logic                    rst_n;
    logic                    run;
    logic                    parts_ready;
    logic                    hold;
    logic                    ped_write;
    logic [5:0]              ped_index;
    logic [11:0]             ped_value;
    logic [3:0]              head_valid;
    logic [3:0]              head_sync;
    logic [3:0][11:0]        head_data;
    logic [3:0][5:0]         level;
    logic [3:0]              tail_sync;
    logic [3:0]              port_reset;
    logic [3:0]              pop;
    logic [1:0][63:0][12:0]  frame_values;
    logic [1:0][3:0]         frame_absent;
    logic [1:0]              frame_ready;
    logic                    frame_take;
    logic                    frame_take_half;
    logic                    frame_shift;
    logic                    frame_release;
    logic                    frame_dispatch_half;
    logic                    frame_closing;
    logic                    holding;

    frame_assembler u_dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .run                 (run),
        .parts_ready         (parts_ready),
        .hold                (hold),
        .ped_write           (ped_write),
        .ped_index           (ped_index),
        .ped_value           (ped_value),
        .head_valid          (head_valid),
        .head_sync           (head_sync),
        .head_data           (head_data),
        .level               (level),
        .tail_sync           (tail_sync),
        .port_reset          (port_reset),
        .pop                 (pop),
        .frame_values        (frame_values),
        .frame_absent        (frame_absent),
        .frame_ready         (frame_ready),
        .frame_take          (frame_take),
        .frame_take_half     (frame_take_half),
        .frame_shift         (frame_shift),
        .frame_release       (frame_release),
        .frame_dispatch_half (frame_dispatch_half),
        .frame_closing       (frame_closing),
        .holding             (holding)
    );

    initial begin
        clk = 1'b0;
        forever #3.759 clk = !clk;
    end

    // Model the FIFO heads as queues of words with their arrival cycles
    typedef struct {
        bit          sync;
        logic [11:0] data;
        int          arrival;
    } word_t;

    word_t fifo [4][$];
    int    cycle;
    int    errors;
    int    checks;
    int    most_held;
    logic [63:0][11:0] pedestal;

    function automatic int arrived(input logic [1:0] p);
        int count;
        count = 0;
        for (int i = 0; i < fifo[p].size(); i++) begin
            if (fifo[p][i].arrival <= cycle) begin
                count++;
            end
        end
        return count;
    endfunction

    // Sample the pops just before the rising edge
    logic [3:0] popped;

    initial begin
        popped = 4'd0;
        forever begin
            @(negedge clk);
            #3;
            popped = pop & head_valid;
        end
    end

    // Apply the pops, then present the heads for the next cycle
    initial begin
        forever begin
            @(negedge clk);
            for (int p = 0; p < 4; p++) begin
                if (popped[p]) begin
                    void'(fifo[p].pop_front());
                end
                if (port_reset[p]) begin
                    fifo[p].delete();
                end
            end
            cycle++;
            for (int p = 0; p < 4; p++) begin
                head_valid[p] = !port_reset[p] && fifo[p].size() > 0 && fifo[p][0].arrival <= cycle;
                head_sync[p] = head_valid[p] && fifo[p][0].sync;
                head_data[p] = head_valid[p] ? fifo[p][0].data : 12'd0;
                level[p] = 6'(arrived(2'(p)));
                tail_sync[p] = level[p] != 6'd0 && fifo[p][arrived(2'(p)) - 1].sync;
                if (arrived(2'(p)) > most_held) begin
                    most_held = arrived(2'(p));
                end
            end
        end
    end

    // Queue one frame of a port, a word every few cycles from a given cycle on
    // A late word and every word after it come late_by cycles later.
    task automatic send(input int p, input int first, input int spacing, input int words, input int seed, input int last = -1,
                        input int late_word = -1, input int late_by = 0);
        for (int k = 0; k < words; k++) begin
            word_t word;
            word.sync = k == 0;
            word.data = 12'((seed * 37 + k * 101 + p * 613) % 4096);
            word.arrival = (last >= 0 && k == words - 1) ? last : first + k * spacing;
            if (late_word >= 0 && k >= late_word) begin
                word.arrival += late_by;
            end
            fifo[p].push_back(word);
        end
    endtask

    function automatic logic [12:0] expected_value(input int p, input int k, input int seed);
        return 13'({1'b0, 12'((seed * 37 + k * 101 + p * 613) % 4096)} - {1'b0, pedestal[16 * p + k]});
    endfunction

    // Take the next committed frame and check it
    int take_half;

    task automatic expect_frame(input string name, input logic [3:0] absent, input int seeds [4], input int limit);
        int waited;
        waited = 0;
        while (!frame_ready[take_half]) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                $display("ERROR %s: no frame limit %0d cycles", name, limit);
                errors++;
                return;
            end
        end
        if (frame_absent[take_half] != absent) begin
            $display("ERROR %s: absent %b, expected %b", name, frame_absent[take_half], absent);
            errors++;
        end
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 16; k++) begin
                if (!absent[p] && frame_values[take_half][16 * p + k] != expected_value(p, k, seeds[p])) begin
                    $display("ERROR %s: channel %0d is %0d, expected %0d", name, 16 * p + k,
                             frame_values[take_half][16 * p + k], expected_value(p, k, seeds[p]));
                    errors++;
                end
            end
        end
        checks++;
        $display("frame_assembler_tb: %s checked at cycle %0d, absent %b", name, cycle, frame_absent[take_half]);

        // Take it, then shift it out as dispatch does and release the half
        // The bench sends a slot a cycle, so its whole dispatch lies within
        // the last 20 cycles of a real one, which closes from step 44 on.
        frame_take = 1'b1;
        frame_take_half = 1'(take_half);
        frame_dispatch_half = 1'(take_half);
        frame_closing = 1'b1;
        @(negedge clk);
        frame_take = 1'b0;
        for (int s = 0; s < 16; s++) begin
            frame_shift = 1'b1;
            frame_release = s == 15;
            @(negedge clk);
            frame_shift = 1'b0;
            frame_release = 1'b0;
        end
        frame_closing = 1'b0;
        take_half = 1 - take_half;
    endtask

    task automatic expect_no_frame(input string name, input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            if (frame_ready[take_half]) begin
                $display("ERROR %s: unexpected frame", name);
                errors++;
                return;
            end
        end
        checks++;
        $display("frame_assembler_tb: %s, no frame", name);
    endtask

    // Hold the next frame to be taken as if its dispatch were closing
    // A frame may take its last words while the other half is dispatched
    // from step 44 on, so both halves are full only in that time. The bench
    // keeps that state while a case waits with both halves full.
    task automatic hold_closing();
        frame_dispatch_half = 1'(take_half);
        frame_closing = 1'b1;
    endtask

    // Fill both frame register halves and leave them held
    task automatic fill_halves(input int seed);
        int first;
        first = cycle + 2;
        hold_closing();
        for (int p = 0; p < 4; p++) send(p, first, 1, 16, seed + p);
        for (int p = 0; p < 4; p++) send(p, first + 30, 1, 16, seed + 4 + p);
        repeat (80) @(negedge clk);
        if (frame_ready != 2'b11) begin
            $display("ERROR: both halves should hold a frame");
            errors++;
        end
    endtask

    task automatic settle_idle();
        repeat (5) @(negedge clk);
        for (int p = 0; p < 4; p++) begin
            fifo[p].delete();
        end
        repeat (3) @(negedge clk);
    endtask

    // Reset the assembler, the bench's FIFOs and the pedestals it expects
    task automatic restart();
        rst_n = 1'b0;
        for (int p = 0; p < 4; p++) begin
            fifo[p].delete();
        end
        for (int c = 0; c < 64; c++) begin
            pedestal[c] = 12'd2048;
        end
        take_half = 0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
    endtask

    // Clear the history of frames with a short drop of input
    task automatic clear_history();
        run = 1'b0;
        repeat (2) @(negedge clk);
        run = 1'b1;
        repeat (2) @(negedge clk);
    endtask

    // Port 1 leads the others by the window twice, words 2 cycles apart
    // Port 1 forms a frame alone at its first lead and joins the others in
    // the next two frames. It then leads again, either in an open frame of
    // its own or with its and the others' sync words waiting for a free half.
    // Cleared run abandons the frame after the first lead.
    task automatic fast_port_lead(input int opening, input int late, input bit history);
        string name;
        int    base;
        int    lead;
        int    seeds [4];

        name = $sformatf("%s lead, sync words %0d cycles after the fifteenth word%s",
                         opening ? "waiting" : "running", late, history ? "" : ", run cleared between");
        restart();

        // Aligned frame, port 1 alone, then two frames with every port
        base = cycle + 2;
        for (int p = 0; p < 4; p++) begin
            send(p, base, 2, 16, 300 + p);
            send(p, (p == 1) ? base + 40 : base + 70, 2, 16, 310 + p);
            if (p == 1) send(p, base + 72, 2, 16, 321);
            send(p, base + 110, 2, 16, 360 + p);
        end
        seeds = '{300, 301, 302, 303};
        expect_frame({name, ": aligned frame"}, 4'b0000, seeds, 100);
        seeds = '{0, 311, 0, 0};
        expect_frame({name, ": first lead forms a frame alone"}, 4'b1101, seeds, 100);
        if (history) begin
            seeds = '{310, 321, 312, 313};
            expect_frame({name, ": others' frame with port 1's next"}, 4'b0000, seeds, 100);
        end else begin
            while (cycle < base + 90) @(negedge clk);
            clear_history();
        end

        // Second lead, with a frame held in the other half when waiting
        if (opening) begin
            hold_closing();
            for (int p = 0; p < 4; p++) send(p, base + 144, 2, 16, 330 + p);
            lead = base + 180;
        end else begin
            lead = base + 150;
        end
        send(1, lead, 2, 16, 341);
        send(1, lead + 32, 2, 16, 351);
        for (int p = 0; p < 4; p++) begin
            if (p != 1) send(p, lead + 28 + late, 2, 16, 350 + p);
        end
        if (opening) begin
            while (cycle < lead + 30 + late) @(negedge clk);
            if (frame_ready != 2'b11) begin
                $display("ERROR %s: both halves should hold a frame", name);
                errors++;
            end
        end
        seeds = '{360, 361, 362, 363};
        expect_frame({name, ": aligned frame before the second lead"}, 4'b0000, seeds, 100);
        if (opening) begin
            seeds = '{330, 331, 332, 333};
            expect_frame({name, ": frame held over the second lead"}, 4'b0000, seeds, 10);
        end
        if (history) begin
            seeds = '{350, 351, 352, 353};
            expect_frame({name, ": second lead drops port 1's input frame"}, 4'b0000, seeds, 100);
        end else begin
            seeds = '{0, 341, 0, 0};
            expect_frame({name, ": second lead forms a frame alone"}, 4'b1101, seeds, 100);
            seeds = '{350, 351, 352, 353};
            expect_frame({name, ": frame after the second lead"}, 4'b0000, seeds, 100);
        end
        expect_no_frame({name, ": no frame left"}, 60);
    endtask

    // Note the cycle in which a given sync word first stands at a FIFO head, and the cycle in which it is read
    logic [3:0][11:0] watch_word;
    int               watch_head [4];
    int               watch_pop [4];

    initial begin
        forever begin
            @(negedge clk);
            #1;
            for (int p = 0; p < 4; p++) begin
                if (watch_head[p] < 0 && head_valid[p] && head_sync[p] && head_data[p] == watch_word[p])
                    watch_head[p] = cycle;
                if (watch_pop[p] < 0 && pop[p] && head_valid[p] && head_sync[p] && head_data[p] == watch_word[p])
                    watch_pop[p] = cycle;
            end
        end
    end

    function automatic logic [11:0] sync_data(input int p, input int seed);
        return 12'((seed * 37 + p * 613) % 4096);
    endfunction

    // A port's drop reaches its next sync word in the cycle a frame opens
    // Port 3 is slow and keeps frame A open, while ports 0 and 2 take in a
    // whole input frame more, so both are a frame behind as frame A
    // completes. Port 2's input frame ends in a word after its sixteenth, so
    // its drop takes a cycle longer than port 0's. Frame B opens on port 0's
    // sync word as its drop ends, in the cycle in which port 2's drop
    // reaches its sync word, which arrived 10 of port 0's words after port
    // 0's. Port 0 then holds its fifteenth word of frame B. Port 2's sync
    // word was in its FIFO as the frame opened and lies within 14 words of
    // port 0's, so frame B must take it. Frame A is dispatched at once, so no
    // frame waits in the other half.
    task automatic drop_at_opening();
        string name;
        int    base;
        int    seeds [4];
        word_t extra;

        name = "drop ends as a frame opens";
        restart();
        base = cycle + 2;
        send(0, base, 2, 16, 410);
        send(1, base + 2, 2, 16, 411);
        send(2, base + 2, 2, 16, 412);
        send(3, base + 4, 8, 16, 413);
        send(0, base + 32, 2, 16, 420);
        send(2, base + 40, 2, 16, 422);
        extra.sync = 1'b0;
        extra.data = 12'd77;
        extra.arrival = base + 72;
        fifo[2].push_back(extra);
        send(0, base + 83, 4, 16, 430);
        send(2, base + 120, 4, 16, 432);
        for (int p = 0; p < 4; p++) begin
            watch_word[p] = sync_data(p, 430 + p);
            watch_head[p] = -1;
            watch_pop[p] = -1;
        end

        seeds = '{410, 411, 412, 413};
        expect_frame({name, ": frame A"}, 4'b0000, seeds, 200);
        while (cycle < base + 160) @(negedge clk);

        // Check that frame B opened in the cycle in which port 2's drop reached its sync word
        if (watch_pop[0] < 0 || watch_head[2] < 0 || watch_pop[0] != watch_head[2]) begin
            $display("ERROR %s: frame B opened at cycle %0d, port 2's drop reached its sync word at cycle %0d, not the same cycle",
                     name, watch_pop[0], watch_head[2]);
            errors++;
        end else begin
            checks++;
            $display("frame_assembler_tb: %s: port 2's sync word arrived at cycle %0d and stood at its FIFO head after the drop at cycle %0d, as frame B opened",
                     name, base + 120, watch_head[2]);
        end
        seeds = '{430, 0, 432, 0};
        expect_frame({name, ": frame B takes port 2's held sync word"}, 4'b1010, seeds, 200);
        expect_no_frame({name, ": no frame left"}, 60);
    endtask

    initial begin
        int base;
        int seeds [4];

        rst_n = 1'b0;
        cycle = 0;
        most_held = 0;
        errors = 0;
        checks = 0;
        take_half = 0;
        run = 1'b1;
        parts_ready = 1'b1;
        hold = 1'b0;
        ped_write = 1'b0;
        ped_index = 6'd0;
        ped_value = 12'd0;
        port_reset = 4'd0;
        frame_take = 1'b0;
        frame_take_half = 1'b0;
        frame_shift = 1'b0;
        frame_release = 1'b0;
        frame_dispatch_half = 1'b0;
        frame_closing = 1'b0;
        for (int c = 0; c < 64; c++) begin
            pedestal[c] = 12'd2048;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Aligned ports with the reset pedestals
        base = cycle + 2;
        seeds = '{1, 2, 3, 4};
        for (int p = 0; p < 4; p++) send(p, base + p, 4, 16, seeds[p]);
        expect_frame("aligned, reset pedestals", 4'b0000, seeds, 100);

        // Written pedestals
        for (int c = 0; c < 64; c++) begin
            @(negedge clk);
            ped_write = 1'b1;
            ped_index = 6'(c);
            ped_value = 12'((c * 53 + 1700) % 4096);
            pedestal[c] = ped_value;
        end
        @(negedge clk);
        ped_write = 1'b0;
        base = cycle + 2;
        seeds = '{5, 6, 7, 8};
        for (int p = 0; p < 4; p++) send(p, base, 4, 16, seeds[p]);
        expect_frame("written pedestals", 4'b0000, seeds, 100);

        // Garbage before the first sync word is discarded
        settle_idle();
        base = cycle + 2;
        seeds = '{9, 10, 11, 12};
        for (int p = 0; p < 4; p++) begin
            word_t junk;
            junk.sync = 1'b0;
            junk.data = 12'd77;
            junk.arrival = base;
            fifo[p].push_back(junk);
            fifo[p].push_back(junk);
            send(p, base + 1, 4, 16, seeds[p]);
        end
        expect_frame("words before the sync", 4'b0000, seeds, 100);

        // A sync word 66 cycles after the others' is late, and it opens the next frame
        // A done port also closes the window, but every done port has already
        // closed it at its fifteenth word, so no check can see that rule alone.
        settle_idle();
        base = cycle + 2;
        seeds = '{13, 14, 15, 16};
        send(0, base, 2, 16, seeds[0]);
        send(1, base, 2, 16, seeds[1]);
        send(2, base + 66, 2, 16, seeds[2]);
        send(3, base, 2, 16, seeds[3]);
        expect_frame("sync at 66 cycles", 4'b0100, seeds, 200);
        expect_frame("sync at 66 cycles opens the next frame", 4'b1011, seeds, 200);

        // Slow ports keep the window open, so the 127-cycle limit decides
        // Words every 10 cycles put the others' fifteenth word at 140 cycles.
        settle_idle();
        base = cycle + 2;
        seeds = '{17, 18, 19, 20};
        send(0, base, 10, 16, seeds[0]);
        send(1, base, 10, 16, seeds[1]);
        send(2, base + 127, 2, 16, seeds[2]);
        send(3, base, 10, 16, seeds[3]);
        expect_frame("sync at 127 cycles", 4'b0000, seeds, 300);

        // At 128 cycles the port is absent, and its sync word opens the next frame
        settle_idle();
        base = cycle + 2;
        seeds = '{110, 111, 112, 113};
        send(0, base, 10, 16, seeds[0]);
        send(1, base, 10, 16, seeds[1]);
        send(2, base + 128, 2, 16, seeds[2]);
        send(3, base, 10, 16, seeds[3]);
        expect_frame("sync at 128 cycles", 4'b0100, seeds, 300);
        expect_frame("late sync opens the next frame", 4'b1011, seeds, 300);

        // A sync word read the cycle before another port receives its fifteenth word is in time
        // Words every 2 cycles from base put the fifteenth at base + 28.
        settle_idle();
        base = cycle + 2;
        seeds = '{114, 115, 116, 117};
        for (int p = 0; p < 4; p++) begin
            if (p != 2) begin
                send(p, base, 2, 16, seeds[p]);
                send(p, base + 32, 2, 16, seeds[p] + 10);
            end
        end
        send(2, base + 27, 2, 16, seeds[2]);
        send(2, base + 59, 2, 16, seeds[2] + 10);
        expect_frame("sync a cycle before the fifteenth word", 4'b0000, seeds, 200);
        seeds = '{124, 125, 126, 127};
        expect_frame("frame after an in-time sync", 4'b0000, seeds, 200);

        // From the cycle of the fifteenth word on, the sync word waits for the next frame
        for (int after = 0; after < 2; after++) begin
            settle_idle();
            base = cycle + 2;
            seeds = '{130 + after, 134 + after, 138 + after, 142 + after};
            for (int p = 0; p < 4; p++) begin
                if (p != 2) begin
                    send(p, base, 2, 16, seeds[p]);
                    send(p, base + 32, 2, 16, seeds[p] + 10);
                end
            end
            send(2, base + 28 + after, 2, 16, seeds[2]);
            expect_frame(after == 0 ? "sync in the cycle of the fifteenth word" : "sync a cycle after the fifteenth word", 4'b0100, seeds, 200);
            seeds = '{140 + after, 144 + after, 138 + after, 152 + after};
            expect_frame(after == 0 ? "sync in that cycle joins the next frame" : "sync a cycle later joins the next frame", 4'b0000, seeds, 200);
        end

        // The next word 12 cycles after the word before is in time
        settle_idle();
        base = cycle + 2;
        seeds = '{21, 22, 23, 24};
        send(0, base, 2, 16, seeds[0]);
        send(1, base, 2, 16, seeds[1], -1, 15, 10);
        send(2, base, 2, 16, seeds[2]);
        send(3, base, 2, 16, seeds[3]);
        expect_frame("sixteenth word after a 12-cycle gap", 4'b0000, seeds, 200);

        // After 13 cycles the port is absent
        settle_idle();
        base = cycle + 2;
        seeds = '{150, 151, 152, 153};
        send(0, base, 2, 16, seeds[0]);
        send(1, base, 2, 16, seeds[1], -1, 15, 11);
        send(2, base, 2, 16, seeds[2]);
        send(3, base, 2, 16, seeds[3]);
        expect_frame("sixteenth word after a 13-cycle gap", 4'b0010, seeds, 200);

        // A stall right after the sync word counts too
        settle_idle();
        base = cycle + 2;
        seeds = '{154, 155, 156, 157};
        send(0, base, 2, 16, seeds[0]);
        send(1, base, 2, 16, seeds[1]);
        send(2, base, 2, 16, seeds[2], -1, 1, 11);
        send(3, base, 2, 16, seeds[3]);
        expect_frame("second word after a 13-cycle gap", 4'b0100, seeds, 200);

        // The sixteenth word 67 cycles after its sync word is late, and it is discarded
        settle_idle();
        base = cycle + 2;
        seeds = '{25, 26, 27, 28};
        send(0, base, 2, 16, seeds[0]);
        send(1, base, 2, 16, seeds[1], base + 67);
        send(2, base, 2, 16, seeds[2]);
        send(3, base, 2, 16, seeds[3]);
        expect_frame("sixteenth word at 67 cycles", 4'b0010, seeds, 200);
        seeds = '{29, 30, 31, 32};
        base = cycle + 70;
        for (int p = 0; p < 4; p++) send(p, base, 2, 16, seeds[p]);
        expect_frame("frame after the late word", 4'b0000, seeds, 200);

        // A sync word before the sixteenth word makes the port absent and opens the next frame
        settle_idle();
        base = cycle + 2;
        seeds = '{33, 34, 35, 36};
        send(0, base, 4, 16, seeds[0]);
        send(1, base, 4, 16, seeds[1]);
        send(2, base, 4, 9, seeds[2]);
        send(2, base + 40, 4, 16, 37);
        send(3, base, 4, 16, seeds[3]);
        expect_frame("sync before the sixteenth word", 4'b0100, seeds, 200);
        seeds = '{0, 0, 37, 0};
        expect_frame("early sync opens the next frame", 4'b1011, seeds, 200);

        // A port reset while the port waits for its sync, reads its words, or is done
        for (int state = 0; state < 3; state++) begin
            int at;
            settle_idle();
            base = cycle + 2;
            seeds = '{40 + state, 44 + state, 48 + state, 52 + state};
            send(0, base, 4, 16, seeds[0]);
            send(1, base, 4, 16, seeds[1]);
            send(2, base, 4, 16, seeds[2]);
            send(3, (state == 0) ? base + 30 : base, (state == 2) ? 1 : 4, 16, seeds[3]);
            at = (state == 0) ? 10 : (state == 1) ? 20 : 40;
            while (cycle < base + at) @(negedge clk);
            port_reset[3] = 1'b1;
            repeat (4) @(negedge clk);
            port_reset[3] = 1'b0;
            expect_frame($sformatf("port reset in state %0d", state), 4'b1000, seeds, 200);
        end

        // A frame without any port is discarded
        settle_idle();
        base = cycle + 2;
        for (int p = 0; p < 4; p++) send(p, base, 4, 5, 60);
        for (int p = 0; p < 4; p++) send(p, base + 30, 4, 5, 61);
        expect_no_frame("all ports absent", 150);
        seeds = '{62, 63, 64, 65};
        base = cycle + 2;
        for (int p = 0; p < 4; p++) send(p, base, 4, 16, seeds[p]);
        expect_frame("frame after a discarded one", 4'b0000, seeds, 200);

        // Words gained while waiting for a frame register half do not make a port a frame behind
        settle_idle();
        fill_halves(70);
        base = cycle + 2;
        for (int p = 0; p < 4; p++) send(p, base, 1, 16, 80 + p);
        send(1, base + 16, 1, 16, 84);
        repeat (40) @(negedge clk);
        seeds = '{70, 71, 72, 73};
        expect_frame("first held frame", 4'b0000, seeds, 10);
        seeds = '{74, 75, 76, 77};
        expect_frame("second held frame", 4'b0000, seeds, 10);
        seeds = '{80, 81, 82, 83};
        expect_frame("32 words after the wait, no frame dropped", 4'b0000, seeds, 100);
        base = cycle + 5;
        for (int p = 0; p < 4; p++) begin
            if (p != 1) send(p, base, 2, 16, 85 + p);
        end
        seeds = '{0, 84, 0, 0};
        expect_frame("the fast port's next frame alone", 4'b1101, seeds, 200);
        seeds = '{85, 0, 87, 88};
        expect_frame("the others' frame without the fast port", 4'b0010, seeds, 200);

        // The window counts the words still in a FIFO
        settle_idle();
        fill_halves(160);
        base = cycle + 2;
        for (int p = 0; p < 4; p++) begin
            if (p != 2) begin
                send(p, base, 1, 16, 170 + p);
                send(p, base + 16, 1, 16, 180 + p);
            end
        end
        repeat (40) @(negedge clk);
        send(2, cycle + 24, 1, 16, 172);
        seeds = '{160, 161, 162, 163};
        expect_frame("first held frame", 4'b0000, seeds, 10);
        seeds = '{164, 165, 166, 167};
        expect_frame("second held frame", 4'b0000, seeds, 10);
        seeds = '{170, 171, 172, 173};
        expect_frame("sync after the others hold their next frame", 4'b0100, seeds, 100);
        seeds = '{180, 181, 0, 183};
        expect_frame("that sync is also kept out of the next frame", 4'b0100, seeds, 200);
        seeds = '{0, 0, 172, 0};
        expect_frame("that sync forms a frame alone", 4'b1011, seeds, 200);

        // 17 words at the frame's end drop the oldest frame, and the next sync word still joins
        settle_idle();
        base = cycle + 2;
        send(1, base, 1, 16, 190);
        send(1, base + 16, 1, 16, 191);
        send(1, base + 33, 4, 16, 192);
        for (int p = 0; p < 4; p++) begin
            if (p != 1) begin
                send(p, base + 4, 2, 16, 194 + p);
                send(p, base + 40, 2, 16, 200 + p);
            end
        end
        seeds = '{194, 190, 196, 197};
        expect_frame("17 words at the end", 4'b0000, seeds, 200);
        seeds = '{200, 192, 202, 203};
        expect_frame("port 1 dropped its oldest frame", 4'b0000, seeds, 200);

        // 16 words at the frame's end are no frame behind, and the fast port,
        // alone in a frame a few frames before, drops its surplus frame
        settle_idle();
        base = cycle + 2;
        send(1, base, 1, 16, 190);
        send(1, base + 16, 1, 16, 191);
        send(1, base + 40, 4, 16, 192);
        for (int p = 0; p < 4; p++) begin
            if (p != 1) begin
                send(p, base + 4, 2, 16, 194 + p);
                send(p, base + 42, 2, 16, 200 + p);
            end
        end
        seeds = '{194, 190, 196, 197};
        expect_frame("16 words at the end", 4'b0000, seeds, 200);
        seeds = '{200, 192, 202, 203};
        expect_frame("the fast port's surplus frame dropped", 4'b0000, seeds, 200);

        // Cleared run abandons the open frame
        settle_idle();
        base = cycle + 2;
        for (int p = 0; p < 4; p++) send(p, base, 4, 16, 90 + p);
        repeat (20) @(negedge clk);
        run = 1'b0;
        if (!holding) begin
            checks++;
        end else begin
            $display("ERROR: an open frame counts as held");
            errors++;
        end
        expect_no_frame("run cleared during a frame", 100);
        run = 1'b1;
        seeds = '{94, 95, 96, 97};
        base = cycle + 2;
        for (int p = 0; p < 4; p++) send(p, base, 4, 16, seeds[p]);
        expect_frame("frame after run is set", 4'b0000, seeds, 200);

        // Hold keeps the complete frame and drops the open one
        settle_idle();
        base = cycle + 2;
        seeds = '{100, 101, 102, 103};
        for (int p = 0; p < 4; p++) send(p, base, 1, 16, seeds[p]);
        for (int p = 0; p < 4; p++) send(p, base + 30, 4, 16, 104 + p);
        repeat (40) @(negedge clk);
        hold = 1'b1;
        if (!holding) begin
            $display("ERROR: a complete frame is not held");
            errors++;
        end
        expect_frame("frame complete before hold", 4'b0000, seeds, 10);
        expect_no_frame("frame open at hold", 100);
        if (holding) begin
            $display("ERROR: holding after the frames left");
            errors++;
        end
        hold = 1'b0;

        // A fast port's second lead drops its input frame, in an open frame
        // and as a frame opens after a wait, with the late sync words from 0
        // to 3 cycles after the fast port's fifteenth word
        for (int opening = 0; opening < 2; opening++) begin
            for (int late = 0; late < 4; late++) begin
                fast_port_lead(opening, late, 1'b1);
            end
        end

        // Cleared run clears the history, so the second lead forms a frame alone again
        fast_port_lead(0, 1, 1'b0);
        fast_port_lead(1, 1, 1'b0);

        // A drop that reaches its sync word as a frame opens
        drop_at_opening();

        // Check that no port was given more words than a FIFO holds
        if (most_held > 32) begin
            $display("ERROR: the bench held %0d words in a FIFO of 32", most_held);
            errors++;
        end

        $display("frame_assembler_tb: %0d checks, %0d errors, at most %0d words held", checks, errors, most_held);
        if (errors == 0 && checks == CHECKS) begin
            $display("frame assembler: PASS, %0d checks", checks);
        end else begin
            $display("frame assembler: FAIL, %0d checks of %0d, %0d errors", checks, CHECKS, errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200us;
        $display("frame assembler: FAIL, watchdog");
        $finish;
    end

endmodule
