// Frame information queue

module frame_info_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        info_valid,
    input  logic [15:0] info_frame,
    input  logic [3:0]  info_absent,
    input  logic        info_fallback,
    input  logic [6:0]  info_candidates,
    input  logic [12:0] info_median,

    input  logic        admit,
    input  logic        drop,
    input  logic        pop,

    output logic        head_valid,
    output logic [15:0] head_frame,
    output logic [3:0]  head_absent,
    output logic        head_fallback,
    output logic [6:0]  head_candidates,
    output logic [12:0] head_median
);

    localparam int DEPTH = 16;
    localparam int WIDTH = 41;

    logic [1:0]       announced_valid;
    logic [WIDTH-1:0] announced [2];
    logic [1:0]       announced_clk;
    logic             announce_slot;
    logic             decide_slot;
    logic [WIDTH-1:0] pending;
    logic [WIDTH-1:0] entries [DEPTH];
    logic [DEPTH-1:0] entry_clk;
    logic [3:0]       tail;
    logic [3:0]       head;
    logic [4:0]       count;

    // Hold announced frames until their first entries decide
    // A frame's information can arrive before the previous frame's first entry, so two are kept.
    for (genvar a = 0; a < 2; a++) begin : g_announced
        logic [WIDTH-1:0] stored;

        clock_gate u_announced_gate (
            .clk         (clk),
            .enable      (info_valid && (announce_slot == a[0])),
            .test_enable (scan_en),
            .gated_clk   (announced_clk[a])
        );

        always_ff @(posedge announced_clk[a]) begin
            stored <= {info_median, info_candidates, info_fallback, info_absent, info_frame};
        end

        assign announced[a] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            announced_valid <= 2'b00;
            announce_slot   <= 1'b0;
            decide_slot     <= 1'b0;
        end else begin
            if (info_valid) begin
                announced_valid[announce_slot] <= 1'b1;
                announce_slot                  <= !announce_slot;
            end
            if (admit || drop) begin
                announced_valid[decide_slot] <= 1'b0;
                decide_slot                  <= !decide_slot;
            end

            // Check every decision has its frame's information
            assert (!(admit || drop) || announced_valid[decide_slot]);
            assert (!info_valid || !announced_valid[announce_slot]);
        end
    end

    assign pending = announced[decide_slot];

    // Store admitted frames, one clock gate per entry
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic [WIDTH-1:0] stored;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (admit && (tail == i[3:0])),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            stored <= pending;
        end

        assign entries[i] = stored;
    end

    // Queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail  <= 4'd0;
            head  <= 4'd0;
            count <= 5'd0;
        end else begin
            if (admit) begin
                tail <= tail + 4'd1;
            end
            if (pop) begin
                head <= head + 4'd1;
            end
            if (admit && !pop) begin
                count <= count + 5'd1;
            end else if (pop && !admit) begin
                count <= count - 5'd1;
            end

            // Check the admission rule keeps the queue within its depth
            assert (!admit || (count < 5'(DEPTH)));
            assert (!pop || head_valid);
        end
    end

    assign head_valid = count != 5'd0;
    assign {head_median, head_candidates, head_fallback, head_absent, head_frame} = entries[head];

endmodule
