// Notch sections

module notch_filter
    import cns_part_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [31:0] notch_dout,
    output logic [31:0] notch_dout_q,

    input  logic [15:4] phase,
    input  logic [15:0] error,
    input  logic [3:0]  shift1,
    input  logic [3:0]  shift2,
    input  logic        enable1,
    input  logic        enable2,
    input  logic        adapt,
    input  logic [3:0]  adapt_step,
    input  logic [3:0]  slot_chan,
    input  logic        slot_absent,

    output logic        wb_slot,
    output logic        wb_skip,
    output logic [7:0]  wb_addr,
    output logic [31:0] wb_data,

    output logic        out_valid,
    output logic [3:0]  out_chan,
    output logic [15:0] out_data
);

    // Limit to the symmetric 16-bit range
    function automatic logic [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'sd32767;
        end else if (value < -21'sd32767) begin
            return -16'sd32767;
        end
        return value[15:0];
    endfunction

    // Step a coefficient up or down by 2^step
    function automatic logic [15:0] stepped(input logic [15:0] coefficient, input logic up, input logic [3:0] step);
        logic signed [20:0] wide;
        logic signed [20:0] delta;

        wide = 21'($signed(coefficient));
        delta = 21'sd1 <<< step;
        return saturate(up ? wide + delta : wide - delta);
    endfunction

    // Read data register at the macro pins
    always_ff @(posedge clk) begin
        notch_dout_q <= notch_dout;
    end

    // Hold the state words, first as read and then until written back
    // Each level loads at one phase alone, so a frame that starts after a gap cannot overwrite them.
    logic [7:0]  hold_enable;
    logic [7:0]  gated_hold;
    logic [31:0] hold_x;
    logic [31:0] hold_u;
    logic [31:0] hold_y;
    logic [31:0] hold_a;
    logic [15:0] x1_late;
    logic [15:0] u1_late;
    logic [15:0] y1_late;
    logic [31:0] a_late;
    logic [31:0] reduced;
    logic [31:0] reduced_next;

    assign hold_enable = phase[11:4];

    for (genvar h = 0; h < 8; h++) begin : g_hold_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (hold_enable[h]),
            .test_enable (scan_en),
            .gated_clk   (gated_hold[h])
        );
    end

    always_ff @(posedge gated_hold[0]) begin
        hold_x <= notch_dout_q;
    end

    always_ff @(posedge gated_hold[1]) begin
        hold_u <= notch_dout_q;
    end

    always_ff @(posedge gated_hold[2]) begin
        hold_y <= notch_dout_q;
    end

    always_ff @(posedge gated_hold[3]) begin
        hold_a <= notch_dout_q;
        reduced <= reduced_next;
    end

    always_ff @(posedge gated_hold[4]) begin
        x1_late <= hold_x[31:16];
    end

    always_ff @(posedge gated_hold[5]) begin
        u1_late <= hold_u[31:16];
    end

    always_ff @(posedge gated_hold[6]) begin
        y1_late <= hold_y[31:16];
    end

    always_ff @(posedge gated_hold[7]) begin
        a_late <= hold_a;
    end

    // Pole coefficients r a
    always_comb begin
        logic signed [15:0] a1;
        logic signed [15:0] a2;

        a1 = notch_dout_q[31:16];
        a2 = notch_dout_q[15:0];
        reduced_next[31:16] = a1 - (a1 >>> (5'(shift1) + 5'd1));
        reduced_next[15:0] = a2 - (a2 >>> (5'(shift2) + 5'd1));
    end

    // Input and feedback terms s2 - q
    logic [17:0] partial;
    logic [17:0] partial_next;

    always_comb begin
        logic signed [17:0] previous;
        logic signed [17:0] older;
        logic [5:0]         shift;

        previous = 18'($signed(phase[8] ? hold_x[15:0] : hold_u[15:0]));
        older = 18'($signed(phase[8] ? hold_u[15:0] : hold_y[15:0]));
        shift = 6'(phase[8] ? shift1 : shift2);
        partial_next = previous - older + (older >>> shift) - (older >>> (2 * shift + 6'd2));
    end

    always_ff @(posedge clk) begin
        if (phase[8] | phase[9]) begin
            partial <= partial_next;
        end
    end

    // One multiplier for the four products of a slot
    logic [15:0] multiplicand;
    logic [15:0] multiplier;
    logic [31:0] product_rows [9];
    logic [31:0] product_sum [2];
    logic [31:0] product_q [2];
    logic [17:0] product;

    always_comb begin
        if (phase[7]) begin
            multiplicand = notch_dout_q[31:16];
            multiplier = hold_x[31:16];
        end else if (phase[8]) begin
            multiplicand = reduced[31:16];
            multiplier = hold_u[31:16];
        end else if (phase[9]) begin
            multiplicand = hold_a[15:0];
            multiplier = hold_u[31:16];
        end else begin
            multiplicand = reduced[15:0];
            multiplier = hold_y[31:16];
        end
    end

    // Booth rows with inverted sign bits
    // The constant row removes the 2^16 offset of each of the eight rows.
    always_comb begin
        logic [16:0] bits;
        logic [16:0] single;
        logic [16:0] double;
        logic [8:0]  negative;

        bits = {multiplier, 1'b0};
        single = {multiplicand[15], multiplicand};
        double = {multiplicand, 1'b0};
        negative[0] = 1'b0;
        for (int d = 0; d < 8; d++) begin
            logic        one;
            logic        two;
            logic [16:0] pattern;

            one = bits[2 * d + 1] ^ bits[2 * d];
            two = (bits[2 * d + 2] & ~bits[2 * d + 1] & ~bits[2 * d]) | (~bits[2 * d + 2] & bits[2 * d + 1] & bits[2 * d]);
            negative[d + 1] = bits[2 * d + 2];
            pattern = ({17{one}} & single) | ({17{two}} & double);
            pattern = pattern ^ {17{negative[d + 1]}};
            product_rows[d] = (32'({~pattern[16], pattern[15:0]}) << (2 * d)) | ((32'(negative[d]) << (2 * d)) >> 2);
        end
        product_rows[8] = 32'hAAAB_0000 | (32'(negative[8]) << 14);
    end

    // Bits that each row can set
    function automatic mask_list row_masks();
        mask_list masks;
        masks = '0;
        for (int d = 0; d < 8; d++) begin
            masks[d] = ((64'd1 << 17) - 64'd1) << (2 * d);
            if (d > 0) begin
                masks[d][2 * d - 2] = 1'b1;
            end
        end
        masks[8] = 64'hAAAB_0000 | (64'd1 << 14);
        return masks;
    endfunction

    // Below the lowest bit that both rows can set no carry forms, and the sum is read from bit 14
    function automatic int read_low(input logic [63:0] both);
        for (int b = 0; b < 14; b++) begin
            if (both[b]) begin
                return b;
            end
        end
        return 14;
    endfunction

    localparam mask_list STAGE_MASKS = csa_masks(9, 2, 32, row_masks());
    localparam int READ_LOW = read_low(STAGE_MASKS[0] & STAGE_MASKS[1]);

    csa_tree #(
        .ROWS     (9),
        .WIDTH    (32),
        .OUT_ROWS (2)
    ) u_product_tree (
        .rows   (product_rows),
        .result (product_sum)
    );

    for (genvar r = 0; r < 2; r++) begin : g_product_row
        for (genvar b = 0; b < 32; b++) begin : g_bit
            if (b >= READ_LOW && STAGE_MASKS[r][b]) begin : g_live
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

    always_ff @(posedge clk) begin
        product <= 18'((product_q[0][31:READ_LOW] + product_q[1][31:READ_LOW]) >> (14 - READ_LOW));
    end

    // Section constants K = s2 + p1 - p2 - q
    logic [19:0] section_constant;

    always_ff @(posedge clk) begin
        if (phase[9] | phase[11]) begin
            section_constant <= 20'($signed(partial)) + 20'($signed(product));
        end else if (phase[10] | phase[12]) begin
            section_constant <= section_constant - 20'($signed(product));
        end
    end

    // Section outputs before the enables
    logic [15:0] t1;
    logic [15:0] t2;
    logic [15:0] out1;

    assign t1 = saturate(21'($signed(error)) + 21'($signed(section_constant)));
    assign t2 = saturate(21'($signed(out1)) + 21'($signed(section_constant)));

    // Section 1 output
    logic t1_negative;

    always_ff @(posedge clk) begin
        if (phase[11]) begin
            out1 <= enable1 ? t1 : error;
            t1_negative <= t1[15];
        end
    end

    // Section 2 output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_chan <= '0;
            out_data <= '0;
        end else begin
            out_valid <= phase[13];
            if (phase[13]) begin
                out_chan <= slot_chan;
                if (slot_absent) begin
                    out_data <= 16'h8000;
                end else if (enable2) begin
                    out_data <= t2;
                end else begin
                    out_data <= out1;
                end
            end
        end
    end

    logic t2_negative;
    logic u1_negative;

    always_ff @(posedge clk) begin
        if (phase[13]) begin
            t2_negative <= t2[15];
            u1_negative <= u1_late[15];
        end
    end

    // Adapt the notch coefficients
    logic [15:0] a1_next;
    logic [15:0] a2_next;

    always_ff @(posedge clk) begin
        if (phase[12]) begin
            a1_next <= (enable1 & adapt) ? stepped(a_late[31:16], t1_negative ^ x1_late[15], adapt_step) : a_late[31:16];
        end
        if (phase[14]) begin
            a2_next <= (enable2 & adapt) ? stepped(a_late[15:0], t2_negative ^ u1_negative, adapt_step) : a_late[15:0];
        end
    end

    // Write the states back
    always_comb begin
        wb_slot = |phase[15:12];
        wb_skip = slot_absent;
        if (phase[12]) begin
            wb_addr = {2'b00, slot_chan, 2'd0};
            wb_data = {error, x1_late};
        end else if (phase[13]) begin
            wb_addr = {2'b00, slot_chan, 2'd1};
            wb_data = {out1, u1_late};
        end else if (phase[14]) begin
            wb_addr = {2'b00, slot_chan, 2'd2};
            wb_data = {out_data, y1_late};
        end else begin
            wb_addr = {2'b00, slot_chan, 2'd3};
            wb_data = {a1_next, a2_next};
        end
    end

endmodule
