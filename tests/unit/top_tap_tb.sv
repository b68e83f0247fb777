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

    initial begin
        #1000000;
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

        if (errors == 0) begin
            $display("top tap: PASS");
        end else begin
            $display("top tap: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
