// Coefficient update and MAC array

module fir_lms
    import cns_part_pkg::*;
#(
    localparam int WORDS = TAPS / 4
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [31:0]           coef0_dout,
    input  logic [31:0]           coef1_dout,
    input  logic [31:0]           coef2_dout,
    output logic [95:0]           coef_dout_q,

    input  logic                  lookup_step,
    input  logic [3:0]            lookup_chan,
    input  logic [WORDS+1:0]      word_phase,
    input  logic [3:0]            update_chan,
    input  logic                  update_set,
    input  logic                  update_absent,
    input  logic                  lms_enable,
    input  logic [3:0]            lms_mu,
    input  logic [13*TAPS-1:0]    history,
    input  logic                  oldest_sign,

    input  logic                  final_step,
    input  logic [3:0]            final_chan,
    input  logic                  final_absent,
    input  logic [12:0]           final_sample,
    input  logic                  clear,

    output logic                  wb_valid,
    output logic [7:0]            wb_addr,
    output logic [95:0]           wb_data,
    output logic [15:0]           error
);

    localparam int ACC_WIDTH = 37 + $clog2(TAPS);
    localparam int HIGH_WIDTH = ACC_WIDTH - 22;
    localparam int PRODUCT_ROWS = 28;

    // Booth rows carry their sign as an inverted top bit, which adds 2^24 to each of the
    // seven rows of a tap (5461 = 4^6 + ... + 1). The accumulator starts at minus their sum.
    localparam logic [ACC_WIDTH-1:0] BOOTH_CORRECTION = ACC_WIDTH'(0) - (ACC_WIDTH'(TAPS * 5461) << 24);

    // Give registers only to the bits that a carry-save row can set
    function automatic mask_list product_masks();
        mask_list masks;
        masks = '0;
        for (int d = 0; d < 7; d++) begin
            for (int i = 0; i < 4; i++) begin
                masks[4 * d + i] = ((64'd1 << 25) - 64'd1) << (2 * d);
                if (d > 0) begin
                    masks[4 * d + i][2 * d - 2] = 1'b1;
                end
            end
        end
        return masks;
    endfunction

    localparam mask_list STAGE_MASKS = csa_masks(PRODUCT_ROWS, 3, ACC_WIDTH, product_masks());

    // Accumulator rows feed back, so repeat until their masks settle
    function automatic mask_list acc_masks();
        mask_list inputs;
        mask_list result;

        result = '0;
        result[0] = (64'd1 << ACC_WIDTH) - 64'd1;
        result[1] = (64'd1 << ACC_WIDTH) - 64'd1;
        for (int pass = 0; pass < 4; pass++) begin
            inputs = STAGE_MASKS;
            inputs[3] = 64'(BOOTH_CORRECTION) | result[0];
            inputs[4] = (64'h1F << 12) | result[1];
            result = csa_masks(5, 2, ACC_WIDTH, inputs);
        end
        return result;
    endfunction

    localparam mask_list ACC_MASKS = acc_masks();

    // Read data registers at the macro pins
    always_ff @(posedge clk) begin
        coef_dout_q <= {coef2_dout, coef1_dout, coef0_dout};
    end

    // Word timing from update to accumulator
    logic [WORDS-1:0] update_word;
    logic             product_valid;
    logic             product_first;

    assign update_word = word_phase[WORDS-1:0];
    assign wb_valid = |word_phase[WORDS:1];
    assign product_valid = |word_phase[WORDS+1:2];
    assign product_first = word_phase[2];

    // Channel state
    logic [15:0] pending;
    logic [15:0] error_sign;

    // Look up the channel's state before its first word
    logic slot_pending;
    logic slot_sign;

    always_ff @(posedge clk) begin
        if (lookup_step) begin
            slot_pending <= pending[lookup_chan];
            slot_sign <= error_sign[lookup_chan];
        end
    end

    // Medians of the word in the update stage
    logic [12:0] tap_median [4];
    logic [3:0]  tap_past_sign;
    logic [1:0]  word_index;

    always_comb begin
        word_index = 2'd0;
        for (int j = 0; j < WORDS; j++) begin
            if (update_word[j]) begin
                word_index = 2'(j);
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            tap_median[i] = '0;
            tap_past_sign[i] = 1'b0;
            for (int j = 0; j < WORDS; j++) begin
                tap_median[i] |= {13{update_word[j]}} & history[13 * (4 * j + i) +: 13];
                if (4 * j + i + 1 < TAPS) begin
                    tap_past_sign[i] |= update_word[j] & history[13 * (4 * j + i + 1) + 12];
                end else begin
                    tap_past_sign[i] |= update_word[j] & oldest_sign;
                end
            end
        end
    end

    // Sign-sign update with saturation
    logic        do_update;
    logic [23:0] step;
    logic [95:0] updated;

    assign do_update = lms_enable & slot_pending & ~update_absent;
    assign step = 24'd1 << (5'(lms_mu) + 5'd4);

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [23:0] weight;
            logic [23:0] delta;
            logic [24:0] sum;

            weight = coef_dout_q[24 * i +: 24];
            delta = (slot_sign ^ tap_past_sign[i]) ? -step : step;
            sum = {weight[23], weight} + {delta[23], delta};
            if (!do_update) begin
                updated[24 * i +: 24] = weight;
            end else if (sum[24] != sum[23]) begin
                updated[24 * i +: 24] = sum[24] ? 24'h80_0000 : 24'h7F_FFFF;
            end else begin
                updated[24 * i +: 24] = sum[23:0];
            end
        end
    end

    // Booth digits of the medians
    logic [6:0] digit_negative [4];
    logic [6:0] digit_one [4];
    logic [5:0] digit_two [4];
    logic [6:0] next_negative [4];
    logic [6:0] next_one [4];
    logic [5:0] next_two [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [14:0] bits;

            bits = {tap_median[i][12], tap_median[i], 1'b0};
            for (int d = 0; d < 7; d++) begin
                next_negative[i][d] = bits[2 * d + 2];
                next_one[i][d] = bits[2 * d + 1] ^ bits[2 * d];
            end

            // The top digit is never two, the median being sign-extended
            for (int d = 0; d < 6; d++) begin
                next_two[i][d] = (bits[2 * d + 2] & ~bits[2 * d + 1] & ~bits[2 * d]) | (~bits[2 * d + 2] & bits[2 * d + 1] & bits[2 * d]);
            end
        end
    end

    // Update stage registers
    logic       wb_set;
    logic [3:0] wb_chan;
    logic [1:0] wb_index;

    always_ff @(posedge clk) begin
        wb_data <= updated;
        wb_set <= update_set;
        wb_chan <= update_chan;
        wb_index <= word_index;
        digit_negative <= next_negative;
        digit_one <= next_one;
        digit_two <= next_two;
    end

    assign wb_addr = {wb_set, 1'b0, wb_chan, wb_index};

    // Partial product rows, four taps of one word
    logic [ACC_WIDTH-1:0] product_rows [PRODUCT_ROWS];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [24:0] single;
            logic [24:0] double;
            logic [7:0]  lower_negative;

            single = {wb_data[24 * i + 23], wb_data[24 * i +: 24]};
            double = {wb_data[24 * i +: 24], 1'b0};
            lower_negative = {digit_negative[i], 1'b0};
            for (int d = 0; d < 7; d++) begin
                logic [24:0] pattern;
                logic [ACC_WIDTH-1:0] row;

                pattern = {25{digit_one[i][d]}} & single;
                if (d < 6) begin
                    pattern = pattern | ({25{digit_two[i][d]}} & double);
                end
                pattern = pattern ^ {25{digit_negative[i][d]}};
                row = ACC_WIDTH'({~pattern[24], pattern[23:0]}) << (2 * d);
                product_rows[4 * d + i] = row | ((ACC_WIDTH'(lower_negative[d]) << (2 * d)) >> 2);
            end
        end
    end

    // Reduce the products to three rows
    logic [ACC_WIDTH-1:0] product_sum [3];
    logic [ACC_WIDTH-1:0] product_q [3];

    csa_tree #(
        .ROWS     (PRODUCT_ROWS),
        .WIDTH    (ACC_WIDTH),
        .OUT_ROWS (3)
    ) u_product_tree (
        .rows   (product_rows),
        .result (product_sum)
    );

    for (genvar r = 0; r < 3; r++) begin : g_product_row
        for (genvar b = 0; b < ACC_WIDTH; b++) begin : g_bit
            if (STAGE_MASKS[r][b]) begin : g_live
                logic live_q;

                always_ff @(posedge clk) begin
                    live_q <= product_sum[r][b];
                end

                assign product_q[r][b] = live_q;
            end else begin : g_dead
                assign product_q[r][b] = 1'b0;
            end
        end
    end

    // Count negative medians
    // Their last Booth digit is negative, and its +1 is added once a frame here.
    logic [4:0] negative_count;
    logic [4:0] negative_next;

    always_comb begin
        negative_next = '0;
        for (int k = 0; k < TAPS; k++) begin
            negative_next += 5'(history[13 * k + 12]);
        end
    end

    always_ff @(posedge clk) begin
        negative_count <= negative_next;
    end

    // Accumulator in carry-save form
    logic [ACC_WIDTH-1:0] acc_rows [5];
    logic [ACC_WIDTH-1:0] acc_next [2];
    logic [ACC_WIDTH-1:0] acc_sum;
    logic [ACC_WIDTH-1:0] acc_carry;

    assign acc_rows[0] = product_q[0];
    assign acc_rows[1] = product_q[1];
    assign acc_rows[2] = product_q[2];
    assign acc_rows[3] = product_first ? BOOTH_CORRECTION : acc_sum;
    assign acc_rows[4] = product_first ? ACC_WIDTH'(negative_count) << 12 : acc_carry;

    csa_tree #(
        .ROWS     (5),
        .WIDTH    (ACC_WIDTH),
        .OUT_ROWS (2)
    ) u_acc_tree (
        .rows   (acc_rows),
        .result (acc_next)
    );

    for (genvar r = 0; r < 2; r++) begin : g_acc_row
        for (genvar b = 0; b < ACC_WIDTH; b++) begin : g_bit
            if (ACC_MASKS[r][b]) begin : g_live
                logic live_q;

                always_ff @(posedge clk) begin
                    if (product_valid) begin
                        live_q <= acc_next[r][b];
                    end
                end

                if (r == 0) begin : g_sum
                    assign acc_sum[b] = live_q;
                end else begin : g_carry
                    assign acc_carry[b] = live_q;
                end
            end else if (r == 0) begin : g_dead_sum
                assign acc_sum[b] = 1'b0;
            end else begin : g_dead_carry
                assign acc_carry[b] = 1'b0;
            end
        end
    end

    // Subtract the estimate
    // x - floor((A + B) / 2^22) is x + ~Ah + ~Bh + 2 - c, with c the carry out of the low parts.
    logic                  low_carry;
    logic                  low_borrow;
    logic [HIGH_WIDTH-1:0] difference;
    logic [15:0]           clamped;

    assign low_carry = 1'((23'(acc_sum[21:0]) + 23'(acc_carry[21:0])) >> 22);
    assign low_borrow = ~low_carry;
    assign difference = HIGH_WIDTH'($signed(final_sample)) + ~acc_sum[ACC_WIDTH-1:22] + ~acc_carry[ACC_WIDTH-1:22] + HIGH_WIDTH'(1) + HIGH_WIDTH'(low_borrow);

    always_comb begin
        if ($signed(difference) > $signed(HIGH_WIDTH'(32767))) begin
            clamped = 16'sd32767;
        end else if ($signed(difference) < -$signed(HIGH_WIDTH'(32767))) begin
            clamped = -16'sd32767;
        end else begin
            clamped = difference[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (final_step) begin
            error <= clamped;
        end
    end

    // Keep the error sign and the pending flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            error_sign <= '0;
        end else if (clear) begin
            pending <= '0;
        end else if (final_step) begin
            pending[final_chan] <= ~final_absent;
            if (!final_absent) begin
                error_sign[final_chan] <= difference[HIGH_WIDTH-1];
            end
        end
    end

endmodule
