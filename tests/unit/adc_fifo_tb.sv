// ADC FIFO bench

`timescale 1ns/1ps

module adc_fifo_tb;

    localparam int WORDS = 6000;

    logic        adc_clk;
    logic        adc_rst_n;
    logic        rst_n_raw;
    logic        adc_valid;
    logic        adc_sync;
    logic [11:0] adc_data;
    logic        clk;
    logic        rst_n;
    logic        pop;
    logic        head_valid;
    logic        head_sync;
    logic [11:0] head_data;
    logic [5:0]  level;
    logic        port_reset;

    int errors;
    int popped;
    int accepted;
    int level_checks;
    int accepted_base;
    int popped_base;
    int level_lag;
    int level_samples;
    int full_checks;
    int resets_seen;

    // Choose how to pop (0 every cycle, 1 at random, 2 never, 3 a given number)
    int pop_mode;
    int pops_left;

    adc_fifo u_dut (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_rst_n),
        .rst_n_raw  (rst_n_raw),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .adc_valid  (adc_valid),
        .adc_sync   (adc_sync),
        .adc_data   (adc_data),
        .clk        (clk),
        .rst_n      (rst_n),
        .pop        (pop),
        .head_valid (head_valid),
        .head_sync  (head_sync),
        .head_data  (head_data),
        .level      (level),
        .port_reset (port_reset)
    );

    initial begin
        clk = 1'b0;
        forever #3.759 clk = !clk;
    end

    initial begin
        adc_clk = 1'b0;
        #1.3;
        forever #7.8125 adc_clk = !adc_clk;
    end

    // Drive a word every second cycle and a sync word every sixteenth
    // The data counts up by one for every word offered, so order and loss show.
    logic [11:0] next_data;
    int          channel;
    bit          offer_pause;

    initial begin
        adc_valid = 1'b0;
        adc_sync = 1'b0;
        adc_data = 12'd0;
        next_data = 12'd0;
        channel = 5;
        offer_pause = 1'b0;
        forever begin
            @(negedge adc_clk);
            adc_valid = 1'b0;
            if (!offer_pause) begin
                @(negedge adc_clk);
                adc_valid = 1'b1;
                adc_sync = channel == 0;
                adc_data = next_data;
                next_data = next_data + 12'd1;
                channel = (channel + 1) % 16;
            end
        end
    end

    // Count the words the write side accepts
    initial begin
        accepted = 0;
        forever begin
            @(posedge adc_clk);
            if (u_dut.write) begin
                accepted++;
            end
        end
    end

    // Check the order of the words read
    logic [11:0] last_data;
    bit          have_last;
    bit          expect_sync;
    bit          gap_allowed;

    initial begin
        pop = 1'b0;
        have_last = 1'b0;
        expect_sync = 1'b1;
        gap_allowed = 1'b0;
        forever begin
            @(negedge clk);
            check_level();
            if (port_reset) begin
                expect_sync = 1'b1;
                have_last = 1'b0;
                if (head_valid) begin
                    $display("ERROR: head valid during the port reset");
                    errors++;
                end
            end
            case (pop_mode)
                0: pop = head_valid;
                1: pop = head_valid && ($urandom_range(0, 2) != 0);
                3: pop = head_valid && pops_left > 0;
                default: pop = 1'b0;
            endcase
            if (pop) begin
                if (expect_sync && !head_sync) begin
                    $display("ERROR: first word after a reset is not a sync word (%0d)", head_data);
                    errors++;
                end
                if (have_last && head_data != last_data + 12'd1) begin
                    if (!gap_allowed || head_data == last_data) begin
                        $display("ERROR: read %0d after %0d", head_data, last_data);
                        errors++;
                    end
                    gap_allowed = 1'b0;
                end
                expect_sync = 1'b0;
                pops_left--;
                have_last = 1'b1;
                last_data = head_data;
                popped++;
            end
        end
    end

    // Words written since the last reset and not yet read
    function automatic int words_held();
        return (accepted - accepted_base) - (popped - popped_base);
    endfunction

    // Check the level in every cycle, before the cycle's pop
    // A word is counted as accepted at the edge that writes it, and the read
    // side sees it two or three cycles later, so the level may lag by a word.
    task automatic check_level();
        if (!rst_n || port_reset) begin
            accepted_base = accepted;
            popped_base = popped;
            if (level != 6'd0) begin
                $display("ERROR: level %0d during a reset", level);
                errors++;
            end
        end else begin
            int held;
            held = words_held();
            if (int'(level) > held || int'(level) < held - 1) begin
                $display("ERROR: level %0d with %0d words held", level, held);
                errors++;
            end
            if (held - int'(level) > level_lag) begin
                level_lag = held - int'(level);
            end
            level_samples++;
        end
    endtask

    // Check the level once the pointers have settled
    task automatic check_settled(input string phase, input int want = -1);
        int held;
        offer_pause = 1'b1;
        repeat (12) @(negedge clk);
        held = words_held();
        if (int'(level) != held || (want >= 0 && held != want)) begin
            $display("ERROR %s: level %0d with %0d words held, expected %0d", phase, level, held, want);
            errors++;
        end
        $display("adc_fifo_tb: %s, %0d words held, level %0d", phase, held, level);
        level_checks++;
        offer_pause = 1'b0;
    endtask

    initial begin
        errors = 0;
        popped = 0;
        level_checks = 0;
        level_lag = 0;
        level_samples = 0;
        accepted_base = 0;
        popped_base = 0;
        full_checks = 0;
        resets_seen = 0;
        pop_mode = 1;
        pops_left = 0;
        rst_n = 1'b0;
        rst_n_raw = 1'b0;
        adc_rst_n = 1'b1;
        repeat (10) @(negedge clk);
        rst_n_raw = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        // Stream with fast and random reads
        pop_mode = 0;
        repeat (800) @(negedge clk);
        pop_mode = 1;
        repeat (800) @(negedge clk);
        $display("adc_fifo_tb: streaming done, %0d words read", popped);

        // Fill the FIFO step by step and check the level
        for (int step = 0; step < 8; step++) begin
            pop_mode = 2;
            repeat (step * 6) @(negedge clk);
            check_settled("filling");
        end

        // Let it run full, so that words are dropped
        repeat (400) @(negedge clk);
        check_settled("full", 32);
        if (accepted - popped != 32) begin
            $display("ERROR: a full FIFO holds %0d words", accepted - popped);
            errors++;
        end
        full_checks++;
        gap_allowed = 1'b1;

        // Step across a frame and the next frame's first word
        offer_pause = 1'b1;
        pops_left = 15;
        pop_mode = 3;
        repeat (30) @(negedge clk);
        check_settled("17 held", 17);
        offer_pause = 1'b1;
        pops_left = 1;
        repeat (10) @(negedge clk);
        check_settled("16 held", 16);
        pop_mode = 0;
        repeat (100) @(negedge clk);
        $display("adc_fifo_tb: full FIFO drained, %0d words read", popped);

        // Reset the port in the middle of a frame
        for (int r = 0; r < 4; r++) begin
            pop_mode = r % 2;
            repeat ($urandom_range(40, 300)) @(negedge adc_clk);
            adc_rst_n = 1'b0;
            repeat (5) @(negedge adc_clk);
            if (!port_reset) begin
                $display("ERROR: port reset not seen on the read side");
                errors++;
            end else begin
                resets_seen++;
            end
            adc_rst_n = 1'b1;
            repeat (400) @(negedge clk);
        end
        $display("adc_fifo_tb: %0d port resets seen, %0d words read", resets_seen, popped);

        // Reset the core side too
        pop_mode = 1;
        rst_n = 1'b0;
        rst_n_raw = 1'b0;
        repeat (10) @(negedge clk);
        rst_n_raw = 1'b1;
        rst_n = 1'b1;
        while (popped < WORDS) begin
            @(negedge clk);
        end

        $display("adc_fifo_tb: %0d words read, %0d accepted, %0d level checks, %0d errors",
                 popped, accepted, level_checks, errors);
        $display("adc_fifo_tb: level checked in %0d cycles, at most %0d word behind", level_samples, level_lag);
        if (errors == 0 && popped >= WORDS && level_checks == 11 && level_samples > 5000 && full_checks == 1 && resets_seen == 4) begin
            $display("adc fifo: PASS");
        end else begin
            $display("adc fifo: FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(WORDS * 40ns + 200us);
        $display("adc fifo: FAIL, watchdog");
        $finish;
    end

endmodule
