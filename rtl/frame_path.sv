// Frame path

module frame_path (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              rst_n_raw,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic [3:0]        adc_clk,
    input  logic [3:0]        adc_rst_n,
    input  logic [3:0]        adc_valid,
    input  logic [3:0]        adc_sync,
    input  logic [3:0][11:0]  adc_data,

    input  logic              run,
    input  logic [12:0]       med_thr,
    input  logic [6:0]        med_min,
    input  logic [63:0]       mask,
    input  logic              ped_write,
    input  logic [5:0]        ped_index,
    input  logic [11:0]       ped_value,

    input  logic              hold,
    input  logic              parts_ready,
    output logic              idle,

    output logic              smp_valid,
    output logic [3:0]        smp_chan,
    output logic [3:0]        smp_absent,
    output logic [3:0][12:0]  smp_data,
    output logic [12:0]       med_value,

    output logic              info_valid,
    output logic [15:0]       info_frame,
    output logic [3:0]        info_absent,
    output logic              info_fallback,
    output logic [6:0]        info_candidates,
    output logic [12:0]       info_median
);

    logic [3:0]              head_valid;
    logic [3:0]              head_sync;
    logic [3:0][11:0]        head_data;
    logic [3:0][5:0]         level;
    logic [3:0]              tail_sync;
    logic [3:0]              port_reset;
    logic [3:0]              pop;

    logic [1:0][63:0][12:0]  frame_values;
    logic [1:0][3:0][12:0]   frame_heads;
    logic [1:0][3:0]         frame_absent;
    logic [1:0]              frame_ready;
    logic                    frame_take;
    logic                    frame_take_half;
    logic                    frame_shift;
    logic                    frame_release;
    logic                    frame_dispatch_half;
    logic                    holding;
    logic                    dispatch_busy;
    logic                    dispatch_closing;

    logic                    result_valid;
    logic                    result_half;
    logic [12:0]             result_median;
    logic                    result_fallback;
    logic [6:0]              result_candidates;
    logic                    result_take;

    // ADC ports
    for (genvar n = 0; n < 4; n++) begin : g_port
        adc_fifo u_fifo (
            .adc_clk    (adc_clk[n]),
            .adc_rst_n  (adc_rst_n[n]),
            .rst_n_raw  (rst_n_raw),
            .test_mode  (test_mode),
            .scan_en    (scan_en),
            .adc_valid  (adc_valid[n]),
            .adc_sync   (adc_sync[n]),
            .adc_data   (adc_data[n]),
            .clk        (clk),
            .rst_n      (rst_n),
            .pop        (pop[n]),
            .head_valid (head_valid[n]),
            .head_sync  (head_sync[n]),
            .head_data  (head_data[n]),
            .level      (level[n]),
            .tail_sync  (tail_sync[n]),
            .port_reset (port_reset[n])
        );
    end

    frame_assembler u_assembler (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .run                 (run),
        .parts_ready         (parts_ready),
        .hold                (hold),
        .ped_write           (ped_write),
        .ped_index           (ped_index),
        .ped_value           (ped_value),
        .head_valid          (head_valid),
        .head_sync           (head_sync),
        .head_data           (head_data),
        .level               (level),
        .tail_sync           (tail_sync),
        .port_reset          (port_reset),
        .pop                 (pop),
        .frame_values        (frame_values),
        .frame_absent        (frame_absent),
        .frame_ready         (frame_ready),
        .frame_take          (frame_take),
        .frame_take_half     (frame_take_half),
        .frame_shift         (frame_shift),
        .frame_release       (frame_release),
        .frame_dispatch_half (frame_dispatch_half),
        .frame_closing       (dispatch_closing),
        .holding             (holding)
    );

    median_unit u_median (
        .clk               (clk),
        .rst_n             (rst_n),
        .med_thr           (med_thr),
        .med_min           (med_min),
        .mask              (mask),
        .frame_ready       (frame_ready),
        .frame_absent      (frame_absent),
        .frame_values      (frame_values),
        .frame_take        (frame_take),
        .frame_half        (frame_take_half),
        .result_valid      (result_valid),
        .result_half       (result_half),
        .result_median     (result_median),
        .result_fallback   (result_fallback),
        .result_candidates (result_candidates),
        .result_take       (result_take)
    );

    // Offer the channel at position 0 of each port
    for (genvar h = 0; h < 2; h++) begin : g_head
        for (genvar p = 0; p < 4; p++) begin : g_port
            assign frame_heads[h][p] = frame_values[h][16 * p];
        end
    end

    dispatch u_dispatch (
        .clk               (clk),
        .rst_n             (rst_n),
        .parts_ready       (parts_ready),
        .result_valid      (result_valid),
        .result_half       (result_half),
        .result_median     (result_median),
        .result_fallback   (result_fallback),
        .result_candidates (result_candidates),
        .result_take       (result_take),
        .frame_heads       (frame_heads),
        .frame_absent      (frame_absent),
        .frame_shift       (frame_shift),
        .frame_release     (frame_release),
        .frame_half        (frame_dispatch_half),
        .busy              (dispatch_busy),
        .closing           (dispatch_closing),
        .smp_valid         (smp_valid),
        .smp_chan          (smp_chan),
        .smp_absent        (smp_absent),
        .smp_data          (smp_data),
        .med_value         (med_value),
        .info_valid        (info_valid),
        .info_frame        (info_frame),
        .info_absent       (info_absent),
        .info_fallback     (info_fallback),
        .info_candidates   (info_candidates),
        .info_median       (info_median)
    );

    assign idle = !holding && !dispatch_busy;

endmodule
