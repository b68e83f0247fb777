// Median unit

module median_unit (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [12:0]          med_thr,
    input  logic [6:0]           med_min,
    input  logic [63:0]          mask,

    input  logic [1:0]           frame_ready,
    input  logic [1:0][3:0]      frame_absent,
    input  logic [1:0][63:0][12:0] frame_values,
    output logic                 frame_take,
    output logic                 frame_half,

    output logic                 result_valid,
    output logic                 result_half,
    output logic [12:0]          result_median,
    output logic                 result_fallback,
    output logic [6:0]           result_candidates,
    input  logic                 result_take
);

    typedef enum logic [1:0] {
        IDLE,
        COUNT,
        RESOLVE
    } state_t;

    state_t      state;
    logic        half;
    logic [3:0]  bit_index;

    logic [63:0] available;
    logic [63:0] unprotected;
    logic [63:0] equal;
    logic [63:0] column;
    logic [7:0]  remaining;
    logic [11:0] resolved;
    logic        empty;

    logic [63:0][12:0] values;
    logic [63:0] available_next;
    logic [63:0] unprotected_next;

    // Read the half under search
    always_comb begin
        for (int c = 0; c < 64; c++) begin
            values[c] = frame_values[half][c];
        end
    end

    // Bound the unprotected range around the last median
    // Clip the bounds to the range of a value, so that each channel needs two
    // 13-bit compares instead of a subtraction and a magnitude.
    logic signed [14:0] low_wide;
    logic signed [14:0] high_wide;
    logic signed [12:0] low;
    logic signed [12:0] high;

    assign low_wide = 15'(signed'(result_median)) - 15'(signed'({1'b0, med_thr}));
    assign high_wide = 15'(signed'(result_median)) + 15'(signed'({1'b0, med_thr}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low <= 13'sd0;
            high <= 13'sd0;
        end else begin
            low <= (low_wide < -15'sd4096) ? -13'sd4096 : 13'(low_wide);
            high <= (high_wide > 15'sd4095) ? 13'sd4095 : 13'(high_wide);
        end
    end

    // Judge each channel
    always_comb begin
        for (int c = 0; c < 64; c++) begin
            available_next[c] = !mask[c] && !frame_absent[half][c / 16];
            unprotected_next[c] = available_next[c] && ($signed(values[c]) >= low) && ($signed(values[c]) <= high);
        end
    end

    // Count and choose the candidates
    logic [6:0] available_count;
    logic [6:0] unprotected_count;
    logic       enough_given;
    logic       enough_half;
    logic       use_unprotected;
    logic [6:0] candidate_count;
    logic [5:0] rank_available;
    logic [5:0] rank_unprotected;
    logic [5:0] rank;

    always_comb begin
        available_count = 7'($countones(available));
        unprotected_count = 7'($countones(unprotected));
        enough_given = unprotected_count >= med_min;
        enough_half = unprotected_count >= {1'b0, available_count[6:1]};
        use_unprotected = (unprotected_count != 7'd0) && ((med_min != 7'd0) ? enough_given : enough_half);
        rank_available = 6'((available_count - 7'd1) >> 1);
        rank_unprotected = 6'((unprotected_count - 7'd1) >> 1);
        candidate_count = use_unprotected ? unprotected_count : available_count;
        rank = use_unprotected ? rank_unprotected : rank_available;
    end

    // Pick the next bit column of the offset values
    logic [3:0]  column_index;
    logic [63:0] column_next;

    assign column_index = (state == COUNT) ? 4'd12 : bit_index - 4'd1;

    always_comb begin
        for (int c = 0; c < 64; c++) begin
            logic [15:0] offset;
            offset = {3'b000, !values[c][12], values[c][11:0]};
            column_next[c] = offset[column_index];
        end
    end

    // Resolve one bit
    // The remaining register holds the count below minus the rank minus one, so
    // one carry-save sum with the candidate bits gives the decision by its sign.
    logic [7:0] total;
    logic       bit_one;

    assign total = remaining + 8'($countones(equal & ~column));
    assign bit_one = total[7];

    // Sequence the search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            half <= 1'b0;
            bit_index <= 4'd0;
            empty <= 1'b0;
            result_valid <= 1'b0;
            result_half <= 1'b0;
            result_median <= 13'd0;
            result_fallback <= 1'b0;
            result_candidates <= 7'd0;
        end else begin
            if (result_take) begin
                result_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (frame_take) begin
                        state <= COUNT;
                    end
                end

                COUNT: begin
                    state <= RESOLVE;
                    bit_index <= 4'd12;
                    empty <= available_count == 7'd0;
                    result_fallback <= !use_unprotected;
                    result_candidates <= candidate_count;
                end

                RESOLVE: begin
                    bit_index <= bit_index - 4'd1;
                    if (bit_index == 4'd0) begin
                        state <= IDLE;
                        half <= !half;
                        result_valid <= 1'b1;
                        result_half <= half;
                        if (!empty) begin
                            result_median <= {!resolved[11], resolved[10:0], bit_one};
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign frame_take = (state == IDLE) && frame_ready[half] && !result_valid;
    assign frame_half = half;

    // Step the bit loop
    // The judgement, the column and the resolved bits load every cycle, as only
    // the values of the cycles that count are read.
    always_ff @(posedge clk) begin
        available <= available_next;
        unprotected <= unprotected_next;
        column <= column_next;
        resolved <= {resolved[10:0], bit_one};

        if (state == COUNT) begin
            equal <= use_unprotected ? unprotected : available;
            remaining <= ~{2'b00, rank};
        end else begin
            equal <= equal & ~(column ^ {64{bit_one}});
            if (bit_one) begin
                remaining <= total;
            end
        end
    end

endmodule
