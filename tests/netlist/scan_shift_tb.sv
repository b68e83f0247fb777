// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

    // Clocks in the order of their staggered edges
    localparam int CLOCKS = 6;
    localparam string CLOCK_NAME [CLOCKS] = '{"clk", "adc0_clk", "adc1_clk", "adc2_clk", "adc3_clk", "tck"};

    // Each tester cycle applies the inputs at 0 ns, raises the clocks one
    // nanosecond apart from 10 ns, lowers them from 35 ns and strobes at 48 ns
    localparam realtime PERIOD = 50.0;
    localparam realtime RISE = 10.0;
    localparam realtime FALL = 35.0;
    localparam realtime STROBE = 48.0;

    logic [CLOCKS-1:0] clocks = '0;

`ifdef SCAN_TOP
    localparam int PORTS = 15;

    // Domain of each chain
    localparam int CHAIN_CLOCK [PORTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 4, 5};

    logic [PORTS-1:0] scan_in = '0;
    wire  [PORTS-1:0] scan_out;
    wire              ul_valid;
    wire  [31:0]      ul_data;
    wire              tdo;

    cns_top dut (
        .clk        (clocks[0]),
        .rst_n      (1'b1),
        .adc0_clk   (clocks[1]),
        .adc0_rst_n (1'b1),
        .adc0_valid (1'b0),
        .adc0_sync  (1'b0),
        .adc0_data  (12'h000),
        .adc1_clk   (clocks[2]),
        .adc1_rst_n (1'b1),
        .adc1_valid (1'b0),
        .adc1_sync  (1'b0),
        .adc1_data  (12'h000),
        .adc2_clk   (clocks[3]),
        .adc2_rst_n (1'b1),
        .adc2_valid (1'b0),
        .adc2_sync  (1'b0),
        .adc2_data  (12'h000),
        .adc3_clk   (clocks[4]),
        .adc3_rst_n (1'b1),
        .adc3_valid (1'b0),
        .adc3_sync  (1'b0),
        .adc3_data  (12'h000),
        .dl_valid   (1'b0),
        .dl_data    (8'h00),
        .ul_valid   (ul_valid),
        .ul_data    (ul_data),
        .ul_ready   (1'b0),
        .tck        (clocks[5]),
        .tms        (1'b1),
        .tdi        (1'b0),
        .trst_n     (1'b1),
        .tdo        (tdo),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    localparam int PORTS = 2;
    localparam int CHAIN_CLOCK [PORTS] = '{0, 0};

    logic [PORTS-1:0] scan_in = '0;
    wire  [PORTS-1:0] scan_out;
    wire              out_valid;
    wire  [3:0]       out_chan;
    wire  [15:0]      out_data;
    wire              stat_ready;
    wire              stat_idle;
    wire              stat_cfg_drop;
    wire  [7:0]       bist_fail;

    // The partition has no test_mode: the top passes the raw reset in shift
    cns_part dut (
        .clk           (clocks[0]),
        .rst_n         (1'b1),
        .smp_valid     (1'b0),
        .smp_chan      (4'h0),
        .smp_absent    (1'b0),
        .smp_data      (13'h0000),
        .med_value     (13'h0000),
        .out_valid     (out_valid),
        .out_chan      (out_chan),
        .out_data      (out_data),
        .cfg_valid     (1'b0),
        .cfg_target    (2'b00),
        .cfg_addr      (8'h00),
        .cfg_data      (96'h0),
        .stat_ready    (stat_ready),
        .stat_idle     (stat_idle),
        .stat_cfg_drop (stat_cfg_drop),
        .bist_en       (1'b0),
        .bist_men      (1'b0),
        .bist_wen      (1'b0),
        .bist_port     (1'b0),
        .bist_addr     (8'h00),
        .bist_inv      (1'b0),
        .bist_chk      (1'b0),
        .bist_clr      (1'b0),
        .bist_fail     (bist_fail),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // Chain table and register probes, written from the flow's chain order
    `include "scan_chains.svh"

    localparam int CYCLES = 2 * LONGEST + 64;
    localparam int ORDER_CYCLES = 64;
    localparam int ERROR_LIMIT = 20;

    bit          pattern [CHAINS][CYCLES];
    int          rising [CHAINS];
    int          latency [CHAINS];
    int          strobe_errors [CHAINS];
    int          order_errors [CHAINS];
    int          compared [CHAINS];
    int          errors = 0;
    logic [LONGEST:1] clock_seen [CHAINS][CLOCKS + 1];

    function automatic void report_error(string message);
        errors++;
        if (errors <= ERROR_LIMIT)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    // Run one tester cycle, sampling every register's clock pin before the
    // rising edges and after each of them
    task automatic tester_cycle(input int cycle, input bit sample_clocks);
        for (int c = 0; c < CHAINS; c++)
            scan_in[c] = pattern[c][cycle];
        #(RISE - 0.5);
        if (sample_clocks)
            for (int c = 0; c < CHAINS; c++)
                clock_seen[c][0] = probe_clock[c];
        #0.5;
        for (int k = 0; k < CLOCKS; k++) begin
            clocks[k] = 1'b1;
            #0.5;
            if (sample_clocks)
                for (int c = 0; c < CHAINS; c++)
                    clock_seen[c][k + 1] = probe_clock[c];
            #0.5;
        end
        #(FALL - RISE - CLOCKS);
        for (int k = 0; k < CLOCKS; k++) begin
            clocks[k] = 1'b0;
            #1.0;
        end
        #(STROBE - FALL - CLOCKS);
    endtask

    // Find each register's clock and edge from its pin: a rising-edge register's
    // pin rises with its clock and no other, a falling-edge one's falls with it
    task automatic check_domains();
        for (int c = 0; c < CHAINS; c++) begin
            rising[c] = 0;
            for (int p = 1; p <= LENGTH[c]; p++) begin
                int domain;
                logic idle;
                bit single;
                idle = clock_seen[c][0][p];
                domain = -1;
                for (int k = 0; k < CLOCKS; k++)
                    if (domain < 0 && clock_seen[c][k + 1][p] !== idle)
                        domain = k;
                single = !$isunknown(idle) && domain >= 0;
                for (int k = 0; k < CLOCKS; k++)
                    if (clock_seen[c][k + 1][p] !== (k >= domain ? !idle : idle))
                        single = 1'b0;
                if (!single) begin
                    report_error($sformatf("chain scan_in[%0d] position %0d: clock pin follows no single clock", c, p));
                    order_errors[c]++;
                    continue;
                end
                if (domain != CHAIN_CLOCK[c]) begin
                    report_error($sformatf("chain scan_in[%0d] position %0d: clocked by %s, chain belongs to %s",
                        c, p, CLOCK_NAME[domain], CLOCK_NAME[CHAIN_CLOCK[c]]));
                    order_errors[c]++;
                end
                if (idle == 1'b0) begin
                    if (rising[c] != p - 1) begin
                        report_error($sformatf("chain scan_in[%0d] position %0d: rising-edge register behind a falling-edge one", c, p));
                        order_errors[c]++;
                    end
                    rising[c] = p;
                end
            end

            // A falling-edge register takes the bit in the cycle its rising-edge predecessor did
            latency[c] = LENGTH[c] - ((rising[c] > 0 && rising[c] < LENGTH[c]) ? 1 : 0);
            $display("chain scan_in[%0d] (%s): %0d registers, %0d on the falling edge, arrival after %0d cycles",
                c, CLOCK_NAME[CHAIN_CLOCK[c]], LENGTH[c], LENGTH[c] - rising[c], latency[c]);
        end
    endtask

    // Compare every register with the bit shifted into its position
    task automatic check_order(input int cycle);
        for (int c = 0; c < CHAINS; c++) begin
            for (int p = 1; p <= LENGTH[c]; p++) begin
                int source;
                source = cycle - p + 1 + ((p > rising[c] && rising[c] > 0) ? 1 : 0);
                if (probe_q[c][p] !== pattern[c][source]) begin
                    order_errors[c]++;
                    report_error($sformatf("chain scan_in[%0d] position %0d holds %b after cycle %0d, expected %b",
                        c, p, probe_q[c][p], cycle, pattern[c][source]));
                end
            end
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int c = 0; c < CHAINS; c++)
            for (int i = 0; i < CYCLES; i++)
                pattern[c][i] = 1'($urandom);
        $display("scan shift: %0d chains, longest %0d, %0d cycles of %0.0f ns, seed %0d", CHAINS, LONGEST, CYCLES, PERIOD, seed);
        if (CHAINS != PORTS)
            report_error($sformatf("%0d chains in the table, %0d scan ports", CHAINS, PORTS));

        // Settle the clock gates' latches, then find every register's clock
        #(PERIOD - STROBE);
        tester_cycle(0, 1'b1);
        check_domains();

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (cycle > 0)
                tester_cycle(cycle, 1'b0);

            // Strobe every chain's output once the first bit can have arrived
            for (int c = 0; c < CHAINS; c++) begin
                if (cycle >= latency[c] - 1) begin
                    compared[c]++;
                    if (scan_out[c] !== pattern[c][cycle - latency[c] + 1]) begin
                        strobe_errors[c]++;
                        report_error($sformatf("scan_out[%0d] is %b in cycle %0d, expected bit %0d of the pattern, %b",
                            c, scan_out[c], cycle, cycle - latency[c] + 1, pattern[c][cycle - latency[c] + 1]));
                    end
                end
            end
            if (cycle >= CYCLES - ORDER_CYCLES)
                check_order(cycle);
            if ((cycle + 1) % 1000 == 0)
                $display("cycle %0d of %0d, %0d errors", cycle + 1, CYCLES, errors);
            #(PERIOD - STROBE);
        end

        // Summary
        for (int c = 0; c < CHAINS; c++)
            $display("chain scan_in[%0d]: %0d bits strobed with %0d wrong, register order over %0d cycles with %0d wrong",
                c, compared[c], strobe_errors[c], ORDER_CYCLES, order_errors[c]);
        if (errors == 0) begin
            $display("scan shift: PASS, %0d chains", CHAINS);
            $finish;
        end else begin
            $display("scan shift: FAIL, %0d errors", errors);
            $fatal(1, "scan shift failed");
        end
    end

endmodule
