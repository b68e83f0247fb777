// Test access port

`timescale 1ns / 1ps

module top_tap_tb;

    logic        tck = 1'b0;
    logic        trst_n = 1'b1;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic        tap_rst_n;
    logic        start;
    logic        bist_done = 1'b0;
    logic        bist_running = 1'b0;
    logic [33:0] bist_fail = 34'h0;

    int errors = 0;

    always #50 tck = ~tck;

    reset_sync u_reset (
        .clk       (tck),
        .rst_n     (trst_n),
        .test_mode (1'b0),
        .rst_n_out (tap_rst_n)
    );

    tap_controller u_tap (
        .tck          (tck),
        .rst_n        (tap_rst_n),
        .scan_en      (1'b0),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .start        (start),
        .bist_done    (bist_done),
        .bist_running (bist_running),
        .bist_fail    (bist_fail)
    );

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
        if (got !== want) begin
            $display("ERROR %s: got %0h, expected %0h", what, got, want);
            errors++;
        end
    endtask

    // Track the state from the pins, the way the standard defines it
    typedef enum int {TLR, RTI, SELDR, CAPDR, SHDR, EX1DR, PDR, EX2DR, UPDR,
                      SELIR, CAPIR, SHIR, EX1IR, PIR, EX2IR, UPIR} state_t;
    state_t model = TLR;

    function automatic state_t next_state(state_t s, logic m);
        case (s)
            TLR:   return m ? TLR : RTI;
            RTI:   return m ? SELDR : RTI;
            SELDR: return m ? SELIR : CAPDR;
            CAPDR: return m ? EX1DR : SHDR;
            SHDR:  return m ? EX1DR : SHDR;
            EX1DR: return m ? UPDR : PDR;
            PDR:   return m ? EX2DR : PDR;
            EX2DR: return m ? UPDR : SHDR;
            UPDR:  return m ? SELDR : RTI;
            SELIR: return m ? TLR : CAPIR;
            CAPIR: return m ? EX1IR : SHIR;
            SHIR:  return m ? EX1IR : SHIR;
            EX1IR: return m ? UPIR : PIR;
            PIR:   return m ? EX2IR : PIR;
            EX2IR: return m ? UPIR : SHIR;
            default: return m ? SELDR : RTI;
        endcase
    endfunction

    // Check TDO: low outside the shift states, and changing on falling edges only
    always @(posedge tck) begin
        if (tap_rst_n && model != SHDR && model != SHIR && tdo !== 1'b0) begin
            $display("ERROR tdo high outside a shift state (%s)", model.name());
            errors++;
        end
        model <= tap_rst_n ? next_state(model, tms) : TLR;
    end

    always @(tdo) begin
        if (tck && $time > 0) begin
            $display("ERROR tdo changed while tck is high at %0t", $time);
            errors++;
        end
    end

    // Drive TMS and TDI after the falling edge, sample TDO before the rising edge
    task automatic clock(input logic m, input logic d, output logic out);
        @(negedge tck);
        #10;
        tms = m;
        tdi = d;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic clock_tms(input logic m);
        logic unused;
        clock(m, 1'b0, unused);
    endtask

    task automatic reset_by_tms;
        for (int i = 0; i < 5; i++) begin
            clock_tms(1'b1);
        end
        clock_tms(1'b0);
    endtask

    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        logic bit_out;
        clock_tms(1'b1);
        clock_tms(1'b1);
        clock_tms(1'b0);
        clock_tms(1'b0);
        for (int i = 0; i < 4; i++) begin
            clock(i == 3, value[i], bit_out);
            captured[i] = bit_out;
        end
        clock_tms(1'b1);
        clock_tms(1'b0);
        #1;
    endtask

    task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
        logic bit_out;
        captured = '0;
        clock_tms(1'b1);
        clock_tms(1'b0);
        clock_tms(1'b0);
        for (int i = 0; i < length; i++) begin
            clock(i == length - 1, value[i], bit_out);
            captured[i] = bit_out;
        end
        clock_tms(1'b1);
        clock_tms(1'b0);
        #1;
    endtask

    // BIST status read back to back across a run
    typedef enum int {SAME_CYCLE, DONE_FIRST, RUNNING_FIRST} order_t;

    real         core_period = 6.666;
    realtime     read_time [$];
    logic [35:0] read_value [$];
    realtime     end_time [$];
    logic [33:0] end_fail [$];
    event        first_capture;

    // Wait for a time
    task automatic wait_until(input realtime at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    // Read BIST_STATUS back to back, from Run-Test/Idle, with one more
    // Run-Test/Idle cycle between reads if asked
    task automatic read_loop(input int reads, input bit via_idle);
        logic        bit_out;
        logic [35:0] value;

        for (int r = 0; r < reads; r++) begin
            if (via_idle && r > 0)
                clock_tms(1'b0);
            clock_tms(1'b1);
            clock_tms(1'b0);

            // Capture on this edge
            clock_tms(1'b0);
            read_time.push_back($realtime);
            if (r == 0)
                -> first_capture;

            for (int i = 0; i < 36; i++) begin
                clock(i == 35, 1'b0, bit_out);
                value[i] = bit_out;
            end
            clock_tms(1'b1);
            read_value.push_back(value);
        end
        clock_tms(1'b0);
    endtask

    // Change done and running around a tck edge
    // The core changes both in one cycle. Each crosses its own synchronizer
    // bit, so the two other orders put one of them a tck edge ahead.
    task automatic flags_change(input realtime edge_time, input order_t order, input real lead,
                                input logic done_value, input logic running_value);
        case (order)
            SAME_CYCLE: begin
                wait_until(edge_time - lead);
                bist_done = done_value;
                bist_running = running_value;
            end
            DONE_FIRST: begin
                wait_until(edge_time - core_period / 2.0);
                bist_done = done_value;
                wait_until(edge_time + core_period / 2.0);
                bist_running = running_value;
            end
            default: begin
                wait_until(edge_time - core_period / 2.0);
                bist_running = running_value;
                wait_until(edge_time + core_period / 2.0);
                bist_done = done_value;
            end
        endcase
    endtask

    // Run BIST in the core between two tck edges
    // The fail bits clear as the run starts and reach their final value 16
    // core cycles before the run ends, as the sequencer drains them.
    task automatic core_run(input realtime start_edge, input realtime end_edge, input order_t order,
                            input real lead, input logic [33:0] fail);
        realtime first_change;

        first_change = (order == SAME_CYCLE) ? start_edge - lead : start_edge - core_period / 2.0;
        wait_until(first_change);
        bist_fail = 34'h0;
        flags_change(start_edge, order, lead, 1'b0, 1'b1);

        first_change = (order == SAME_CYCLE) ? end_edge - lead : end_edge - core_period / 2.0;
        wait_until(first_change - 16.0 * core_period);
        bist_fail = fail;
        flags_change(end_edge, order, lead, 1'b1, 1'b0);
        end_time.push_back(order == RUNNING_FIRST ? end_edge + core_period / 2.0 : first_change);
        end_fail.push_back(fail);
    endtask

    // Check every read against the runs that ended before its capture
    task automatic check_reads(input string setting, input int offset, output int done_reads);
        int latest;
        int after_end;

        done_reads = 0;
        after_end = 0;
        foreach (read_value[r]) begin
            logic [35:0] value;
            value = read_value[r];
            latest = -1;
            foreach (end_time[k]) begin
                if (end_time[k] < read_time[r])
                    latest = k;
            end
            if (value[0] && value[1]) begin
                $display("ERROR BIST status, %s, offset %0d: read %0d at %0t shows done 1 with running 1",
                         setting, offset, r, read_time[r]);
                errors++;
            end else if (value[0]) begin
                done_reads++;
                if (latest < 0) begin
                    $display("ERROR BIST status, %s, offset %0d: read %0d at %0t shows done before any run ended",
                             setting, offset, r, read_time[r]);
                    errors++;
                end else if (value[35:2] !== end_fail[latest]) begin
                    $display("ERROR BIST status, %s, offset %0d: read %0d at %0t shows done 1, running 0, fail bits %h, expected %h",
                             setting, offset, r, read_time[r], value[35:2], end_fail[latest]);
                    errors++;
                end
                if (latest == end_time.size() - 1)
                    after_end++;
            end
        end

        // A run whose end no read shows checks nothing
        if (after_end == 0) begin
            $display("ERROR BIST status, %s, offset %0d: no read shows the end of the run", setting, offset);
            errors++;
        end
    endtask

    // One run read back to back, its end at a given tck offset in the reads
    task automatic status_run(input string setting, input int offset, input bit via_idle, input order_t order,
                              input real lead, input logic [33:0] fail, output int done_reads);
        int      length;
        int      start_offset;
        int      end_offset;
        realtime origin;

        length = via_idle ? 41 : 40;
        start_offset = length + offset;
        end_offset = start_offset + 2 * length + 7;
        read_time.delete();
        read_value.delete();
        fork
            read_loop(end_offset / length + 4, via_idle);
            begin
                @(first_capture);
                origin = $realtime;
                core_run(origin + 100.0 * start_offset, origin + 100.0 * end_offset, order, lead, fail);
            end
        join
        check_reads(setting, offset, done_reads);
    endtask

    initial begin
        #100000000;
        $display("top tap: FAIL, watchdog");
        $finish;
    end

    initial begin
        logic [3:0]  ir_out;
        logic [63:0] dr_out;

        #1 trst_n = 1'b0;
        #330 trst_n = 1'b1;
        repeat (3) @(posedge tck);
        clock_tms(1'b0);

        $display("IDCODE after reset");
        shift_dr(32, 64'h0, dr_out);
        check("idcode", dr_out[31:0], 32'h1C5E_0001);

        $display("instruction capture");
        shift_ir(4'b1111, ir_out);
        check("instruction capture", ir_out, 4'b0001);

        $display("bypass");
        shift_dr(8, 64'hA5, dr_out);
        check("bypass shift", dr_out[7:0], 8'h4A);
        shift_ir(4'b0101, ir_out);
        shift_dr(8, 64'h3C, dr_out);
        check("unused code bypass", dr_out[7:0], 8'h78);

        $display("BIST control");
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'h1, dr_out);
        check("start written", start, 1);
        check("start captured before", dr_out[0], 0);
        shift_dr(1, 64'h1, dr_out);
        check("start read back", dr_out[0], 1);
        shift_dr(1, 64'h0, dr_out);
        check("start cleared", start, 0);

        $display("BIST status");
        shift_ir(4'b1001, ir_out);
        bist_running = 1'b1;
        bist_fail = 34'h2_AAAA_5555;
        repeat (4) @(posedge tck);
        shift_dr(36, 64'h0, dr_out);
        check("running", dr_out[1:0], 2'b10);
        check("fail bits before done", dr_out[35:2], 34'h0);
        bist_running = 1'b0;
        bist_done = 1'b1;
        repeat (4) @(posedge tck);
        shift_dr(36, 64'h0, dr_out);
        check("done", dr_out[1:0], 2'b01);
        check("fail bits", dr_out[35:2], 34'h2_AAAA_5555);
        bist_fail = 34'h1_0000_0001;
        repeat (4) @(posedge tck);
        shift_dr(36, 64'h0, dr_out);
        check("fail bits held while done", dr_out[35:2], 34'h2_AAAA_5555);

        $display("reset by TMS");
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'h1, dr_out);
        check("start set", start, 1);
        reset_by_tms();
        #1;
        check("start cleared by reset", start, 0);
        shift_dr(32, 64'h0, dr_out);
        check("IDCODE after reset", dr_out[31:0], 32'h1C5E_0001);

        $display("TAP reset keeps the result readable");
        shift_ir(4'b1000, ir_out);
        shift_dr(1, 64'h1, dr_out);
        #20 tms = 1'b1;
        trst_n = 1'b0;
        #200 trst_n = 1'b1;
        check("start cleared by TRST", start, 0);
        repeat (3) @(posedge tck);
        clock_tms(1'b1);
        clock_tms(1'b0);
        shift_ir(4'b1001, ir_out);
        shift_dr(36, 64'h0, dr_out);
        check("done after TRST", dr_out[1:0], 2'b01);
        check("fail bits recaptured after TRST", dr_out[35:2], 34'h1_0000_0001);


        // BIST status read back to back across the end of a run
        // Each offset runs twice, the first run after trst_n and a second
        // with every fail bit changed.
        end_time.push_back($realtime);
        end_fail.push_back(bist_fail);
        for (int via_idle = 0; via_idle < 2; via_idle++) begin
            for (int setting = 0; setting < 5; setting++) begin
                order_t order;
                real    lead;
                string  name;
                int     reads_total;
                int     runs;
                int     first_errors;

                order = (setting < 3) ? SAME_CYCLE : (setting == 3) ? DONE_FIRST : RUNNING_FIRST;
                reads_total = 0;
                runs = 0;
                first_errors = errors;
                for (int offset = 0; offset < 48; offset++) begin
                    logic [33:0] fail;
                    int          done_reads;

                    core_period = offset[0] ? 7.518 : 6.666;
                    lead = (setting == 0) ? core_period / 2.0 : (setting == 1) ? 50.0 : 100.0 - core_period / 2.0;
                    name = $sformatf("%0d tck a read, %s", via_idle ? 41 : 40,
                                     (setting == 0) ? "done and running half a core cycle before a tck edge" :
                                     (setting == 1) ? "done and running 50 ns before a tck edge" :
                                     (setting == 2) ? "done and running half a core cycle after a tck edge" :
                                     (setting == 3) ? "done a tck edge ahead of running" : "running a tck edge ahead of done");

                    // Reset the TAP, after power-up or after a finished run
                    #20 tms = 1'b1;
                    if (offset[1]) begin
                        bist_done = 1'b0;
                        bist_running = 1'b0;
                        bist_fail = 34'h0;
                        end_time.delete();
                        end_fail.delete();
                    end
                    trst_n = 1'b0;
                    #200 trst_n = 1'b1;
                    repeat (3) @(posedge tck);
                    clock_tms(1'b1);
                    clock_tms(1'b0);
                    shift_ir(4'b1001, ir_out);

                    // Run with fail bits unlike the last, then with every bit changed
                    fail = 34'h1_2345_6789 ^ (34'(offset) * 34'h0_0101_0101);
                    if (end_fail.size() > 0 && fail == end_fail[$])
                        fail = ~fail;
                    status_run(name, offset, via_idle, order, lead, fail, done_reads);
                    reads_total += done_reads;
                    status_run(name, 47 - offset, via_idle, order, lead, ~fail, done_reads);
                    reads_total += done_reads;
                    runs += 2;
                end
                $display("BIST status, %s: %0d runs, %0d reads with done, %0d errors", name, runs, reads_total, errors - first_errors);
            end
        end

        if (errors == 0) begin
            $display("top tap: PASS");
        end else begin
            $display("top tap: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
