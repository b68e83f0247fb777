// Memory BIST sequencer

module bist_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start_request,
    input  logic        engine_idle,
    input  logic [3:0]  part_idle,
    input  logic        buffer_empty,
    input  logic        framer_idle,
    input  logic [33:0] fail,

    output logic        hold,
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_port,
    output logic [7:0]  bist_addr,
    output logic        bist_inv,
    output logic        bist_chk,
    output logic        bist_clr,

    output logic        done,
    output logic        running,
    output logic        fault
);

    // Cycles the engine must look idle in a row, covering the hold's round trip
    localparam logic [7:0] SETTLE_CYCLES = 8'd4;

    // Cycles from the last read until every fail bit has reached the top
    localparam logic [7:0] DRAIN_CYCLES  = 8'd16;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_IDLE,
        ENABLE,
        MARCH,
        FINISH,
        DRAIN
    } state_t;

    state_t     state;
    logic       start_sync;
    logic       start_last;
    logic       start_edge;
    logic       engine_quiet;
    logic [7:0] count;
    logic [1:0] pass;
    logic [2:0] element;
    logic       second_op;
    logic       single_op;
    logic       descending;
    logic       op_write;
    logic       op_inv;
    logic       element_end;
    logic       pass_end;

    // Synchronize START from the TAP
    // Both stages reset to 1, so a START left high across a reset does not start a run.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_request),
        .q     (start_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_last <= 1'b1;
        end else begin
            start_last <= start_sync;
        end
    end

    assign start_edge   = start_sync && !start_last;
    assign engine_quiet = engine_idle && (&part_idle) && buffer_empty && framer_idle;

    // Decode the March C- element
    // Element 0 writes 0, elements 1 to 4 read then write, element 5 reads 0; 3 and 4 run down.
    assign single_op   = (element == 3'd0) || (element == 3'd5);
    assign descending  = (element == 3'd3) || (element == 3'd4);
    assign op_write    = (element == 3'd0) || (!single_op && second_op);
    assign op_inv      = single_op ? 1'b0 : (second_op ? element[0] : !element[0]);
    assign element_end = (count == 8'hFF) && (single_op || second_op);
    assign pass_end    = element_end && (element == 3'd5);

    // Run the sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            count     <= 8'd0;
            pass      <= 2'd0;
            element   <= 3'd0;
            second_op <= 1'b0;
            hold      <= 1'b0;
            bist_en   <= 1'b0;
            bist_men  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_port <= 1'b0;
            bist_addr <= 8'h00;
            bist_inv  <= 1'b0;
            bist_chk  <= 1'b0;
            bist_clr  <= 1'b0;
            done      <= 1'b0;
            running   <= 1'b0;
            fault     <= 1'b0;
        end else begin
            bist_clr <= 1'b0;
            bist_men <= 1'b0;
            case (state)
                IDLE: begin
                    if (start_edge) begin
                        state    <= WAIT_IDLE;
                        count    <= 8'd0;
                        hold     <= 1'b1;
                        bist_clr <= 1'b1;
                        done     <= 1'b0;
                        running  <= 1'b1;
                    end
                end

                WAIT_IDLE: begin
                    if (!engine_quiet) begin
                        count <= 8'd0;
                    end else if (count == SETTLE_CYCLES - 8'd1) begin
                        state   <= ENABLE;
                        bist_en <= 1'b1;
                    end else begin
                        count <= count + 8'd1;
                    end
                end

                ENABLE: begin
                    state     <= MARCH;
                    count     <= 8'd0;
                    pass      <= 2'd0;
                    element   <= 3'd0;
                    second_op <= 1'b0;
                end

                MARCH: begin
                    bist_men  <= 1'b1;
                    bist_wen  <= op_write;
                    bist_inv  <= op_inv;
                    bist_chk  <= pass[0];
                    bist_port <= pass[1];
                    bist_addr <= descending ? ~count : count;
                    second_op <= !single_op && !second_op;
                    if (single_op || second_op) begin
                        count <= count + 8'd1;
                    end
                    if (element_end) begin
                        element <= pass_end ? 3'd0 : element + 3'd1;
                    end
                    if (pass_end) begin
                        pass <= pass + 2'd1;
                        if (pass == 2'd3) begin
                            state <= FINISH;
                        end
                    end
                end

                // Access off, then BIST_EN off, then one idle cycle before the release
                FINISH: begin
                    count <= count + 8'd1;
                    if (count == 8'd1) begin
                        bist_en <= 1'b0;
                    end
                    if (count == 8'd3) begin
                        state <= DRAIN;
                        count <= 8'd0;
                        hold  <= 1'b0;
                    end
                end

                DRAIN: begin
                    if (count == DRAIN_CYCLES - 8'd1) begin
                        state   <= IDLE;
                        done    <= 1'b1;
                        running <= 1'b0;
                        fault   <= |fail;
                    end else begin
                        count <= count + 8'd1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
