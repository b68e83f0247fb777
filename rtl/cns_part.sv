// Noise subtraction partition

module cns_part
    import cns_part_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [3:0]  smp_chan,
    input  logic        smp_absent,
    input  logic [12:0] smp_data,
    input  logic [12:0] med_value,

    output logic        out_valid,
    output logic [3:0]  out_chan,
    output logic [15:0] out_data,

    input  logic        cfg_valid,
    input  logic [1:0]  cfg_target,
    input  logic [7:0]  cfg_addr,
    input  logic [95:0] cfg_data,

    output logic        stat_ready,
    output logic        stat_idle,
    output logic        stat_cfg_drop,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_port,
    input  logic [7:0]  bist_addr,
    input  logic        bist_inv,
    input  logic        bist_chk,
    input  logic        bist_clr,
    output logic [7:0]  bist_fail,

    input  logic        scan_en,

    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]  scan_out
);

    assign scan_out = 2'b00;

    // Sequencer
    logic [15:3]        phase;
    logic [3:0]         lookup_chan;
    logic [3:0]         read_enable;
    logic [7:0]         read_addr [4];
    logic [3:0]         update_chan;
    logic               update_set;
    logic               update_absent;
    logic               lms_enable;
    logic [3:0]         lms_mu;
    logic [13*TAPS-1:0] history;
    logic               oldest_sign;
    logic [3:0]         final_chan;
    logic               final_absent;
    logic [12:0]        final_sample;
    logic [3:0]         notch_chan;
    logic               notch_absent;
    logic [3:0]         shift1;
    logic [3:0]         shift2;
    logic               enable1;
    logic               enable2;
    logic               adapt;
    logic [3:0]         adapt_step;
    logic [1:0]         coef_busy_sets;
    logic               notch_busy;
    logic [4:0]         lms_register;
    logic [14:0]        notch_register;
    logic               coef_set_register;

    part_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .smp_valid         (smp_valid),
        .smp_chan          (smp_chan),
        .smp_absent        (smp_absent),
        .smp_data          (smp_data),
        .med_value         (med_value),
        .lms_register      (lms_register),
        .notch_register    (notch_register),
        .coef_set_register (coef_set_register),
        .phase             (phase),
        .lookup_chan       (lookup_chan),
        .read_enable       (read_enable),
        .read_addr         (read_addr),
        .update_chan       (update_chan),
        .update_set        (update_set),
        .update_absent     (update_absent),
        .lms_enable        (lms_enable),
        .lms_mu            (lms_mu),
        .history           (history),
        .oldest_sign       (oldest_sign),
        .final_chan        (final_chan),
        .final_absent      (final_absent),
        .final_sample      (final_sample),
        .notch_chan        (notch_chan),
        .notch_absent      (notch_absent),
        .shift1            (shift1),
        .shift2            (shift2),
        .enable1           (enable1),
        .enable2           (enable2),
        .adapt             (adapt),
        .adapt_step        (adapt_step),
        .coef_busy_sets    (coef_busy_sets),
        .notch_busy        (notch_busy),
        .stat_idle         (stat_idle)
    );

    // Coefficient update and MAC
    logic [31:0] a_dout [4];
    logic [31:0] b_dout [4];
    logic [95:0] coef_dout_q;
    logic [31:0] notch_dout_q;
    logic        coef_wb_valid;
    logic [7:0]  coef_wb_addr;
    logic [95:0] coef_wb_data;
    logic [15:0] error;
    logic        clearing;

    fir_lms u_fir_lms (
        .clk           (clk),
        .rst_n         (rst_n),
        .coef0_dout    (a_dout[0]),
        .coef1_dout    (a_dout[1]),
        .coef2_dout    (a_dout[2]),
        .coef_dout_q   (coef_dout_q),
        .lookup_step   (phase[3]),
        .lookup_chan   (lookup_chan),
        .word_phase    (phase[4 +: TAPS / 4 + 2]),
        .update_chan   (update_chan),
        .update_set    (update_set),
        .update_absent (update_absent),
        .lms_enable    (lms_enable),
        .lms_mu        (lms_mu),
        .history       (history),
        .oldest_sign   (oldest_sign),
        .final_step    (phase[10]),
        .final_chan    (final_chan),
        .final_absent  (final_absent),
        .final_sample  (final_sample),
        .clear         (clearing),
        .wb_valid      (coef_wb_valid),
        .wb_addr       (coef_wb_addr),
        .wb_data       (coef_wb_data),
        .error         (error)
    );

    // Notch sections
    logic        notch_wb_slot;
    logic        notch_wb_skip;
    logic [7:0]  notch_wb_addr;
    logic [31:0] notch_wb_data;

    notch_filter u_notch_filter (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .notch_dout   (a_dout[3]),
        .notch_dout_q (notch_dout_q),
        .phase        (phase[15:4]),
        .error        (error),
        .shift1       (shift1),
        .shift2       (shift2),
        .enable1      (enable1),
        .enable2      (enable2),
        .adapt        (adapt),
        .adapt_step   (adapt_step),
        .slot_chan    (notch_chan),
        .slot_absent  (notch_absent),
        .wb_slot      (notch_wb_slot),
        .wb_skip      (notch_wb_skip),
        .wb_addr      (notch_wb_addr),
        .wb_data      (notch_wb_data),
        .out_valid    (out_valid),
        .out_chan     (out_chan),
        .out_data     (out_data)
    );

    // BIST
    logic [31:0] a_dout_q [4];
    logic [3:0]  bist_pin_en;
    logic [3:0]  bist_pin_a_men;
    logic [3:0]  bist_pin_b_men;
    logic [3:0]  bist_pin_wen;
    logic [3:0]  bist_pin_ren;
    logic [7:0]  bist_pin_addr [4];
    logic [31:0] bist_pin_din [4];
    logic        bist_block;

    assign a_dout_q[0] = coef_dout_q[31:0];
    assign a_dout_q[1] = coef_dout_q[63:32];
    assign a_dout_q[2] = coef_dout_q[95:64];
    assign a_dout_q[3] = notch_dout_q;

    part_bist u_bist (
        .clk       (clk),
        .rst_n     (rst_n),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_port (bist_port),
        .bist_addr (bist_addr),
        .bist_inv  (bist_inv),
        .bist_chk  (bist_chk),
        .bist_clr  (bist_clr),
        .a_dout_q  (a_dout_q),
        .b_dout    (b_dout),
        .pin_en    (bist_pin_en),
        .pin_a_men (bist_pin_a_men),
        .pin_b_men (bist_pin_b_men),
        .pin_wen   (bist_pin_wen),
        .pin_ren   (bist_pin_ren),
        .pin_addr  (bist_pin_addr),
        .pin_din   (bist_pin_din),
        .block     (bist_block),
        .bist_fail (bist_fail)
    );

    // Write buffer and port B
    logic [3:0]  write_enable;
    logic [7:0]  write_addr [4];
    logic [31:0] write_data [4];

    write_buffer u_write_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_valid         (cfg_valid),
        .cfg_target        (cfg_target),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .coef_wb_valid     (coef_wb_valid),
        .coef_wb_addr      (coef_wb_addr),
        .coef_wb_data      (coef_wb_data),
        .notch_wb_slot     (notch_wb_slot),
        .notch_wb_skip     (notch_wb_skip),
        .notch_wb_addr     (notch_wb_addr),
        .notch_wb_data     (notch_wb_data),
        .coef_busy_sets    (coef_busy_sets),
        .notch_busy        (notch_busy),
        .bist_block        (bist_block),
        .mem_enable        (write_enable),
        .mem_addr          (write_addr),
        .mem_data          (write_data),
        .lms_register      (lms_register),
        .notch_register    (notch_register),
        .coef_set_register (coef_set_register),
        .clearing          (clearing),
        .stat_ready        (stat_ready),
        .stat_cfg_drop     (stat_cfg_drop)
    );

    // Macros
    sram_2p_256x32 u_coef0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (read_enable[0]),
        .a_wen       (1'b0),
        .a_ren       (read_enable[0]),
        .a_addr      (read_addr[0]),
        .a_din       (32'd0),
        .a_dout      (a_dout[0]),
        .b_men       (write_enable[0]),
        .b_wen       (write_enable[0]),
        .b_ren       (1'b0),
        .b_addr      (write_addr[0]),
        .b_din       (write_data[0]),
        .b_dout      (b_dout[0]),
        .bist_en     (bist_pin_en[0]),
        .a_bist_men  (bist_pin_a_men[0]),
        .a_bist_wen  (bist_pin_wen[0]),
        .a_bist_ren  (bist_pin_ren[0]),
        .a_bist_addr (bist_pin_addr[0]),
        .a_bist_din  (bist_pin_din[0]),
        .b_bist_men  (bist_pin_b_men[0]),
        .b_bist_wen  (bist_pin_wen[0]),
        .b_bist_ren  (bist_pin_ren[0]),
        .b_bist_addr (bist_pin_addr[0]),
        .b_bist_din  (bist_pin_din[0])
    );

    sram_2p_256x32 u_coef1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (read_enable[1]),
        .a_wen       (1'b0),
        .a_ren       (read_enable[1]),
        .a_addr      (read_addr[1]),
        .a_din       (32'd0),
        .a_dout      (a_dout[1]),
        .b_men       (write_enable[1]),
        .b_wen       (write_enable[1]),
        .b_ren       (1'b0),
        .b_addr      (write_addr[1]),
        .b_din       (write_data[1]),
        .b_dout      (b_dout[1]),
        .bist_en     (bist_pin_en[1]),
        .a_bist_men  (bist_pin_a_men[1]),
        .a_bist_wen  (bist_pin_wen[1]),
        .a_bist_ren  (bist_pin_ren[1]),
        .a_bist_addr (bist_pin_addr[1]),
        .a_bist_din  (bist_pin_din[1]),
        .b_bist_men  (bist_pin_b_men[1]),
        .b_bist_wen  (bist_pin_wen[1]),
        .b_bist_ren  (bist_pin_ren[1]),
        .b_bist_addr (bist_pin_addr[1]),
        .b_bist_din  (bist_pin_din[1])
    );

    sram_2p_256x32 u_coef2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (read_enable[2]),
        .a_wen       (1'b0),
        .a_ren       (read_enable[2]),
        .a_addr      (read_addr[2]),
        .a_din       (32'd0),
        .a_dout      (a_dout[2]),
        .b_men       (write_enable[2]),
        .b_wen       (write_enable[2]),
        .b_ren       (1'b0),
        .b_addr      (write_addr[2]),
        .b_din       (write_data[2]),
        .b_dout      (b_dout[2]),
        .bist_en     (bist_pin_en[2]),
        .a_bist_men  (bist_pin_a_men[2]),
        .a_bist_wen  (bist_pin_wen[2]),
        .a_bist_ren  (bist_pin_ren[2]),
        .a_bist_addr (bist_pin_addr[2]),
        .a_bist_din  (bist_pin_din[2]),
        .b_bist_men  (bist_pin_b_men[2]),
        .b_bist_wen  (bist_pin_wen[2]),
        .b_bist_ren  (bist_pin_ren[2]),
        .b_bist_addr (bist_pin_addr[2]),
        .b_bist_din  (bist_pin_din[2])
    );

    sram_2p_256x32 u_notch (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (read_enable[3]),
        .a_wen       (1'b0),
        .a_ren       (read_enable[3]),
        .a_addr      (read_addr[3]),
        .a_din       (32'd0),
        .a_dout      (a_dout[3]),
        .b_men       (write_enable[3]),
        .b_wen       (write_enable[3]),
        .b_ren       (1'b0),
        .b_addr      (write_addr[3]),
        .b_din       (write_data[3]),
        .b_dout      (b_dout[3]),
        .bist_en     (bist_pin_en[3]),
        .a_bist_men  (bist_pin_a_men[3]),
        .a_bist_wen  (bist_pin_wen[3]),
        .a_bist_ren  (bist_pin_ren[3]),
        .a_bist_addr (bist_pin_addr[3]),
        .a_bist_din  (bist_pin_din[3]),
        .b_bist_men  (bist_pin_b_men[3]),
        .b_bist_wen  (bist_pin_wen[3]),
        .b_bist_ren  (bist_pin_ren[3]),
        .b_bist_addr (bist_pin_addr[3]),
        .b_bist_din  (bist_pin_din[3])
    );

endmodule
