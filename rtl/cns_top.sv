// Coherent-noise subtraction engine top

module cns_top (
    input  logic        clk,
    input  logic        rst_n,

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

    output logic        ul_valid,
    output logic [31:0] ul_data,
    input  logic        ul_ready,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    output logic        tdo,

    input  logic        test_mode,
    input  logic        scan_en,
    // Bits 14 to 8 feed the top's own chains, which are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [14:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [14:0] scan_out
);

    // Resets
    logic core_rst_n;
    logic tap_rst_n;
    logic part_reset;
    logic part_rst_n;

    // Frame path
    logic              run;
    logic [12:0]       med_thr;
    logic [6:0]        med_min;
    logic [63:0]       mask;
    logic              ped_write;
    logic [5:0]        ped_index;
    logic [11:0]       ped_value;
    logic              hold;
    logic              parts_ready;
    logic              engine_idle;
    logic              smp_valid;
    logic [3:0]        smp_chan;
    logic [3:0]        smp_absent;
    logic [3:0][12:0]  smp_data;
    logic [12:0]       med_value;
    logic              info_valid;
    logic [15:0]       info_frame;
    logic [3:0]        info_absent;
    logic              info_fallback;
    logic [6:0]        info_candidates;
    logic [12:0]       info_median;

    // Downlink and configuration
    logic              cmd_valid;
    logic [1:0]        cmd_opcode;
    logic [15:0]       cmd_address;
    logic [95:0]       cmd_data;
    logic              opcode_error;
    logic [3:0]        cfg_valid;
    logic [1:0]        cfg_target;
    logic [7:0]        cfg_addr;
    logic [95:0]       cfg_data;
    logic [5:0]        frames_dropped;
    logic [5:0]        writes_dropped;
    logic [5:0]        downlink_errors;

    // Partition configuration registers
    logic [3:0]        part_cfg_valid;
    logic [3:0][1:0]   part_cfg_target;
    logic [3:0][7:0]   part_cfg_addr;
    logic [3:0][95:0]  part_cfg_data;

    // Partition outputs and their boundary registers
    logic [3:0]        part_out_valid;
    logic [3:0][3:0]   part_out_chan;
    logic [3:0][15:0]  part_out_data;
    logic [3:0]        part_stat_ready;
    logic [3:0]        part_stat_idle;
    logic [3:0]        part_stat_cfg_drop;
    logic [3:0][7:0]   part_bist_fail;
    logic              slot_valid;
    logic [3:0]        slot_chan;
    logic [3:0][15:0]  slot_data;
    logic [3:0]        stat_ready;
    logic [3:0]        stat_idle;
    logic [3:0]        stat_cfg_drop;
    logic [31:0]       part_fail;

    // Output buffer and uplink
    logic              frame_admit;
    logic              frame_drop;
    logic              head_valid;
    logic [15:0]       head_frame;
    logic [3:0]        head_absent;
    logic              head_fallback;
    logic [6:0]        head_candidates;
    logic [12:0]       head_median;
    logic              head_pop;
    logic              obuf_men;
    logic              obuf_wen;
    logic              obuf_ren;
    logic [7:0]        obuf_addr;
    logic [63:0]       obuf_din;
    logic [63:0]       obuf_dout;
    logic              entry_valid;
    logic [63:0]       entry_data;
    logic              entry_take;
    logic              output_free;
    logic              buffer_empty;
    logic              framer_idle;

    // BIST
    logic              bist_start;
    logic              bist_en;
    logic              bist_men;
    logic              bist_wen;
    logic              bist_port;
    logic [7:0]        bist_addr;
    logic              bist_inv;
    logic              bist_chk;
    logic              bist_clr;
    logic              bist_done;
    logic              bist_running;
    logic              bist_fault;
    logic [33:0]       bist_fail;
    logic              obuf_bist_en;
    logic              obuf_bist_men;
    logic              obuf_bist_wen;
    logic              obuf_bist_ren;
    logic [7:0]        obuf_bist_addr;
    logic [31:0]       obuf_bist_din;
    logic              obuf_bist_capture;
    logic [1:0]        obuf_fail;

    // Synchronize the core and TAP resets
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_tap_reset (
        .clk       (tck),
        .rst_n     (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    // Release all partitions from one register
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            part_reset <= 1'b0;
        end else begin
            part_reset <= 1'b1;
        end
    end

    // In test mode the raw reset passes, so that no shifted value resets a partition
    assign part_rst_n = test_mode ? rst_n : part_reset;

    // ADC ports, frame assembly, median and dispatch
    frame_path u_frame_path (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .rst_n_raw       (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .adc_clk         ({adc3_clk, adc2_clk, adc1_clk, adc0_clk}),
        .adc_rst_n       ({adc3_rst_n, adc2_rst_n, adc1_rst_n, adc0_rst_n}),
        .adc_valid       ({adc3_valid, adc2_valid, adc1_valid, adc0_valid}),
        .adc_sync        ({adc3_sync, adc2_sync, adc1_sync, adc0_sync}),
        .adc_data        ({adc3_data, adc2_data, adc1_data, adc0_data}),
        .run             (run),
        .med_thr         (med_thr),
        .med_min         (med_min),
        .mask            (mask),
        .ped_write       (ped_write),
        .ped_index       (ped_index),
        .ped_value       (ped_value),
        .hold            (hold),
        .parts_ready     (parts_ready),
        .idle            (engine_idle),
        .smp_valid       (smp_valid),
        .smp_chan        (smp_chan),
        .smp_absent      (smp_absent),
        .smp_data        (smp_data),
        .med_value       (med_value),
        .info_valid      (info_valid),
        .info_frame      (info_frame),
        .info_absent     (info_absent),
        .info_fallback   (info_fallback),
        .info_candidates (info_candidates),
        .info_median     (info_median)
    );

    // Downlink and registers
    downlink_decoder u_downlink_decoder (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .dl_valid     (dl_valid),
        .dl_data      (dl_data),
        .cmd_valid    (cmd_valid),
        .cmd_opcode   (cmd_opcode),
        .cmd_address  (cmd_address),
        .cmd_data     (cmd_data),
        .opcode_error (opcode_error)
    );

    config_regs u_config_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cmd_valid       (cmd_valid),
        .cmd_opcode      (cmd_opcode),
        .cmd_address     (cmd_address),
        .cmd_data        (cmd_data),
        .opcode_error    (opcode_error),
        .run             (run),
        .med_thr         (med_thr),
        .med_min         (med_min),
        .mask            (mask),
        .ped_write       (ped_write),
        .ped_index       (ped_index),
        .ped_value       (ped_value),
        .cfg_valid       (cfg_valid),
        .cfg_target      (cfg_target),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
        .frame_drop      (frame_drop),
        .write_drop      (stat_cfg_drop),
        .frames_dropped  (frames_dropped),
        .writes_dropped  (writes_dropped),
        .downlink_errors (downlink_errors)
    );

    // Register the configuration bus once for each partition
    // Each copy drives one partition's pins alone, so that it is placed beside them and the
    // top's share of the partition's input budget is a short wire. Keep the four copies apart.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            part_cfg_valid <= 4'b0000;
        end else begin
            part_cfg_valid <= cfg_valid;
        end
    end

    // Load a copy only with its partition's write
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (cfg_valid[p]) begin
                part_cfg_target[p] <= cfg_target;
                part_cfg_addr[p]   <= cfg_addr;
                part_cfg_data[p]   <= cfg_data;
            end
        end
    end

    // Partitions, west to east
    cns_part u_part0 (
        .clk           (clk),
        .rst_n         (part_rst_n),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_absent    (smp_absent[0]),
        .smp_data      (smp_data[0]),
        .med_value     (med_value),
        .out_valid     (part_out_valid[0]),
        .out_chan      (part_out_chan[0]),
        .out_data      (part_out_data[0]),
        .cfg_valid     (part_cfg_valid[0]),
        .cfg_target    (part_cfg_target[0]),
        .cfg_addr      (part_cfg_addr[0]),
        .cfg_data      (part_cfg_data[0]),
        .stat_ready    (part_stat_ready[0]),
        .stat_idle     (part_stat_idle[0]),
        .stat_cfg_drop (part_stat_cfg_drop[0]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .bist_fail     (part_bist_fail[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    cns_part u_part1 (
        .clk           (clk),
        .rst_n         (part_rst_n),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_absent    (smp_absent[1]),
        .smp_data      (smp_data[1]),
        .med_value     (med_value),
        .out_valid     (part_out_valid[1]),
        .out_chan      (part_out_chan[1]),
        .out_data      (part_out_data[1]),
        .cfg_valid     (part_cfg_valid[1]),
        .cfg_target    (part_cfg_target[1]),
        .cfg_addr      (part_cfg_addr[1]),
        .cfg_data      (part_cfg_data[1]),
        .stat_ready    (part_stat_ready[1]),
        .stat_idle     (part_stat_idle[1]),
        .stat_cfg_drop (part_stat_cfg_drop[1]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .bist_fail     (part_bist_fail[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    cns_part u_part2 (
        .clk           (clk),
        .rst_n         (part_rst_n),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_absent    (smp_absent[2]),
        .smp_data      (smp_data[2]),
        .med_value     (med_value),
        .out_valid     (part_out_valid[2]),
        .out_chan      (part_out_chan[2]),
        .out_data      (part_out_data[2]),
        .cfg_valid     (part_cfg_valid[2]),
        .cfg_target    (part_cfg_target[2]),
        .cfg_addr      (part_cfg_addr[2]),
        .cfg_data      (part_cfg_data[2]),
        .stat_ready    (part_stat_ready[2]),
        .stat_idle     (part_stat_idle[2]),
        .stat_cfg_drop (part_stat_cfg_drop[2]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .bist_fail     (part_bist_fail[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    cns_part u_part3 (
        .clk           (clk),
        .rst_n         (part_rst_n),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_absent    (smp_absent[3]),
        .smp_data      (smp_data[3]),
        .med_value     (med_value),
        .out_valid     (part_out_valid[3]),
        .out_chan      (part_out_chan[3]),
        .out_data      (part_out_data[3]),
        .cfg_valid     (part_cfg_valid[3]),
        .cfg_target    (part_cfg_target[3]),
        .cfg_addr      (part_cfg_addr[3]),
        .cfg_data      (part_cfg_data[3]),
        .stat_ready    (part_stat_ready[3]),
        .stat_idle     (part_stat_idle[3]),
        .stat_cfg_drop (part_stat_cfg_drop[3]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .bist_fail     (part_bist_fail[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    // Register the partition outputs at the boundary
    // The partitions run in step, so partition 0's valid and slot stand for all four.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_valid    <= 1'b0;
            slot_chan     <= 4'd0;
            stat_ready    <= 4'b0000;
            stat_idle     <= 4'b0000;
            stat_cfg_drop <= 4'b0000;
            part_fail     <= 32'h0;
        end else begin
            slot_valid    <= part_out_valid[0];
            slot_chan     <= part_out_chan[0];
            stat_ready    <= part_stat_ready;
            stat_idle     <= part_stat_idle;
            stat_cfg_drop <= part_stat_cfg_drop;
            part_fail     <= part_bist_fail;

            // Check the partitions stay in step
            for (int p = 1; p < 4; p++) begin
                assert (part_out_valid[p] == part_out_valid[0]);
                assert (!part_out_valid[0] || (part_out_chan[p] == part_out_chan[0]));
            end
        end
    end

    always_ff @(posedge clk) begin
        slot_data <= part_out_data;
    end

    assign parts_ready = &stat_ready;

    // Output buffer, frame information and uplink
    output_buffer u_output_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_valid     (slot_valid),
        .in_chan      (slot_chan),
        .in_data      (slot_data),
        .frame_admit  (frame_admit),
        .frame_drop   (frame_drop),
        .mem_men      (obuf_men),
        .mem_wen      (obuf_wen),
        .mem_ren      (obuf_ren),
        .mem_addr     (obuf_addr),
        .mem_din      (obuf_din),
        .mem_dout     (obuf_dout),
        .bist_capture (obuf_bist_capture),
        .entry_valid  (entry_valid),
        .entry_data   (entry_data),
        .entry_take   (entry_take),
        .output_free  (output_free),
        .empty        (buffer_empty)
    );

    sram_sp_256x32 u_obuf0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (obuf_men),
        .wen       (obuf_wen),
        .ren       (obuf_ren),
        .addr      (obuf_addr),
        .din       (obuf_din[31:0]),
        .dout      (obuf_dout[31:0]),
        .bist_en   (obuf_bist_en),
        .bist_men  (obuf_bist_men),
        .bist_wen  (obuf_bist_wen),
        .bist_ren  (obuf_bist_ren),
        .bist_addr (obuf_bist_addr),
        .bist_din  (obuf_bist_din)
    );

    sram_sp_256x32 u_obuf1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (obuf_men),
        .wen       (obuf_wen),
        .ren       (obuf_ren),
        .addr      (obuf_addr),
        .din       (obuf_din[63:32]),
        .dout      (obuf_dout[63:32]),
        .bist_en   (obuf_bist_en),
        .bist_men  (obuf_bist_men),
        .bist_wen  (obuf_bist_wen),
        .bist_ren  (obuf_bist_ren),
        .bist_addr (obuf_bist_addr),
        .bist_din  (obuf_bist_din)
    );

    frame_info_queue u_frame_info_queue (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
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

    uplink_framer u_uplink_framer (
        .clk             (clk),
        .rst_n           (core_rst_n),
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

    // Memory BIST
    assign bist_fail = {obuf_fail, part_fail};

    bist_sequencer u_bist_sequencer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .start_request (bist_start),
        .engine_idle   (engine_idle),
        .part_idle     (stat_idle),
        .buffer_empty  (buffer_empty),
        .framer_idle   (framer_idle),
        .fail          (bist_fail),
        .hold          (hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .done          (bist_done),
        .running       (bist_running),
        .fault         (bist_fault)
    );

    buffer_bist u_buffer_bist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .mem_bist_en   (obuf_bist_en),
        .mem_bist_men  (obuf_bist_men),
        .mem_bist_wen  (obuf_bist_wen),
        .mem_bist_ren  (obuf_bist_ren),
        .mem_bist_addr (obuf_bist_addr),
        .mem_bist_din  (obuf_bist_din),
        .read_data     (entry_data),
        .read_capture  (obuf_bist_capture),
        .fail          (obuf_fail)
    );

    // Test access port
    tap_controller u_tap_controller (
        .tck          (tck),
        .rst_n        (tap_rst_n),
        .scan_en      (scan_en),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .start        (bist_start),
        .bist_done    (bist_done),
        .bist_running (bist_running),
        .bist_fail    (bist_fail)
    );

    // The top's own chains are stitched after placement
    assign scan_out[14:8] = 7'b0000000;

endmodule
