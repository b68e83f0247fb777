// Dispatch

module dispatch (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    parts_ready,
    input  logic                    result_valid,
    input  logic                    result_half,
    input  logic [12:0]             result_median,
    input  logic                    result_fallback,
    input  logic [6:0]              result_candidates,
    output logic                    result_take,

    input  logic [1:0][3:0][12:0]   frame_heads,
    input  logic [1:0][3:0]         frame_absent,
    output logic                    frame_shift,
    output logic                    frame_release,
    output logic                    frame_half,
    output logic                    busy,
    output logic                    closing,

    output logic                    smp_valid,
    output logic [3:0]              smp_chan,
    output logic [3:0]              smp_absent,
    output logic [3:0][12:0]        smp_data,
    output logic [12:0]             med_value,

    output logic                    info_valid,
    output logic [15:0]             info_frame,
    output logic [3:0]              info_absent,
    output logic                    info_fallback,
    output logic [6:0]              info_candidates,
    output logic [12:0]             info_median
);

    logic [5:0]  step;
    logic [15:0] frame_number;
    logic        finishing;
    logic        slot;

    // Start a frame after the last slot of the previous one
    assign finishing = busy && (step == 6'd63);
    assign result_take = result_valid && parts_ready && (!busy || finishing);

    // Let the next frame take its last words 20 cycles before this one ends
    // Its median is then known about as its slot 0 becomes free, 19 to 21
    // cycles after its last FIFO read, as in steady traffic.
    assign closing = busy && (step >= 6'd44);

    // Send a slot every fourth cycle
    assign slot = busy && (step[1:0] == 2'd0);
    assign frame_shift = slot;
    assign frame_release = busy && (step == 6'd60);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 6'd0;
            frame_half <= 1'b0;
            frame_number <= 16'd0;
            med_value <= 13'd0;
            info_valid <= 1'b0;
            info_frame <= 16'd0;
            info_absent <= 4'd0;
            info_fallback <= 1'b0;
            info_candidates <= 7'd0;
        end else begin
            info_valid <= result_take;
            if (result_take) begin
                busy <= 1'b1;
                step <= 6'd0;
                frame_half <= result_half;
                frame_number <= frame_number + 16'd1;
                med_value <= result_median;
                info_frame <= frame_number;
                info_absent <= frame_absent[result_half];
                info_fallback <= result_fallback;
                info_candidates <= result_candidates;
            end else if (busy) begin
                step <= step + 6'd1;
                if (finishing) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // Share the frame registers, which hold for the whole frame
    assign info_median = med_value;
    assign smp_absent = info_absent;

    // Register the slot's four samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_chan <= 4'd0;
            smp_data <= '0;
        end else begin
            smp_valid <= slot;
            if (slot) begin
                smp_chan <= step[5:2];
                for (int p = 0; p < 4; p++) begin
                    smp_data[p] <= info_absent[p] ? 13'd0 : frame_heads[frame_half][p];
                end
            end
        end
    end

endmodule
