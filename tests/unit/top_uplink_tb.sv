// Output buffer, frame information queue and uplink framer

`timescale 1ns / 1ps

module top_uplink_tb;

    localparam int FRAMES = 90;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             in_valid = 1'b0;
    logic [3:0]       in_chan = 4'd0;
    logic [3:0][15:0] in_data = '0;
    logic             info_valid = 1'b0;
    logic [15:0]      info_frame = '0;
    logic [3:0]       info_absent = '0;
    logic             info_fallback = 1'b0;
    logic [6:0]       info_candidates = '0;
    logic [12:0]      info_median = '0;
    logic             ul_ready = 1'b1;
    logic             bist_fault = 1'b1;
    logic [5:0]       frames_dropped = 6'd0;
    logic [5:0]       writes_dropped = 6'd21;
    logic [5:0]       downlink_errors = 6'd42;

    logic             frame_admit;
    logic             frame_drop;
    logic             mem_men;
    logic             mem_wen;
    logic             mem_ren;
    logic [7:0]       mem_addr;
    logic [63:0]      mem_din;
    logic [63:0]      mem_dout;
    logic             entry_valid;
    logic [63:0]      entry_data;
    logic             entry_take;
    logic             output_free;
    logic             empty;
    logic             head_valid;
    logic [15:0]      head_frame;
    logic [3:0]       head_absent;
    logic             head_fallback;
    logic [6:0]       head_candidates;
    logic [12:0]      head_median;
    logic             head_pop;
    logic             ul_valid;
    logic [31:0]      ul_data;
    logic             framer_idle;

    int errors = 0;
    int cycle = 0;

    always #3.759 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    output_buffer u_output_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .in_valid     (in_valid),
        .in_chan      (in_chan),
        .in_data      (in_data),
        .frame_admit  (frame_admit),
        .frame_drop   (frame_drop),
        .mem_men      (mem_men),
        .mem_wen      (mem_wen),
        .mem_ren      (mem_ren),
        .mem_addr     (mem_addr),
        .mem_din      (mem_din),
        .mem_dout     (mem_dout),
        .bist_capture (1'b0),
        .entry_valid  (entry_valid),
        .entry_data   (entry_data),
        .entry_take   (entry_take),
        .output_free  (output_free),
        .empty        (empty)
    );

    sram_sp_256x32 u_obuf0 (
        .clk       (clk),
        .men       (mem_men),
        .wen       (mem_wen),
        .ren       (mem_ren),
        .addr      (mem_addr),
        .din       (mem_din[31:0]),
        .dout      (mem_dout[31:0]),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (8'h00),
        .bist_din  (32'h0)
    );

    sram_sp_256x32 u_obuf1 (
        .clk       (clk),
        .men       (mem_men),
        .wen       (mem_wen),
        .ren       (mem_ren),
        .addr      (mem_addr),
        .din       (mem_din[63:32]),
        .dout      (mem_dout[63:32]),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (8'h00),
        .bist_din  (32'h0)
    );

    frame_info_queue u_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .info_valid      (info_valid),
        .info_frame      (info_frame),
        .info_absent     (info_absent),
        .info_fallback   (info_fallback),
        .info_candidates (info_candidates),
        .info_median     (info_median),
        .admit           (frame_admit),
        .drop            (frame_drop),
        .pop             (head_pop),
        .head_valid      (head_valid),
        .head_frame      (head_frame),
        .head_absent     (head_absent),
        .head_fallback   (head_fallback),
        .head_candidates (head_candidates),
        .head_median     (head_median)
    );

    uplink_framer u_framer (
        .clk             (clk),
        .rst_n           (rst_n),
        .head_valid      (head_valid),
        .head_frame      (head_frame),
        .head_absent     (head_absent),
        .head_fallback   (head_fallback),
        .head_candidates (head_candidates),
        .head_median     (head_median),
        .head_pop        (head_pop),
        .entry_valid     (entry_valid),
        .entry_data      (entry_data),
        .entry_take      (entry_take),
        .output_free     (output_free),
        .bist_fault      (bist_fault),
        .frames_dropped  (frames_dropped),
        .writes_dropped  (writes_dropped),
        .downlink_errors (downlink_errors),
        .ul_valid        (ul_valid),
        .ul_data         (ul_data),
        .ul_ready        (ul_ready),
        .idle            (framer_idle)
    );

    // Count the drops the way the status registers do
    always @(posedge clk) begin
        if (frame_drop) begin
            frames_dropped <= frames_dropped + 6'd1;
        end
    end

    // Frame contents and schedule
    logic [15:0] frame_number [FRAMES];
    logic [27:0] frame_header [FRAMES];
    logic [12:0] frame_median [FRAMES];
    logic [15:0] frame_sample [FRAMES][16][4];
    int          slot0_cycle [FRAMES];
    int          info_cycle [FRAMES];
    int          slot15_edge [FRAMES];
    int          stall_start;
    int          stall_end;

    initial begin
        int next_slot0;
        int lead;
        next_slot0 = 200;
        for (int k = 0; k < FRAMES; k++) begin
            frame_number[k] = 16'(k + 16'hFFF0);
            frame_header[k] = {4'($urandom_range(0, 15)), 1'($urandom_range(0, 1)), 7'($urandom_range(0, 64)), frame_number[k]};
            frame_median[k] = 13'($urandom);
            for (int s = 0; s < 16; s++) begin
                for (int p = 0; p < 4; p++) begin
                    frame_sample[k][s][p] = 16'($urandom);
                end
            end
            // Leave the buffer empty before frame 12, where the uplink stalls
            if (k == 12) begin
                next_slot0 += 200;
            end
            slot0_cycle[k] = next_slot0;
            if (k < 10 || k >= 80) begin
                lead = 20;
                next_slot0 += 64 + ((k % 3 == 0) ? 0 : 3);
            end else begin
                lead = (k % 4 == 1) ? 66 : $urandom_range(2, 40);
                next_slot0 += 64 + $urandom_range(0, 6);
            end
            info_cycle[k] = slot0_cycle[k] - lead;
        end
        stall_start = slot0_cycle[12] - 30;
        stall_end   = slot0_cycle[36];
    end

    // Drive the announcements and the slots
    always @(posedge clk) begin
        info_valid <= 1'b0;
        in_valid   <= 1'b0;
        in_data    <= {4{16'($urandom)}};
        for (int k = 0; k < FRAMES; k++) begin
            if (cycle == info_cycle[k]) begin
                info_valid      <= 1'b1;
                {info_absent, info_fallback, info_candidates, info_frame} <= frame_header[k];
                info_median     <= frame_median[k];
            end
            for (int s = 0; s < 16; s++) begin
                if (cycle == slot0_cycle[k] + 4 * s) begin
                    in_valid <= 1'b1;
                    in_chan  <= 4'(s);
                    for (int p = 0; p < 4; p++) begin
                        in_data[p] <= frame_sample[k][s][p];
                    end
                    if (s == 15) begin
                        slot15_edge[k] <= cycle + 1;
                    end
                end
            end
        end
    end

    // Hold the uplink off for a stretch, then random ready
    always @(posedge clk) begin
        if (cycle >= stall_start && cycle < stall_end) begin
            ul_ready <= 1'b0;
        end else if (cycle >= slot0_cycle[50] && cycle < slot0_cycle[78]) begin
            ul_ready <= ($urandom_range(0, 9) < 7);
        end else begin
            ul_ready <= 1'b1;
        end
    end

    // Check every word on the uplink
    int   expect_frame = 0;
    int   word_index = 0;
    int   current = -1;
    int   missing = 0;
    int   received = 0;
    int   drops_at_header;
    int   first_word_edge;
    int   worst_latency = 0;
    int   worst_frame_cycles = 0;
    int   kept_in_stall = 0;
    int   dropped_in_stall = 0;
    logic [31:0] want;

    always @(posedge clk) begin
        if (rst_n && ul_valid && ul_ready) begin
            if (word_index == 0) begin
                current = -1;
                for (int k = expect_frame; k < FRAMES; k++) begin
                    if (current < 0 && frame_number[k] == ul_data[15:0]) begin
                        current = k;
                    end
                end
                if (current < 0 || ul_data[31:28] != 4'hA || ul_data[27:0] != frame_header[current]) begin
                    $display("ERROR header %h at cycle %0d, expected frame %0d", ul_data, cycle, expect_frame);
                    errors++;
                    current = expect_frame;
                end
                for (int k = expect_frame; k < current; k++) begin
                    if (slot0_cycle[k] > stall_start && slot0_cycle[k] < stall_end) begin
                        dropped_in_stall++;
                    end
                end
                missing += current - expect_frame;
                if (slot0_cycle[current] > stall_start && slot0_cycle[current] < stall_end) begin
                    kept_in_stall++;
                end
                drops_at_header = frames_dropped;
            end else if (word_index <= 32) begin
                int j;
                j = (word_index - 1) / 2;
                if ((word_index - 1) % 2 == 0) begin
                    want = {frame_sample[current][j][1], frame_sample[current][j][0]};
                end else begin
                    want = {frame_sample[current][j][3], frame_sample[current][j][2]};
                end
                if (ul_data != want) begin
                    $display("ERROR frame %0d data word %0d: %h, expected %h", current, word_index - 1, ul_data, want);
                    errors++;
                end
                if (word_index == 1) begin
                    first_word_edge = cycle;
                end
                if (word_index == 32 && cycle < stall_start) begin
                    if (cycle - slot15_edge[current] > worst_latency) begin
                        worst_latency = cycle - slot15_edge[current];
                    end
                    if (cycle - first_word_edge + 4 > worst_frame_cycles) begin
                        worst_frame_cycles = cycle - first_word_edge + 4;
                    end
                end
            end else begin
                if (ul_data[31:19] != frame_median[current] || ul_data[18] != bist_fault ||
                    ul_data[11:6] != writes_dropped || ul_data[5:0] != downlink_errors) begin
                    $display("ERROR frame %0d status %h", current, ul_data);
                    errors++;
                end
                if (6'(ul_data[17:12] - 6'(drops_at_header)) > 6'(frames_dropped - 6'(drops_at_header))) begin
                    $display("ERROR frame %0d status drop count %0d outside %0d..%0d", current, ul_data[17:12], drops_at_header, frames_dropped);
                    errors++;
                end
                received++;
                expect_frame = current + 1;
                if (received % 10 == 0) begin
                    $display("frames checked: %0d at cycle %0d", received, cycle);
                end
            end
            word_index = (word_index == 33) ? 0 : word_index + 1;
        end
    end

    // Count the macro reads, which include reads issued again after a stall
    int reads = 0;

    always @(posedge clk) begin
        if (mem_men && mem_ren) begin
            reads++;
        end
    end

    // Check the valid and ready rule
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [31:0] last_data;

    always @(posedge clk) begin
        if (last_valid && !last_ready && (!ul_valid || ul_data != last_data)) begin
            $display("ERROR uplink word changed before its transfer at cycle %0d", cycle);
            errors++;
        end
        last_valid <= ul_valid;
        last_ready <= ul_ready;
        last_data  <= ul_data;
    end

    initial begin
        #2000000;
        $display("top uplink: FAIL, watchdog");
        $finish;
    end

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        wait (cycle > slot0_cycle[FRAMES - 1] + 400);
        @(posedge clk);
        $display("frames sent %0d, received %0d, missing %0d, drop counter %0d", FRAMES, received, missing, frames_dropped);
        $display("stall: %0d frames kept, %0d dropped", kept_in_stall, dropped_in_stall);
        $display("latency from the slot 15 boundary register to the last data word transfer: %0d cycles", worst_latency);
        $display("first to last data word plus four: %0d cycles", worst_frame_cycles);
        $display("macro reads %0d for %0d entries sent", reads, received * 16);
        if (received + missing != FRAMES) begin
            $display("ERROR frames unaccounted: %0d", FRAMES - received - missing);
            errors++;
        end
        if (6'(missing) != frames_dropped) begin
            $display("ERROR drop counter %0d, missing frames %0d", frames_dropped, missing);
            errors++;
        end
        if (kept_in_stall != 16 || dropped_in_stall == 0) begin
            $display("ERROR the stalled buffer kept %0d frames, expected 16", kept_in_stall);
            errors++;
        end
        if (worst_frame_cycles > 64) begin
            $display("ERROR frame takes %0d cycles on the uplink, more than 64", worst_frame_cycles);
            errors++;
        end
        if (worst_latency != 6) begin
            $display("ERROR latency %0d cycles, expected 6", worst_latency);
            errors++;
        end
        if (!empty || !framer_idle) begin
            $display("ERROR buffer not empty at the end");
            errors++;
        end
        if (errors == 0) begin
            $display("top uplink: PASS");
        end else begin
            $display("top uplink: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
