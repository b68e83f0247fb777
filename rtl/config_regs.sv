// Configuration and status registers

module config_regs (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              cmd_valid,
    input  logic [1:0]        cmd_opcode,
    input  logic [15:0]       cmd_address,
    input  logic [95:0]       cmd_data,
    input  logic              opcode_error,

    output logic              run,
    output logic [12:0]       med_thr,
    output logic [6:0]        med_min,
    output logic [63:0]       mask,
    output logic              ped_write,
    output logic [5:0]        ped_index,
    output logic [11:0]       ped_value,

    output logic [3:0]        cfg_valid,
    output logic [1:0]        cfg_target,
    output logic [7:0]        cfg_addr,
    output logic [95:0]       cfg_data,

    input  logic              frame_drop,
    input  logic [3:0]        write_drop,
    output logic [5:0]        frames_dropped,
    output logic [5:0]        writes_dropped,
    output logic [5:0]        downlink_errors
);

    localparam logic [1:0] OPCODE_REGISTER = 2'd1;
    localparam logic [1:0] TARGET_REGISTER = 2'd0;

    logic        register_write;
    logic        memory_write;
    logic        write_ctrl;
    logic        write_med_thr;
    logic        write_med_min;
    logic        write_mask0;
    logic        write_mask1;
    logic        write_partition;
    logic        address_error;
    logic        mask0_clk;
    logic        mask1_clk;
    logic [31:0] mask0;
    logic [31:0] mask1;
    logic [2:0]  writes_dropped_now;
    logic [1:0]  errors_now;
    logic [6:0]  frames_dropped_sum;
    logic [6:0]  writes_dropped_sum;
    logic [6:0]  downlink_errors_sum;

    // Decode the command
    assign register_write  = cmd_valid && (cmd_opcode == OPCODE_REGISTER);
    assign memory_write    = cmd_valid && (cmd_opcode != OPCODE_REGISTER);
    assign write_ctrl      = register_write && (cmd_address == 16'h0000);
    assign write_med_thr   = register_write && (cmd_address == 16'h0001);
    assign write_med_min   = register_write && (cmd_address == 16'h0002);
    assign write_mask0     = register_write && (cmd_address == 16'h0003);
    assign write_mask1     = register_write && (cmd_address == 16'h0004);
    assign write_partition = register_write && (cmd_address[15:2] == 14'h0004) && (cmd_address[1:0] != 2'd3);
    assign ped_write       = register_write && (cmd_address[15:6] == 10'h004);
    assign ped_index       = cmd_address[5:0];
    assign ped_value       = cmd_data[11:0];
    assign address_error   = register_write && !(write_ctrl || write_med_thr || write_med_min || write_mask0 ||
                                                 write_mask1 || write_partition || ped_write);

    // Engine registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run     <= 1'b1;
            med_thr <= 13'd256;
            med_min <= 7'd0;
        end else begin
            if (write_ctrl) begin
                run <= cmd_data[0];
            end
            if (write_med_thr) begin
                med_thr <= cmd_data[12:0];
            end
            if (write_med_min) begin
                med_min <= cmd_data[6:0];
            end
        end
    end

    // Channel masks
    // The gates open during reset, so that the masks take their reset value at a clock
    // edge even where the reset was low from the start and no reset edge came.
    clock_gate u_mask0_gate (
        .clk         (clk),
        .enable      (!rst_n || write_mask0),
        .test_enable (scan_en),
        .gated_clk   (mask0_clk)
    );

    clock_gate u_mask1_gate (
        .clk         (clk),
        .enable      (!rst_n || write_mask1),
        .test_enable (scan_en),
        .gated_clk   (mask1_clk)
    );

    always_ff @(posedge mask0_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask0 <= 32'h0;
        end else begin
            mask0 <= cmd_data[31:0];
        end
    end

    always_ff @(posedge mask1_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask1 <= 32'h0;
        end else begin
            mask1 <= cmd_data[31:0];
        end
    end

    assign mask = {mask1, mask0};

    // Partition configuration bus
    // Partition registers go to all four partitions, memory words to the one addressed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid  <= 4'b0000;
            cfg_target <= TARGET_REGISTER;
            cfg_addr   <= 8'h00;
        end else begin
            cfg_valid <= 4'b0000;
            if (write_partition) begin
                cfg_valid  <= 4'b1111;
                cfg_target <= TARGET_REGISTER;
                cfg_addr   <= {6'd0, cmd_address[1:0]};
            end else if (memory_write) begin
                cfg_valid  <= 4'b0001 << cmd_address[9:8];
                cfg_target <= cmd_opcode - 2'd1;
                cfg_addr   <= cmd_address[7:0];
            end
        end
    end

    // The decoder holds the data until the next packet's data bytes, well past the bus cycle.
    assign cfg_data = cmd_data;

    // Count the events of this cycle
    assign writes_dropped_now = {2'b00, write_drop[0]} + {2'b00, write_drop[1]} +
                                {2'b00, write_drop[2]} + {2'b00, write_drop[3]};
    assign errors_now         = {1'b0, opcode_error} + {1'b0, address_error};

    // Add with a carry out
    assign frames_dropped_sum  = {1'b0, frames_dropped} + {6'd0, frame_drop};
    assign writes_dropped_sum  = {1'b0, writes_dropped} + {4'd0, writes_dropped_now};
    assign downlink_errors_sum = {1'b0, downlink_errors} + {5'd0, errors_now};

    // Status counters, held at 63 once they reach it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_dropped  <= 6'd0;
            writes_dropped  <= 6'd0;
            downlink_errors <= 6'd0;
        end else begin
            frames_dropped  <= frames_dropped_sum[6] ? 6'd63 : frames_dropped_sum[5:0];
            writes_dropped  <= writes_dropped_sum[6] ? 6'd63 : writes_dropped_sum[5:0];
            downlink_errors <= downlink_errors_sum[6] ? 6'd63 : downlink_errors_sum[5:0];
        end
    end

endmodule
