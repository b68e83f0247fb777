// Top integration: downlink, frames to the uplink, BIST through the TAP

`timescale 1ps / 1ps

module top_cns_top_tb;

    localparam int CLK_HALF = 3759;
    localparam int ADC_HALF = 7812;
    localparam int TCK_HALF = 50000;
    localparam int FRAMES_BEFORE = 10;
    localparam int FRAMES_AFTER = 8;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [3:0]  adc_clk = 4'b0000;
    logic [3:0]  adc_rst_n = 4'b1111;
    logic [3:0]  adc_valid = 4'b0000;
    logic [3:0]  adc_sync = 4'b0000;
    logic [11:0] adc_data [4];
    logic        dl_valid = 1'b0;
    logic [7:0]  dl_data = 8'h00;
    logic        ul_valid;
    logic [31:0] ul_data;
    logic        ul_ready = 1'b1;
    logic        tck = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        trst_n = 1'b1;
    logic        tdo;
    logic [14:0] scan_out;

    int errors = 0;
    int cycle = 0;

    always #(CLK_HALF) clk = ~clk;
    always #(TCK_HALF) tck = ~tck;

    // ADC clocks with different phases
    initial begin
        for (int n = 0; n < 4; n++) begin
            adc_data[n] = 12'h000;
        end
        #1100;
        adc_clk[0] = 1'b1;
        #1900;
        adc_clk[1] = 1'b1;
        #2700;
        adc_clk[2] = 1'b1;
        #3400;
        adc_clk[3] = 1'b1;
    end

    for (genvar n = 0; n < 4; n++) begin : g_adc_clock
        always @(adc_clk[n]) begin
            #(ADC_HALF) adc_clk[n] <= ~adc_clk[n];
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    cns_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc0_clk   (adc_clk[0]),
        .adc0_rst_n (adc_rst_n[0]),
        .adc0_valid (adc_valid[0]),
        .adc0_sync  (adc_sync[0]),
        .adc0_data  (adc_data[0]),
        .adc1_clk   (adc_clk[1]),
        .adc1_rst_n (adc_rst_n[1]),
        .adc1_valid (adc_valid[1]),
        .adc1_sync  (adc_sync[1]),
        .adc1_data  (adc_data[1]),
        .adc2_clk   (adc_clk[2]),
        .adc2_rst_n (adc_rst_n[2]),
        .adc2_valid (adc_valid[2]),
        .adc2_sync  (adc_sync[2]),
        .adc2_data  (adc_data[2]),
        .adc3_clk   (adc_clk[3]),
        .adc3_rst_n (adc_rst_n[3]),
        .adc3_valid (adc_valid[3]),
        .adc3_sync  (adc_sync[3]),
        .adc3_data  (adc_data[3]),
        .dl_valid   (dl_valid),
        .dl_data    (dl_data),
        .ul_valid   (ul_valid),
        .ul_data    (ul_data),
        .ul_ready   (ul_ready),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (15'h0),
        .scan_out   (scan_out)
    );

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
        if (got !== want) begin
            $display("ERROR %s: got %0h, expected %0h", what, got, want);
            errors++;
        end
    endtask

    // Samples: frame f, channel c, around the default pedestal; no frame is a shifted copy of another
    function automatic logic [11:0] sample(input int f, input int c);
        return 12'(2048 + ((f * 37 + c * 53 + ((f * 7 + c) * (f * 7 + c)) % 97) % 401) - 200);
    endfunction

    logic [11:0] pedestal [64];

    initial begin
        for (int c = 0; c < 64; c++) begin
            pedestal[c] = 12'd2048;
        end
        pedestal[5] = 12'd2000;
    end

    // ADC ports: one sample every second ADC cycle, sync on channel 0
    logic adc_enable = 1'b0;
    int   adc_frame [4] = '{0, 0, 0, 0};

    // Core cycle at which the latest port's last word of each ADC frame is sampled
    int last_word_cycle [400];

    for (genvar n = 0; n < 4; n++) begin : g_adc_port
        int step = 0;

        always @(posedge adc_clk[n]) begin
            if (step == 31 && adc_frame[n] < 400 && cycle > last_word_cycle[adc_frame[n]]) begin
                last_word_cycle[adc_frame[n]] = cycle;
            end
            #1000;
            adc_valid[n] <= 1'b0;
            adc_sync[n]  <= 1'b0;
            if (adc_enable || step != 0) begin
                if (step % 2 == 0) begin
                    adc_valid[n] <= 1'b1;
                    adc_sync[n]  <= (step == 0);
                    adc_data[n]  <= sample(adc_frame[n], 16 * n + step / 2);
                end
                step = (step + 1) % 32;
                if (step == 0) begin
                    adc_frame[n]++;
                end
            end
        end
    end

    // Downlink
    task automatic send_byte(input logic [7:0] value);
        @(negedge clk);
        dl_valid = 1'b1;
        dl_data  = value;
        @(negedge clk);
        dl_valid = 1'b0;
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] value);
        send_byte(8'h01);
        send_byte(address[15:8]);
        send_byte(address[7:0]);
        for (int i = 3; i >= 0; i--) begin
            send_byte(value[8*i +: 8]);
        end
    endtask

    // TAP
    task automatic tap_clock(input logic m, input logic d, output logic out);
        @(negedge tck);
        #10000;
        tms = m;
        tdi = d;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic tap_tms(input logic m);
        logic unused;
        tap_clock(m, 1'b0, unused);
    endtask

    task automatic shift_ir(input logic [3:0] value);
        logic unused;
        tap_tms(1'b1);
        tap_tms(1'b1);
        tap_tms(1'b0);
        tap_tms(1'b0);
        for (int i = 0; i < 4; i++) begin
            tap_clock(i == 3, value[i], unused);
        end
        tap_tms(1'b1);
        tap_tms(1'b0);
    endtask

    task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
        logic bit_out;
        captured = '0;
        tap_tms(1'b1);
        tap_tms(1'b0);
        tap_tms(1'b0);
        for (int i = 0; i < length; i++) begin
            tap_clock(i == length - 1, value[i], bit_out);
            captured[i] = bit_out;
        end
        tap_tms(1'b1);
        tap_tms(1'b0);
    endtask

    // Reference for the frames: LMS off, zero coefficients and notches off pass the samples through
    logic [12:0] previous_median = 13'd0;
    logic [12:0] frame_median [400];
    logic [7:0]  frame_candidates [400];
    logic        frame_fallback [400];

    function automatic logic [12:0] value_of(input int f, input int c);
        return 13'({1'b0, sample(f, c)} - {1'b0, pedestal[c]});
    endfunction

    task automatic predict_median(input int f);
        int values [64];
        int candidates [$];
        int unprotected;
        int m_previous;
        m_previous = $signed(previous_median);
        unprotected = 0;
        for (int c = 0; c < 64; c++) begin
            values[c] = $signed(value_of(f, c));
            if ((values[c] - m_previous <= 256) && (m_previous - values[c] <= 256)) begin
                unprotected++;
            end
        end
        for (int c = 0; c < 64; c++) begin
            if (unprotected < 32 || ((values[c] - m_previous <= 256) && (m_previous - values[c] <= 256))) begin
                candidates.push_back(values[c]);
            end
        end
        candidates.sort();
        frame_fallback[f]   = (unprotected < 32);
        frame_candidates[f] = 8'(candidates.size());
        frame_median[f]     = 13'(candidates[(candidates.size() - 1) / 2]);
        previous_median     = frame_median[f];
    endtask

    function automatic int abs_difference(input logic [15:0] word, input logic [12:0] value);
        int difference;
        difference = $signed(word) - $signed(value);
        return (difference < 0) ? -difference : difference;
    endfunction

    // Check the uplink; frames carry consecutive numbers while the ADC frames are counted separately
    int          word_index = 0;
    int          frames_received = 0;
    int          adc_of_frame = -1;
    logic [31:0] want;
    logic [31:0] header;
    int          first_word_cycle;
    int          worst_latency = 0;
    int          worst_frame_cycles = 0;

    always @(posedge clk) begin
        if (ul_valid && ul_ready) begin
            if (word_index == 0) begin
                check("header marker", ul_data[31:28], 4'hA);
                check("frame number", ul_data[15:0], 16'(frames_received));
                check("absent ports", ul_data[27:24], 4'h0);
                header = ul_data;
                // Find the ADC frame this is, from its first data word
                adc_of_frame = -1;
            end else if (word_index <= 32) begin
                int j;
                j = (word_index - 1) / 2;
                // Find the ADC frame from the first data word, allowing a small error so that a wrong
                // sample is reported as such and not as a missing frame
                if (word_index == 1) begin
                    int best_distance;
                    best_distance = 9;
                    for (int f = 0; f < 400; f++) begin
                        int distance;
                        distance = abs_difference(ul_data[15:0], value_of(f, j)) +
                                   abs_difference(ul_data[31:16], value_of(f, 16 + j));
                        if (distance < best_distance) begin
                            best_distance = distance;
                            adc_of_frame = f;
                        end
                    end
                    if (adc_of_frame < 0) begin
                        $display("ERROR frame %0d: no ADC frame matches its first word %h", frames_received, ul_data);
                        errors++;
                        adc_of_frame = 0;
                    end
                end
                if ((word_index - 1) % 2 == 0) begin
                    want = {16'($signed(value_of(adc_of_frame, 16 + j))), 16'($signed(value_of(adc_of_frame, j)))};
                end else begin
                    want = {16'($signed(value_of(adc_of_frame, 48 + j))), 16'($signed(value_of(adc_of_frame, 32 + j)))};
                end
                if (word_index == 1) begin
                    first_word_cycle = cycle;
                end
                if (word_index == 32) begin
                    if (cycle - last_word_cycle[adc_of_frame] > worst_latency) begin
                        worst_latency = cycle - last_word_cycle[adc_of_frame];
                    end
                    if (cycle - first_word_cycle + 4 > worst_frame_cycles) begin
                        worst_frame_cycles = cycle - first_word_cycle + 4;
                    end
                end
                if (ul_data != want) begin
                    if (errors < 40) begin
                        $display("ERROR frame %0d data word %0d: %h, expected %h", frames_received, word_index - 1, ul_data, want);
                    end
                    errors++;
                end
            end else begin
                check("status flags and counters", ul_data[18:0], {1'b0, 6'd0, 6'd0, 6'd2});
                predict_median(adc_of_frame);
                check("median", ul_data[31:19], frame_median[adc_of_frame]);
                check("candidates", header[22:16], frame_candidates[adc_of_frame]);
                check("fallback", header[23], frame_fallback[adc_of_frame]);
                frames_received++;
                $display("frame %0d checked (ADC frame %0d) at cycle %0d", frames_received - 1, adc_of_frame, cycle);
            end
            word_index = (word_index == 33) ? 0 : word_index + 1;
        end
    end

    initial begin
        #400000000;
        $display("top cns top: FAIL, watchdog");
        $finish;
    end

    initial begin
        logic [63:0] captured;
        int          frames_at_request;

        #1000;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #100000;
        rst_n = 1'b1;
        trst_n = 1'b1;
        repeat (20) @(posedge clk);

        $display("scan outputs");
        check("scan_out", scan_out, 15'h0);

        $display("configuration through the downlink");
        register_write(16'h0010, 32'h0000_0006);
        register_write(16'h0105, 32'h0000_07D0);
        register_write(16'h0020, 32'h0000_0001);
        send_byte(8'h09);
        repeat (300) @(posedge clk);

        $display("frames");
        adc_enable = 1'b1;
        wait (frames_received == FRAMES_BEFORE);

        $display("IDCODE and BIST through the TAP");
        tap_tms(1'b0);
        shift_dr(32, 64'h0, captured);
        check("IDCODE", captured[31:0], 32'h1C5E_0001);
        shift_ir(4'b1000);
        frames_at_request = frames_received;
        shift_dr(1, 64'h1, captured);
        shift_ir(4'b1001);
        captured = 0;
        for (int i = 0; i < 400 && !(captured[0] && !captured[1]); i++) begin
            repeat (10) @(posedge tck);
            shift_dr(36, 64'h0, captured);
        end
        check("BIST done", captured[1:0], 2'b01);
        check("BIST fail bits", captured[35:2], 34'h0);
        $display("BIST done after %0d frames, fail bits %h", frames_received, captured[35:2]);

        wait (frames_received >= FRAMES_BEFORE + 2 + FRAMES_AFTER);
        adc_enable = 1'b0;
        repeat (400) @(posedge clk);

        // The latency counts from the core cycle of the ADC edge that samples the last word, so it
        // includes the FIFO crossing
        $display("worst latency from the last ADC word to the last data word: %0d cycles", worst_latency);
        $display("worst first to last data word plus four: %0d cycles", worst_frame_cycles);
        if (worst_latency > 120) begin
            $display("ERROR latency over 120 cycles");
            errors++;
        end
        if (worst_frame_cycles > 64) begin
            $display("ERROR a frame takes more than 64 cycles");
            errors++;
        end
        if (frames_received < FRAMES_BEFORE + FRAMES_AFTER) begin
            $display("ERROR only %0d frames received", frames_received);
            errors++;
        end
        if (errors == 0) begin
            $display("top cns top: PASS");
        end else begin
            $display("top cns top: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
