// Dispatch bench

`timescale 1ns/1ps

module dispatch_tb;

    localparam int FRAMES = 40;

    logic                   clk;
    logic                   rst_n;
    logic                   parts_ready;
    logic                   result_valid;
    logic                   result_half;
    logic [12:0]            result_median;
    logic                   result_fallback;
    logic [6:0]             result_candidates;
    logic                   result_take;
    logic [1:0][3:0][12:0]  frame_heads;
    logic [1:0][3:0]        frame_absent;
    logic                   frame_shift;
    logic                   frame_release;
    logic                   frame_half;
    logic                   busy;
    logic                   smp_valid;
    logic [3:0]             smp_chan;
    logic [3:0]             smp_absent;
    logic [3:0][12:0]       smp_data;
    logic [12:0]            med_value;
    logic                   info_valid;
    logic [15:0]            info_frame;
    logic [3:0]             info_absent;
    logic                   info_fallback;
    logic [6:0]             info_candidates;
    logic [12:0]            info_median;

    dispatch u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .parts_ready       (parts_ready),
        .result_valid      (result_valid),
        .result_half       (result_half),
        .result_median     (result_median),
        .result_fallback   (result_fallback),
        .result_candidates (result_candidates),
        .result_take       (result_take),
        .frame_heads       (frame_heads),
        .frame_absent      (frame_absent),
        .frame_shift       (frame_shift),
        .frame_release     (frame_release),
        .frame_half        (frame_half),
        .busy              (busy),
        .smp_valid         (smp_valid),
        .smp_chan          (smp_chan),
        .smp_absent        (smp_absent),
        .smp_data          (smp_data),
        .med_value         (med_value),
        .info_valid        (info_valid),
        .info_frame        (info_frame),
        .info_absent       (info_absent),
        .info_fallback     (info_fallback),
        .info_candidates   (info_candidates),
        .info_median       (info_median)
    );

    initial begin
        clk = 1'b0;
        forever #3.759 clk = !clk;
    end

    int cycle;
    int errors;

    // Model the two frame halves as shift registers of channel numbers
    int position [2][4][16];
    int shifts [2];
    int releases [2];

    initial begin
        cycle = 0;
        forever begin
            @(negedge clk);
            cycle++;
        end
    end

    // Shift and release at the rising edge, after the slot has been taken
    initial begin
        bit do_shift;
        bit do_release;
        int half;

        shifts = '{0, 0};
        releases = '{0, 0};
        forever begin
            @(negedge clk);
            #3;
            do_shift = frame_shift;
            do_release = frame_release;
            half = int'(frame_half);
            @(posedge clk);
            #1;
            if (do_shift) begin
                for (int p = 0; p < 4; p++) begin
                    for (int k = 0; k < 15; k++) begin
                        position[half][p][k] = position[half][p][k + 1];
                    end
                end
                shifts[half]++;
            end
            if (do_release) begin
                releases[half]++;
                if (shifts[half] != 16) begin
                    $display("ERROR: half %0d released after %0d shifts", half, shifts[half]);
                    errors++;
                end
            end
        end
    end

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int p = 0; p < 4; p++) begin
                frame_heads[h][p] = 13'(position[h][p][0]);
            end
        end
    end

    // Fill a half with a frame whose values name their channel and frame
    task automatic fill(input logic half, input int number);
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 16; k++) begin
                position[half][p][k] = (number % 32) * 128 + 16 * p + k;
            end
        end
        shifts[half] = 0;
    endtask

    // Offer results back to back, a frame at a time, and check the slots
    int info_cycle [$];
    logic [24:0] offered [$];
    int slot_cycles [$];
    int sent_frames;

    initial begin
        int last_slot;
        int slot;
        int number;
        logic [3:0] absent;
        int median;

        slot = 0;
        number = 0;
        last_slot = -100;
        forever begin
            @(negedge clk);
            #1;
            if (info_valid) begin
                if (slot != 0 || int'(info_frame) != number) begin
                    $display("ERROR: info for frame %0d at slot %0d, expected frame %0d", info_frame, slot, number);
                    errors++;
                end
                if (offered.size() == 0 || offered.pop_front() != {info_fallback, info_candidates, info_median, info_absent}) begin
                    $display("ERROR: info of frame %0d differs from the result offered", number);
                    errors++;
                end
                absent = info_absent;
                median = int'(info_median);
                info_cycle.push_back(cycle);
            end
            if (smp_valid) begin
                if (int'(smp_chan) != slot || (slot == 0 && cycle != info_cycle[$] + 1) || (slot > 0 && cycle != last_slot + 4) || cycle < last_slot + 4) begin
                    $display("ERROR: slot %0d of frame %0d at cycle %0d, last slot at %0d", smp_chan, number, cycle, last_slot);
                    errors++;
                end
                if (smp_absent != absent || int'(med_value) != median) begin
                    $display("ERROR: slot %0d absent or median changed", slot);
                    errors++;
                end
                for (int p = 0; p < 4; p++) begin
                    int expected;
                    expected = absent[p] ? 0 : (number % 32) * 128 + 16 * p + slot;
                    if (int'(smp_data[p]) != expected) begin
                        $display("ERROR: frame %0d slot %0d port %0d is %0d, expected %0d", number, slot, p, smp_data[p], expected);
                        errors++;
                    end
                end
                if (slot == 0) begin
                    slot_cycles.push_back(cycle);
                end
                last_slot = cycle;
                slot++;
                if (slot == 16) begin
                    slot = 0;
                    number++;
                end
            end
        end
    end

    initial begin
        errors = 0;
        sent_frames = 0;
        rst_n = 1'b1;
        parts_ready = 1'b1;
        result_valid = 1'b0;
        result_half = 1'b0;
        result_median = 13'd0;
        result_fallback = 1'b0;
        result_candidates = 7'd0;
        frame_absent = '0;
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int n = 0; n < FRAMES; n++) begin
            int half;
            half = n % 2;

            // Wait for the half to come free, as the assembler does
            while (n >= 2 && releases[half] < (n / 2)) begin
                @(negedge clk);
            end
            fill(1'(half), n);
            frame_absent[half] = 4'($urandom());
            result_valid = 1'b1;
            result_half = 1'(half);
            result_median = 13'($urandom());
            result_fallback = 1'($urandom());
            result_candidates = 7'($urandom_range(0, 64));
            offered.push_back({result_fallback, result_candidates, result_median, 4'(frame_absent[half])});

            // Hold back the partitions now and then
            if (n == 20) begin
                parts_ready = 1'b0;
                repeat (150) @(negedge clk);
                if (result_take) begin
                    $display("ERROR: a frame started while the partitions were not ready");
                    errors++;
                end
                parts_ready = 1'b1;
            end

            #1;
            while (!result_take) begin
                @(negedge clk);
                #1;
            end
            @(negedge clk);
            result_valid = 1'b0;
            sent_frames++;
        end

        repeat (100) @(negedge clk);

        // Back to back frames start 64 cycles apart
        for (int n = 1; n < slot_cycles.size(); n++) begin
            if (n != 20 && slot_cycles[n] - slot_cycles[n - 1] != 64) begin
                $display("ERROR: frames %0d and %0d start %0d cycles apart", n - 1, n, slot_cycles[n] - slot_cycles[n - 1]);
                errors++;
            end
        end
        $display("dispatch_tb: %0d frames sent, %0d dispatched, %0d and %0d releases, %0d errors",
                 sent_frames, slot_cycles.size(), releases[0], releases[1], errors);
        if (errors == 0 && slot_cycles.size() == FRAMES && releases[0] + releases[1] == FRAMES && !busy) begin
            $display("dispatch: PASS");
        end else begin
            $display("dispatch: FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(FRAMES * 100 * 8ns + 10us);
        $display("dispatch: FAIL, watchdog");
        $finish;
    end

endmodule
