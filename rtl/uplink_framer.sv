// Uplink framer

module uplink_framer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        head_valid,
    input  logic [15:0] head_frame,
    input  logic [3:0]  head_absent,
    input  logic        head_fallback,
    input  logic [6:0]  head_candidates,
    input  logic [12:0] head_median,
    output logic        head_pop,

    input  logic        entry_valid,
    input  logic [63:0] entry_data,
    output logic        entry_take,
    output logic        output_free,

    input  logic        bist_fault,
    input  logic [5:0]  frames_dropped,
    input  logic [5:0]  writes_dropped,
    input  logic [5:0]  downlink_errors,

    output logic        ul_valid,
    output logic [31:0] ul_data,
    input  logic        ul_ready,

    output logic        idle
);

    localparam logic [5:0] WORD_STATUS = 6'd33;

    logic        sending;
    logic [5:0]  word_index;
    logic [12:0] frame_median;
    logic        data_word;
    logic        high_half;
    logic        word_ready;
    logic        load;
    logic [31:0] next_word;

    // Choose the next word of the frame
    // Word 0 is the header, words 1 to 32 the data, word 33 the status. The header waits for the
    // frame's first entry, so that it does not leave a gap before the first data word.
    assign output_free = !ul_valid || ul_ready;
    assign data_word   = sending && (word_index != WORD_STATUS);

    // Odd data words, at even word indexes, carry partitions 3 and 2
    assign high_half = !word_index[0];

    always_comb begin
        if (!sending) begin
            word_ready = head_valid && entry_valid;
            next_word  = {4'hA, head_absent, head_fallback, head_candidates, head_frame};
        end else if (data_word) begin
            word_ready = entry_valid;
            next_word  = high_half ? entry_data[63:32] : entry_data[31:0];
        end else begin
            word_ready = 1'b1;
            next_word  = {frame_median, bist_fault, frames_dropped, writes_dropped, downlink_errors};
        end
    end

    assign load       = output_free && word_ready;
    assign head_pop   = load && !sending;
    assign entry_take = load && data_word && high_half;

    // Step through the frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            word_index <= 6'd0;
        end else if (load) begin
            if (!sending) begin
                sending    <= 1'b1;
                word_index <= 6'd1;
            end else if (word_index == WORD_STATUS) begin
                sending    <= 1'b0;
                word_index <= 6'd0;
            end else begin
                word_index <= word_index + 6'd1;
            end
        end
    end

    // Keep the frame's median for its status word
    // Follow the queue head between frames, which keeps ul_ready off this register's enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_median <= 13'd0;
        end else if (!sending) begin
            frame_median <= head_median;
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ul_valid <= 1'b0;
            ul_data  <= 32'h0;
        end else begin
            if (load) begin
                ul_valid <= 1'b1;
                ul_data  <= next_word;
            end else if (ul_ready) begin
                ul_valid <= 1'b0;
            end
        end
    end

    assign idle = !sending && !ul_valid;

endmodule
