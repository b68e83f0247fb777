// Four-state reset check of the top

`timescale 1ns / 1ps

module reset_check_tb;

    localparam realtime CLK_HALF = 3.759;
    localparam realtime ADC_HALF = 7.8125;
    localparam realtime TCK_HALF = 50.0;

    // Minimum reset lengths
    localparam realtime CORE_RESET = 64.0;
    localparam realtime TAP_RESET = 200.0;

    localparam int SETTLE_CYCLES = 600;
    localparam logic [31:0] IDCODE = 32'h1C5E_0001;
    localparam int ERROR_LIMIT = 20;

    logic        clk = 1'b0;
    logic [3:0]  adc_clk = '0;
    logic        tck = 1'b0;
    logic        rst_n = 1'b1;
    logic [3:0]  adc_rst_n = '1;
    logic        trst_n = 1'b1;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    wire         tdo;
    wire         ul_valid;
    wire  [31:0] ul_data;
    wire  [14:0] scan_out;

    bit  checking = 1'b0;
    int  errors = 0;
    int  samples = 0;
    int  valid_words = 0;

    // Clocks run from the start, at unrelated phases
    initial #1.3 forever #(CLK_HALF) clk = ~clk;
    initial #2.9 forever #(ADC_HALF) adc_clk[0] = ~adc_clk[0];
    initial #4.1 forever #(ADC_HALF) adc_clk[1] = ~adc_clk[1];
    initial #5.7 forever #(ADC_HALF) adc_clk[2] = ~adc_clk[2];
    initial #6.6 forever #(ADC_HALF) adc_clk[3] = ~adc_clk[3];
    initial #17.0 forever #(TCK_HALF) tck = ~tck;

    // The receiver holds off, so a valid word would stay on the port
    cns_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc0_clk   (adc_clk[0]),
        .adc0_rst_n (adc_rst_n[0]),
        .adc0_valid (1'b0),
        .adc0_sync  (1'b0),
        .adc0_data  (12'h000),
        .adc1_clk   (adc_clk[1]),
        .adc1_rst_n (adc_rst_n[1]),
        .adc1_valid (1'b0),
        .adc1_sync  (1'b0),
        .adc1_data  (12'h000),
        .adc2_clk   (adc_clk[2]),
        .adc2_rst_n (adc_rst_n[2]),
        .adc2_valid (1'b0),
        .adc2_sync  (1'b0),
        .adc2_data  (12'h000),
        .adc3_clk   (adc_clk[3]),
        .adc3_rst_n (adc_rst_n[3]),
        .adc3_valid (1'b0),
        .adc3_sync  (1'b0),
        .adc3_data  (12'h000),
        .dl_valid   (1'b0),
        .dl_data    (8'h00),
        .ul_valid   (ul_valid),
        .ul_data    (ul_data),
        .ul_ready   (1'b0),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (15'h0000),
        .scan_out   (scan_out)
    );

    function automatic void report_error(string message);
        errors++;
        if (errors <= ERROR_LIMIT)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // Every control output is known, and the uplink word too while it is valid
    // The scan outputs are left out. In the layout netlists each carries the
    // last register of its chain, and four chains end on data registers that
    // have no reset (frame queue and FIFO words), so they stay unknown until
    // written, as they should. The scan shift simulation checks them.
    function automatic void check_outputs();
        samples++;
        if ($isunknown(ul_valid))
            report_error("ul_valid is unknown");
        if (ul_valid === 1'b1) begin
            valid_words++;
            if ($isunknown(ul_data))
                report_error($sformatf("ul_data is %h while ul_valid is high", ul_data));
        end
        if ($isunknown(tdo))
            report_error("tdo is unknown");
    endfunction

    always @(clk or tck or ul_valid or ul_data or tdo)
        if (checking)
            check_outputs();

    // One TAP cycle: drive on the falling edge, sample tdo on the rising edge
    task automatic tap_step(input logic mode, input logic data, output logic out);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    initial begin
        logic [31:0] idcode;
        logic        out;
        realtime     asserted;

        // Assertions judge no state before the first reset
        $assertoff(0, dut);
        $display("reset check: all registers start unknown");

        // Before any reset the uplink's valid must still be unknown, or the
        // simulation did not start from X
        #49.0;
        if (!$isunknown(ul_valid))
            report_error($sformatf("ul_valid is %b before any reset, so the run did not start from unknown registers", ul_valid));
        else
            $display("before reset: ul_valid %b, tdo %b", ul_valid, tdo);

        // Assert every reset together, each for its minimum length
        #1.0;
        rst_n = 1'b0;
        adc_rst_n = '0;
        trst_n = 1'b0;
        asserted = $realtime;
        $asserton(0, dut);
        $display("resets asserted at %0.1f ns", asserted);

        // Outputs must be known once the resets have taken effect
        #1.0;
        checking = 1'b1;
        check_outputs();
        #(CORE_RESET - 1.0);
        rst_n = 1'b1;
        adc_rst_n = '1;
        $display("rst_n and adc0_rst_n to adc3_rst_n released at %0.1f ns", $realtime);
        #(TAP_RESET - CORE_RESET);
        trst_n = 1'b1;
        $display("trst_n released at %0.1f ns", $realtime);

        // Run through the synchronizers and the partitions' memory clear
        repeat (SETTLE_CYCLES) @(posedge clk);
        $display("%0d core cycles after the release at %0.1f ns, %0d errors", SETTLE_CYCLES, $realtime, errors);

        // Read IDCODE from Test-Logic-Reset, so tdo leaves 0
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 32; i++) begin
            tap_step(i == 31, 1'b0, out);
            idcode[i] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        if (idcode !== IDCODE)
            report_error($sformatf("IDCODE reads %h, expected %h", idcode, IDCODE));
        else
            $display("IDCODE %h at %0.1f ns", idcode, $realtime);
        repeat (20) @(posedge clk);
        check_outputs();

        $display("reset check: %0d output samples from %0.1f ns to %0.1f ns, %0d with ul_valid high",
            samples, asserted + 1.0, $realtime, valid_words);
        if (errors == 0) begin
            $display("reset check: PASS, no output unknown during or after reset");
            $finish;
        end else begin
            $display("reset check: FAIL, %0d errors", errors);
            $fatal(1, "reset check failed");
        end
    end

endmodule
