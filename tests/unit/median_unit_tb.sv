// Median unit bench

`timescale 1ns/1ps

module median_unit_tb;

    localparam int FRAMES = 4000;

    logic                    clk;
    logic                    rst_n;
    logic [12:0]             med_thr;
    logic [6:0]              med_min;
    logic [63:0]             mask;
    logic [1:0]              frame_ready;
    logic [1:0][3:0]         frame_absent;
    logic [1:0][63:0][12:0]  frame_values;
    logic                    frame_take;
    logic                    frame_half;
    logic                    result_valid;
    logic                    result_half;
    logic [12:0]             result_median;
    logic                    result_fallback;
    logic [6:0]              result_candidates;
    logic                    result_take;

    int errors = 0;
    int checked = 0;
    int fallbacks = 0;
    int empties = 0;

    initial begin
        clk = 1'b0;
        forever #3.759 clk = !clk;
    end

    median_unit u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .med_thr           (med_thr),
        .med_min           (med_min),
        .mask              (mask),
        .frame_ready       (frame_ready),
        .frame_absent      (frame_absent),
        .frame_values      (frame_values),
        .frame_take        (frame_take),
        .frame_half        (frame_half),
        .result_valid      (result_valid),
        .result_half       (result_half),
        .result_median     (result_median),
        .result_fallback   (result_fallback),
        .result_candidates (result_candidates),
        .result_take       (result_take)
    );

    // Compute the median as the interface document defines it
    task automatic reference(
        input  logic [63:0][12:0] values,
        input  logic [3:0]        absent,
        input  logic [63:0]       channel_mask,
        input  logic [12:0]       threshold,
        input  logic [6:0]        minimum_given,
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
            if (!channel_mask[c] && !absent[c / 16]) begin
                available_list.push_back(value);
                if (distance <= int'(threshold)) begin
                    unprotected_list.push_back(value);
                end
            end
        end

        minimum = (minimum_given != 0) ? int'(minimum_given) : available_list.size() / 2;
        if (unprotected_list.size() >= minimum && unprotected_list.size() > 0) begin
            candidates = unprotected_list;
            fallback = 1'b0;
        end else begin
            candidates = available_list;
            fallback = 1'b1;
        end

        count = candidates.size();
        if (count == 0) begin
            median = previous;
        end else begin
            // Sort the offset values, all of them positive
            foreach (candidates[i]) begin
                candidates[i] += 4096;
            end
            candidates.sort();
            median = candidates[(count - 1) / 2] - 4096;
        end
    endtask

    // Draw a frame around a centre, with outliers, ties and the extremes
    task automatic draw_frame(input int centre, output logic [63:0][12:0] values);
        int spread;
        spread = $urandom_range(0, 3) == 0 ? 4 : $urandom_range(1, 1200);
        for (int c = 0; c < 64; c++) begin
            int value;
            case ($urandom_range(0, 9))
                0: value = $urandom_range(0, 8191) - 4096;
                1: value = ($urandom_range(0, 1) == 1) ? 4095 : -4096;
                default: value = centre + $urandom_range(0, 2 * spread) - spread;
            endcase
            if (value > 4095) value = 4095;
            if (value < -4096) value = -4096;
            values[c] = 13'(value);
        end
    endtask

    // Keep the result until the next frame asks for it
    initial begin
        result_take = 1'b0;
        forever begin
            @(negedge clk);
            result_take = result_valid && !result_take && ($urandom_range(0, 3) == 0);
        end
    end

    initial begin
        int previous;
        int expected_half;

        rst_n = 1'b0;
        frame_ready = 2'b00;
        frame_absent = '0;
        frame_values = '0;
        med_thr = 13'd256;
        med_min = 7'd0;
        mask = '0;
        previous = 0;
        expected_half = 0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int n = 0; n < FRAMES; n++) begin
            logic [63:0][12:0] values;
            logic [3:0]        absent;
            int                median;
            bit                fallback;
            int                count;
            int                latency;
            int                centre;

            // Choose the configuration now and then
            if (n % 50 == 0) begin
                med_thr = 13'($urandom_range(0, 3) == 0 ? $urandom_range(0, 8191) : $urandom_range(0, 600));
                med_min = 7'($urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 70));
                case ($urandom_range(0, 3))
                    0: mask = '0;
                    1: mask = {$urandom(), $urandom()};
                    2: mask = {$urandom() & $urandom(), $urandom() & $urandom()};
                    default: mask = {$urandom() | $urandom(), $urandom() | $urandom()};
                endcase
                @(negedge clk);
            end

            centre = ($urandom_range(0, 7) == 0) ? int'($urandom_range(0, 8191)) - 4096 : previous + int'($urandom_range(0, 400)) - 200;
            draw_frame(centre, values);
            absent = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'd0;
            if (n % 97 == 5) begin
                absent = 4'hF;
            end

            // Offer the frame in the half the unit expects
            frame_values[expected_half] = values;
            frame_absent[expected_half] = absent;
            frame_ready[expected_half] = 1'b1;
            reference(values, absent, mask, med_thr, med_min, previous, median, fallback, count);

            latency = 0;
            #1;
            while (!frame_take) begin
                @(negedge clk);
                #1;
            end
            if (frame_half != 1'(expected_half)) begin
                $display("ERROR frame %0d: took half %0d, expected %0d", n, frame_half, expected_half);
                errors++;
            end
            @(negedge clk);
            latency++;
            frame_ready[expected_half] = 1'b0;
            while (!(result_valid && result_half == 1'(expected_half))) begin
                @(negedge clk);
                latency++;
                if (latency > 40) begin
                    $display("median unit: FAIL, frame %0d gave no result", n);
                    $finish;
                end
            end

            if (latency != 15) begin
                $display("ERROR frame %0d: result after %0d cycles, expected 15", n, latency);
                errors++;
            end
            if (int'(signed'(result_median)) != median || result_fallback != fallback || int'(result_candidates) != count) begin
                $display("ERROR frame %0d: median %0d fallback %0d candidates %0d, expected %0d %0d %0d",
                         n, signed'(result_median), result_fallback, result_candidates, median, fallback, count);
                errors++;
            end

            checked++;
            fallbacks += int'(fallback);
            empties += int'(count == 0);
            previous = median;
            expected_half = 1 - expected_half;
            while (result_valid) begin
                @(negedge clk);
            end
            if (n % 1000 == 999) begin
                $display("median_unit_tb: %0d frames checked, %0d errors", n + 1, errors);
            end
        end

        $display("median_unit_tb: %0d frames, %0d with fallback, %0d without candidates", checked, fallbacks, empties);
        if (errors == 0 && checked == FRAMES && fallbacks > 0 && empties > 0) begin
            $display("median unit: PASS");
        end else begin
            $display("median unit: FAIL, %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(FRAMES * 40 * 8ns);
        $display("median unit: FAIL, watchdog");
        $finish;
    end

endmodule
