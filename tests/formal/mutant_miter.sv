// Top against its mutant copy

module mutant_miter #(
    parameter int MUTANT = 20
) (
    input  logic        clk,
    input  logic        reset_request,
    input  logic        adc0_clk,
    input  logic        adc0_rst_n,
    input  logic        adc0_valid,
    input  logic        adc0_sync,
    input  logic [11:0] adc0_data,
    input  logic        adc1_clk,
    input  logic        adc1_rst_n,
    input  logic        adc1_valid,
    input  logic        adc1_sync,
    input  logic [11:0] adc1_data,
    input  logic        adc2_clk,
    input  logic        adc2_rst_n,
    input  logic        adc2_valid,
    input  logic        adc2_sync,
    input  logic [11:0] adc2_data,
    input  logic        adc3_clk,
    input  logic        adc3_rst_n,
    input  logic        adc3_valid,
    input  logic        adc3_sync,
    input  logic [11:0] adc3_data,
    input  logic        dl_valid,
    input  logic [7:0]  dl_data,
    input  logic        ul_ready,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [14:0] scan_in
);

    // Drive rst_n from a register, so that it changes just after a clock edge.
    // A reset that falls later in the cycle has the same effect, because no
    // register samples between the edge and the fall.
    logic       rst_n = 1'b0;
    logic [2:0] reset_edges = 3'd0;

    always_ff @(posedge clk) begin
        rst_n <= reset_request;
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            reset_edges <= 3'd0;
        end else if (reset_edges != 3'd7) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    // Hold rst_n low for eight clock edges, within the 64 ns minimum
    // (interface, Clocks and resets)
    always_comb begin
        if (!rst_n && reset_edges != 3'd7) begin
            assume (!reset_request);
        end
    end

    // Run in the functional or BIST mode, test_mode and scan_en at 0
    // (specification, Levels, clocks and modes)
    always_comb begin
        assume (!test_mode);
        assume (!scan_en);
    end

    // Both copies see the same ports
    logic        gold_ul_valid;
    logic [31:0] gold_ul_data;
    logic        gold_tdo;
    logic [14:0] gold_scan_out;
    logic        mutant_ul_valid;
    logic [31:0] mutant_ul_data;
    logic        mutant_tdo;
    logic [14:0] mutant_scan_out;

    cns_top u_gold (
        .ul_valid (gold_ul_valid),
        .ul_data  (gold_ul_data),
        .tdo      (gold_tdo),
        .scan_out (gold_scan_out),
        .*
    );

    cns_top_mutant u_mutant (
        .ul_valid (mutant_ul_valid),
        .ul_data  (mutant_ul_data),
        .tdo      (mutant_tdo),
        .scan_out (mutant_scan_out),
        .*
    );

    // Compare every output in every cycle
    always_comb begin
        assert (mutant_ul_valid == gold_ul_valid);
        assert (mutant_ul_data == gold_ul_data);
        assert (mutant_tdo == gold_tdo);
        assert (mutant_scan_out == gold_scan_out);
    end

    // Compare the mutated register out of reset
    if (MUTANT == 20) begin : g_stat_ready
        always_comb begin
            if (u_gold.core_rst_n) begin
                assert (u_mutant.stat_ready == u_gold.stat_ready);
            end
        end

        // Keep each partition's stat_ready low in reset, since it rises only when the
        // memory clear after reset has finished (specification, Partition)
        always_comb begin
            if (!u_gold.part_rst_n) begin
                assume (u_gold.part_stat_ready == 4'b0000);
            end
        end
    end

    // Invariants of the gold copy that bound the mutant's idle term. Idle differs
    // only while dispatch is busy and no half is held, which is steps 61 to 63 of a
    // frame, and partition 0 is then still busy with the frame's last slots, so the
    // BIST sequencer's quiet term is the same in both copies.
    if (MUTANT == 23) begin : g_dispatch_busy
        logic        busy;
        logic [5:0]  step;
        logic        dispatch_half;
        logic        smp_valid;
        logic [1:0]  full;
        logic [1:0]  frame_ready;
        logic        fill_half;
        logic        frame_open;
        logic        holding;
        logic [1:0]  median_state;
        logic        median_half;
        logic        result_valid;
        logic        result_half;
        logic        part_reset;
        logic [16:1] slot_phase;
        logic        part_idle;
        logic        stat_idle;

        assign busy          = u_gold.u_frame_path.u_dispatch.busy;
        assign step          = u_gold.u_frame_path.u_dispatch.step;
        assign dispatch_half = u_gold.u_frame_path.u_dispatch.frame_half;
        assign smp_valid     = u_gold.u_frame_path.u_dispatch.smp_valid;
        assign full          = u_gold.u_frame_path.u_assembler.full;
        assign frame_ready   = u_gold.u_frame_path.u_assembler.frame_ready;
        assign fill_half     = u_gold.u_frame_path.u_assembler.fill_half;
        assign frame_open    = u_gold.u_frame_path.u_assembler.frame_open;
        assign holding       = u_gold.u_frame_path.u_assembler.holding;
        assign median_state  = u_gold.u_frame_path.u_median.state;
        assign median_half   = u_gold.u_frame_path.u_median.half;
        assign result_valid  = u_gold.u_frame_path.u_median.result_valid;
        assign result_half   = u_gold.u_frame_path.u_median.result_half;
        assign part_reset    = u_gold.part_reset;
        assign slot_phase    = u_gold.u_part0.u_sequencer.slot_phase;
        assign part_idle     = u_gold.u_part0.u_sequencer.stat_idle;
        assign stat_idle     = u_gold.stat_idle[0];

        // Halves in the assembler
        always_comb begin
            for (int h = 0; h < 2; h++) begin
                assert (!frame_ready[h] || full[h]);
            end
            assert (!frame_open || !full[fill_half]);
        end

        // Half under search and the result waiting for dispatch
        always_comb begin
            if (median_state != 2'd0) begin
                assert (full[median_half] && !frame_ready[median_half] && !result_valid);
            end
            if (result_valid) begin
                assert (full[result_half] && !frame_ready[result_half] && median_half != result_half);
            end
        end

        // Half in dispatch, up to its release at step 60
        always_comb begin
            if (busy && step <= 6'd60) begin
                assert (full[dispatch_half] && !frame_ready[dispatch_half]);
                assert (median_state == 2'd0 || median_half != dispatch_half);
                assert (!result_valid || result_half != dispatch_half);
            end
        end

        // Slots of the frame in partition 0's pipeline
        always_comb begin
            assert (part_reset || !busy);
            if (busy && step >= 6'd1) begin
                assert (smp_valid == (step[1:0] == 2'd1));
            end
            for (int k = 1; k <= 16; k++) begin
                if (busy && step >= 6'(k + 1)) begin
                    assert (slot_phase[k] == (2'(step - 6'(k + 1)) == 2'd0));
                end
            end
            if (busy && step >= 6'd3) begin
                assert (!part_idle);
            end
            if (busy && step >= 6'd4) begin
                assert (!stat_idle);
            end
        end

        // Busy with no half held leaves partition 0 busy
        always_comb begin
            assert (!busy || holding || !stat_idle);
        end
    end

    if (MUTANT == 107) begin : g_cmd_valid
        always_comb begin
            if (u_gold.core_rst_n) begin
                assert (u_mutant.u_downlink_decoder.cmd_valid == u_gold.u_downlink_decoder.cmd_valid);
            end
        end
    end

endmodule
