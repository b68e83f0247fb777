// Configuration write buffer and memory clear

module write_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_valid,
    input  logic [1:0]  cfg_target,
    input  logic [7:0]  cfg_addr,
    input  logic [95:0] cfg_data,

    input  logic        coef_wb_valid,
    input  logic [7:0]  coef_wb_addr,
    input  logic [95:0] coef_wb_data,
    input  logic        notch_wb_slot,
    input  logic        notch_wb_skip,
    input  logic [7:0]  notch_wb_addr,
    input  logic [31:0] notch_wb_data,
    input  logic [1:0]  coef_busy_sets,
    input  logic        notch_busy,
    input  logic        bist_block,

    output logic [3:0]  mem_enable,
    output logic [7:0]  mem_addr [4],
    output logic [31:0] mem_data [4],

    output logic [4:0]  lms_register,
    output logic [14:0] notch_register,
    output logic        coef_set_register,
    output logic        clearing,

    output logic        stat_ready,
    output logic        stat_cfg_drop
);

    localparam logic [1:0] TARGET_REGISTER = 2'd0;
    localparam logic [1:0] TARGET_COEF = 2'd1;
    localparam logic [1:0] TARGET_NOTCH = 2'd2;

    // Boundary registers
    logic        cfg_valid_q;
    logic [1:0]  cfg_target_q;
    logic [7:0]  cfg_addr_q;
    logic [95:0] cfg_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        cfg_target_q <= cfg_target;
        cfg_addr_q <= cfg_addr;
        cfg_data_q <= cfg_data;
    end

    // Partition registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_register <= {1'b1, 4'd6};
            notch_register <= {3'b000, 4'd4, 4'd5, 4'd5};
            coef_set_register <= 1'b0;
        end else if (cfg_valid_q && cfg_target_q == TARGET_REGISTER) begin
            if (cfg_addr_q == 8'd0) begin
                lms_register <= {cfg_data_q[8], cfg_data_q[3:0]};
            end
            if (cfg_addr_q == 8'd1) begin
                notch_register <= {cfg_data_q[18:16], cfg_data_q[11:0]};
            end
            if (cfg_addr_q == 8'd2) begin
                coef_set_register <= cfg_data_q[0];
            end
        end
    end

    // In-order entry queue
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic        push;
    logic        pop;
    logic        full;
    logic        entry_coef [4];
    logic [7:0]  entry_addr [4];
    logic [95:0] entry_data [4];

    assign full = count[2];
    assign push = cfg_valid_q & (cfg_target_q == TARGET_COEF || cfg_target_q == TARGET_NOTCH) & ~full;

    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        gated_clk;
        logic        coef;
        logic [7:0]  addr;
        logic [95:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 2'(e)),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            coef <= cfg_target_q == TARGET_COEF;
            addr <= cfg_addr_q;
            data <= cfg_data_q;
        end

        assign entry_coef[e] = coef;
        assign entry_addr[e] = addr;
        assign entry_data[e] = data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            stat_cfg_drop <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(push) - 3'(pop);
            stat_cfg_drop <= cfg_valid_q & (cfg_target_q == TARGET_COEF || cfg_target_q == TARGET_NOTCH) & full;
        end
    end

    // Head entry and where it may go
    logic        head_valid;
    logic        head_coef;
    logic [7:0]  head_addr;
    logic [95:0] head_data;
    logic        coef_protected;
    logic        notch_protected;

    assign head_valid = count != 3'd0;
    assign head_coef = entry_coef[read_pointer];
    assign head_addr = entry_addr[read_pointer];
    assign head_data = entry_data[read_pointer];
    assign coef_protected = ~head_addr[6] & coef_busy_sets[head_addr[7]];
    assign notch_protected = head_addr[7:6] == 2'b00 && notch_busy;

    // Memory clear after reset and after every BIST run
    logic       clear_pending;
    logic [7:0] clear_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            clear_addr <= '0;
        end else if (bist_block) begin
            clear_pending <= 1'b1;
            clear_addr <= '0;
        end else if (clear_pending) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'hFF) begin
                clear_pending <= 1'b0;
            end
        end
    end

    assign clearing = clear_pending;

    // Choose each port B write
    logic        coef_match;
    logic        coef_direct;
    logic        notch_match;
    logic        notch_direct;
    logic        functional;
    logic [3:0]  enable_next;
    logic [7:0]  addr_next [4];
    logic [31:0] data_next [4];

    assign functional = ~bist_block & ~clear_pending;
    assign coef_match = functional & coef_wb_valid & head_valid & head_coef & (head_addr == coef_wb_addr);
    assign coef_direct = functional & ~coef_wb_valid & head_valid & head_coef & ~coef_protected;
    assign notch_match = functional & notch_wb_slot & head_valid & ~head_coef & (head_addr == notch_wb_addr);
    assign notch_direct = functional & ~notch_wb_slot & head_valid & ~head_coef & ~notch_protected;
    assign pop = coef_match | coef_direct | notch_match | notch_direct;

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            enable_next[m] = (clear_pending & ~bist_block) | (functional & coef_wb_valid) | coef_direct;
            if (clear_pending) begin
                addr_next[m] = clear_addr;
                data_next[m] = '0;
            end else if (coef_wb_valid) begin
                addr_next[m] = coef_wb_addr;
                data_next[m] = coef_match ? head_data[32 * m +: 32] : coef_wb_data[32 * m +: 32];
            end else begin
                addr_next[m] = head_addr;
                data_next[m] = head_data[32 * m +: 32];
            end
        end

        enable_next[3] = (clear_pending & ~bist_block) | (functional & notch_wb_slot & ~notch_wb_skip) | notch_match | notch_direct;
        if (clear_pending) begin
            addr_next[3] = clear_addr;
            data_next[3] = '0;
        end else if (notch_wb_slot) begin
            addr_next[3] = notch_wb_addr;
            data_next[3] = notch_match ? head_data[31:0] : notch_wb_data;
        end else begin
            addr_next[3] = head_addr;
            data_next[3] = head_data[31:0];
        end
    end

    // Port B pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= '0;
        end else begin
            mem_enable <= enable_next;
        end
    end

    always_ff @(posedge clk) begin
        mem_addr <= addr_next;
        mem_data <= data_next;
    end

    // Status outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_ready <= 1'b0;
        end else begin
            stat_ready <= ~clear_pending;
        end
    end

endmodule
