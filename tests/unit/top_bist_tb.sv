// BIST sequencer and output buffer BIST

`timescale 1ns / 1ps

module top_bist_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        start_request = 1'b0;
    logic        engine_idle = 1'b0;
    logic [3:0]  part_idle = 4'b1111;
    logic        framer_idle = 1'b1;
    logic [31:0] part_fail = 32'h0;
    logic [63:0] fault_mask = 64'h0;
    logic [7:0]  fault_address = 8'h00;

    logic        hold;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_port;
    logic [7:0]  bist_addr;
    logic        bist_inv;
    logic        bist_chk;
    logic        bist_clr;
    logic        done;
    logic        running;
    logic        fault;
    logic        mem_men;
    logic        mem_wen;
    logic        mem_ren;
    logic [7:0]  mem_addr;
    logic [63:0] mem_din;
    logic [63:0] mem_dout;
    logic [63:0] mem_dout_seen;
    logic        entry_valid;
    logic [63:0] entry_data;
    logic        frame_admit;
    logic        frame_drop;
    logic        buffer_empty;
    logic        pin_en;
    logic        pin_men;
    logic        pin_wen;
    logic        pin_ren;
    logic [7:0]  pin_addr;
    logic [31:0] pin_din;
    logic        read_capture;
    logic [1:0]  buffer_fail;

    int errors = 0;
    int cycle = 0;

    always #3.759 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    bist_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (rst_n),
        .start_request (start_request),
        .engine_idle   (engine_idle),
        .part_idle     (part_idle),
        .buffer_empty  (buffer_empty),
        .framer_idle   (framer_idle),
        .fail          ({buffer_fail, part_fail}),
        .hold          (hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .done          (done),
        .running       (running),
        .fault         (fault)
    );

    buffer_bist u_buffer_bist (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .mem_bist_en   (pin_en),
        .mem_bist_men  (pin_men),
        .mem_bist_wen  (pin_wen),
        .mem_bist_ren  (pin_ren),
        .mem_bist_addr (pin_addr),
        .mem_bist_din  (pin_din),
        .read_data     (entry_data),
        .read_capture  (read_capture),
        .fail          (buffer_fail)
    );

    output_buffer u_output_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .in_valid     (1'b0),
        .in_chan      (4'd0),
        .in_data      ('0),
        .frame_admit  (frame_admit),
        .frame_drop   (frame_drop),
        .mem_men      (mem_men),
        .mem_wen      (mem_wen),
        .mem_ren      (mem_ren),
        .mem_addr     (mem_addr),
        .mem_din      (mem_din),
        .mem_dout     (mem_dout_seen),
        .bist_capture (read_capture),
        .entry_valid  (entry_valid),
        .entry_data   (entry_data),
        .entry_take   (1'b0),
        .output_free  (1'b1),
        .empty        (buffer_empty)
    );

    sram_sp_256x32 u_obuf0 (
        .clk       (clk),
        .men       (mem_men),
        .wen       (mem_wen),
        .ren       (mem_ren),
        .addr      (mem_addr),
        .din       (mem_din[31:0]),
        .dout      (mem_dout[31:0]),
        .bist_en   (pin_en),
        .bist_men  (pin_men),
        .bist_wen  (pin_wen),
        .bist_ren  (pin_ren),
        .bist_addr (pin_addr),
        .bist_din  (pin_din)
    );

    sram_sp_256x32 u_obuf1 (
        .clk       (clk),
        .men       (mem_men),
        .wen       (mem_wen),
        .ren       (mem_ren),
        .addr      (mem_addr),
        .din       (mem_din[63:32]),
        .dout      (mem_dout[63:32]),
        .bist_en   (pin_en),
        .bist_men  (pin_men),
        .bist_wen  (pin_wen),
        .bist_ren  (pin_ren),
        .bist_addr (pin_addr),
        .bist_din  (pin_din)
    );

    // Inject a read fault at one address
    logic [7:0] read_address_at_pins;

    always @(posedge clk) begin
        if (pin_men && pin_ren) begin
            read_address_at_pins <= pin_addr;
        end
    end

    assign mem_dout_seen = (read_address_at_pins == fault_address) ? (mem_dout ^ fault_mask) : mem_dout;

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
        if (got !== want) begin
            $display("ERROR %s: got %0h, expected %0h", what, got, want);
            errors++;
        end
    endtask

    // Expected March C- operations: {port, checkerboard, write, inverse, address}
    logic [11:0] expected_ops [$];

    task automatic build_march;
        expected_ops.delete();
        for (int pass = 0; pass < 4; pass++) begin
            logic [1:0] pass_bits;
            pass_bits = 2'(pass);
            for (int a = 0; a < 256; a++) begin
                expected_ops.push_back({pass_bits[1], pass_bits[0], 1'b1, 1'b0, 8'(a)});
            end
            for (int e = 1; e <= 4; e++) begin
                logic read_inverse;
                read_inverse = (e == 2) || (e == 4);
                for (int i = 0; i < 256; i++) begin
                    int a;
                    a = (e >= 3) ? 255 - i : i;
                    expected_ops.push_back({pass_bits[1], pass_bits[0], 1'b0, read_inverse, 8'(a)});
                    expected_ops.push_back({pass_bits[1], pass_bits[0], 1'b1, !read_inverse, 8'(a)});
                end
            end
            for (int a = 0; a < 256; a++) begin
                expected_ops.push_back({pass_bits[1], pass_bits[0], 1'b0, 1'b0, 8'(a)});
            end
        end
    endtask

    // Record the bus and the pins
    int          op_count = 0;
    int          op_errors = 0;
    int          en_rise_cycle;
    int          en_fall_cycle;
    int          first_op_cycle;
    int          last_op_cycle;
    int          release_cycle;
    int          clear_count = 0;
    int          pin_op_count = 0;
    logic        last_bist_en = 1'b0;
    logic        last_hold = 1'b0;
    logic        pin_access_history [3];
    logic        pin_en_history [3];

    always @(posedge clk) begin
        if (bist_clr) begin
            clear_count++;
        end
        if (bist_en && !last_bist_en) begin
            en_rise_cycle = cycle;
        end
        if (!bist_en && last_bist_en) begin
            en_fall_cycle = cycle;
        end
        if (!hold && last_hold) begin
            release_cycle = cycle;
        end
        if (bist_men) begin
            if (op_count == 0) begin
                first_op_cycle = cycle;
            end
            last_op_cycle = cycle;
            if (op_count < expected_ops.size()) begin
                if ({bist_port, bist_chk, bist_wen, bist_inv, bist_addr} != expected_ops[op_count]) begin
                    if (op_errors < 5) begin
                        $display("ERROR operation %0d: %h, expected %h", op_count,
                                 {bist_port, bist_chk, bist_wen, bist_inv, bist_addr}, expected_ops[op_count]);
                    end
                    op_errors++;
                end
            end
            op_count++;
            if (!bist_en) begin
                $display("ERROR access with BIST_EN low at cycle %0d", cycle);
                errors++;
            end
        end
        if (pin_men) begin
            pin_op_count++;
        end
        last_bist_en <= bist_en;
        last_hold    <= hold;
    end

    // Check the pins: no access in the cycle before, of or after a BIST_EN change
    always @(posedge clk) begin
        pin_access_history[2] = pin_access_history[1];
        pin_access_history[1] = pin_access_history[0];
        pin_access_history[0] = pin_men || mem_men;
        pin_en_history[2] = pin_en_history[1];
        pin_en_history[1] = pin_en_history[0];
        pin_en_history[0] = pin_en;
        if (rst_n && (pin_en_history[1] !== pin_en_history[2]) &&
            (pin_access_history[0] || pin_access_history[1] || pin_access_history[2])) begin
            $display("ERROR macro access next to a BIST_EN change at cycle %0d", cycle);
            errors++;
        end
    end

    task automatic start_run;
        // START toggles away from the core clock's edges, as it does from the TAP
        #2.1;
        start_request = 1'b0;
        repeat (4) @(posedge clk);
        #2.3;
        start_request = 1'b1;
        while (!running) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_done(input int limit);
        int waited;
        waited = 0;
        while (!done && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        #1;
    endtask

    initial begin
        #1000000;
        $display("top bist: FAIL, watchdog");
        $finish;
    end

    initial begin
        int start_cycle;

        build_march();
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (4) @(posedge clk);

        $display("run 1: clean memories");
        start_run();
        start_cycle = cycle;
        repeat (10) @(posedge clk);
        #1;
        check("hold raised", hold, 1);
        check("running", running, 1);
        check("waits for the engine", bist_en, 0);
        check("one clear", clear_count, 1);
        repeat (20) @(posedge clk);
        #1;
        check("still waiting", bist_en, 0);
        engine_idle = 1'b1;
        part_idle = 4'b0111;
        repeat (20) @(posedge clk);
        #1;
        check("waits for every partition", bist_en, 0);
        part_idle = 4'b1111;
        wait_done(20000);
        check("done", done, 1);
        check("running after done", running, 0);
        check("hold after done", hold, 0);
        check("operations", op_count, 10240);
        check("operation errors", op_errors, 0);
        check("idle cycle after BIST_EN rises", first_op_cycle - en_rise_cycle, 2);
        check("idle cycle before BIST_EN falls", en_fall_cycle - last_op_cycle, 2);
        check("idle cycle before the release", release_cycle - en_fall_cycle, 2);
        check("buffer fail bits", buffer_fail, 0);
        check("fault", fault, 0);
        check("buffer accesses, port A passes only", pin_op_count, 5120);
        $display("run 1 took %0d cycles", cycle - start_cycle);

        $display("a second rising edge while running is ignored");
        op_count = 0;
        op_errors = 0;
        start_run();
        repeat (200) @(posedge clk);
        #0.5;
        start_request = 1'b0;
        repeat (4) @(posedge clk);
        #0.5;
        start_request = 1'b1;
        wait_done(20000);
        repeat (200) @(posedge clk);
        #1;
        check("one run only", op_count, 10240);
        check("idle after the run", running, 0);

        $display("run 3: a fault in one macro");
        op_count = 0;
        op_errors = 0;
        fault_address = 8'h37;
        fault_mask = 64'h0000_0020_0000_0000;
        start_run();
        wait_done(20000);
        check("fault found", buffer_fail, 2'b10);
        check("fault flag", fault, 1);
        check("operation errors", op_errors, 0);

        $display("run 4: a partition reports a fault, the buffer is clean again");
        fault_mask = 64'h0;
        part_fail = 32'h0000_0100;
        start_run();
        wait_done(20000);
        check("fail bits cleared at the start", buffer_fail, 2'b00);
        check("partition fault", fault, 1);
        part_fail = 32'h0;

        $display("reset while waiting for the engine");
        engine_idle = 1'b0;
        op_count = 0;
        start_run();
        repeat (20) @(posedge clk);
        #1 rst_n = 1'b0;
        #1;
        check("hold low in reset", hold, 0);
        check("running low in reset", running, 0);
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        engine_idle = 1'b1;
        repeat (12000) @(posedge clk);
        #1;
        check("done stays low", done, 0);
        check("no run after reset with START high", op_count, 0);

        // A reset in the middle of a pass cuts BIST_EN next to an access, which the macros forbid,
        // so this one comes in the idle cycle after BIST_EN rises.
        $display("reset just after BIST_EN rises");
        start_run();
        while (!bist_en) begin
            @(posedge clk);
        end
        #1 rst_n = 1'b0;
        #1;
        check("BIST_EN low in reset", bist_en, 0);
        check("pin BIST_EN low in reset", pin_en, 0);
        check("hold low", hold, 0);
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (12000) @(posedge clk);
        #1;
        check("done stays low after the cut run", done, 0);
        check("no operation of the cut run", op_count, 0);

        if (errors == 0) begin
            $display("top bist: PASS");
        end else begin
            $display("top bist: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
