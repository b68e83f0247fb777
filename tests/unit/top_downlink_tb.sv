// Downlink decoder and configuration registers

`timescale 1ns / 1ps

module top_downlink_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        dl_valid = 1'b0;
    logic [7:0]  dl_data = 8'h00;
    logic        frame_drop = 1'b0;
    logic [3:0]  write_drop = 4'b0000;

    logic        cmd_valid;
    logic [1:0]  cmd_opcode;
    logic [15:0] cmd_address;
    logic [95:0] cmd_data;
    logic        opcode_error;
    logic        run;
    logic [12:0] med_thr;
    logic [6:0]  med_min;
    logic [63:0] mask;
    logic        ped_write;
    logic [5:0]  ped_index;
    logic [11:0] ped_value;
    logic [3:0]  cfg_valid;
    logic [1:0]  cfg_target;
    logic [7:0]  cfg_addr;
    logic [95:0] cfg_data;
    logic [5:0]  frames_dropped;
    logic [5:0]  writes_dropped;
    logic [5:0]  downlink_errors;

    int errors = 0;
    int cycle = 0;
    int last_byte_cycle;

    always #3.759 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    downlink_decoder u_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .dl_valid     (dl_valid),
        .dl_data      (dl_data),
        .cmd_valid    (cmd_valid),
        .cmd_opcode   (cmd_opcode),
        .cmd_address  (cmd_address),
        .cmd_data     (cmd_data),
        .opcode_error (opcode_error)
    );

    config_regs u_config (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cmd_valid       (cmd_valid),
        .cmd_opcode      (cmd_opcode),
        .cmd_address     (cmd_address),
        .cmd_data        (cmd_data),
        .opcode_error    (opcode_error),
        .run             (run),
        .med_thr         (med_thr),
        .med_min         (med_min),
        .mask            (mask),
        .ped_write       (ped_write),
        .ped_index       (ped_index),
        .ped_value       (ped_value),
        .cfg_valid       (cfg_valid),
        .cfg_target      (cfg_target),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
        .frame_drop      (frame_drop),
        .write_drop      (write_drop),
        .frames_dropped  (frames_dropped),
        .writes_dropped  (writes_dropped),
        .downlink_errors (downlink_errors)
    );

    // Record what reaches the partitions and the frame path
    int          cfg_count = 0;
    int          cfg_cycle;
    logic [3:0]  cfg_seen_valid;
    logic [1:0]  cfg_seen_target;
    logic [7:0]  cfg_seen_addr;
    logic [95:0] cfg_seen_data;
    int          ped_count = 0;
    int          ped_cycle;
    logic [5:0]  ped_seen_index;
    logic [11:0] ped_seen_value;

    always @(posedge clk) begin
        if (cfg_valid != 4'b0000) begin
            cfg_count       <= cfg_count + 1;
            cfg_cycle       <= cycle;
            cfg_seen_valid  <= cfg_valid;
            cfg_seen_target <= cfg_target;
            cfg_seen_addr   <= cfg_addr;
            cfg_seen_data   <= cfg_data;
        end
        if (ped_write) begin
            ped_count      <= ped_count + 1;
            ped_cycle      <= cycle;
            ped_seen_index <= ped_index;
            ped_seen_value <= ped_value;
        end
    end

    task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
        if (got !== want) begin
            $display("ERROR %s: got %0h, expected %0h", what, got, want);
            errors++;
        end
    endtask

    task automatic send_byte(input logic [7:0] value);
        dl_valid <= 1'b1;
        dl_data  <= value;
        @(posedge clk);
        last_byte_cycle = cycle;
        dl_valid <= 1'b0;
        dl_data  <= 8'hXX;
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] value);
        send_byte(8'h01);
        send_byte(address[15:8]);
        send_byte(address[7:0]);
        for (int i = 3; i >= 0; i--) begin
            send_byte(value[8*i +: 8]);
        end
    endtask

    task automatic coefficient_write(input logic [7:0] partition, input logic [7:0] word, input logic [95:0] value);
        send_byte(8'h02);
        send_byte(partition);
        send_byte(word);
        for (int i = 11; i >= 0; i--) begin
            send_byte(value[8*i +: 8]);
        end
    endtask

    task automatic notch_write(input logic [7:0] partition, input logic [7:0] word, input logic [31:0] value);
        send_byte(8'h03);
        send_byte(partition);
        send_byte(word);
        for (int i = 3; i >= 0; i--) begin
            send_byte(value[8*i +: 8]);
        end
    endtask

    // Wait for edges, then read the registers after they have updated
    task automatic idle_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    initial begin
        #200000;
        $display("top downlink: FAIL, watchdog");
        $finish;
    end

    initial begin
        int expected_errors;
        int cfg_before;

        // Bytes during reset are ignored
        dl_valid = 1'b1;
        dl_data  = 8'h01;
        idle_cycles(5);
        dl_valid = 1'b0;
        rst_n = 1'b1;
        idle_cycles(4);

        $display("reset values");
        check("run", run, 1);
        check("med_thr", med_thr, 256);
        check("med_min", med_min, 0);
        check("mask", mask, 0);
        check("errors after reset", downlink_errors, 0);

        $display("engine registers, two cycles after the last byte");
        register_write(16'h0000, 32'h0000_0000);
        idle_cycles(1);
        check("run one cycle after", run, 1);
        idle_cycles(1);
        check("run two cycles after", run, 0);
        register_write(16'h0001, 32'hFFFF_FFFF);
        idle_cycles(2);
        check("med_thr masked", med_thr, 13'h1FFF);
        register_write(16'h0002, 32'h0000_0125);
        idle_cycles(2);
        check("med_min masked", med_min, 7'h25);
        register_write(16'h0003, 32'hDEAD_BEEF);
        register_write(16'h0004, 32'h0123_4567);
        idle_cycles(2);
        check("mask", mask, 64'h0123_4567_DEAD_BEEF);
        register_write(16'h0000, 32'h0000_0001);
        idle_cycles(2);
        check("run back", run, 1);

        $display("pedestal write");
        register_write(16'h0105, 32'h1234_5ABC);
        idle_cycles(3);
        check("pedestal count", ped_count, 1);
        check("pedestal index", ped_seen_index, 5);
        check("pedestal value", ped_seen_value, 12'hABC);
        // The frame path's pedestal register takes the write at the second edge
        check("pedestal cycle", ped_cycle - last_byte_cycle, 2);
        register_write(16'h013F, 32'h0000_0800);
        idle_cycles(3);
        check("pedestal 63 index", ped_seen_index, 63);
        check("pedestal 63 value", ped_seen_value, 12'h800);

        $display("partition registers go to all four partitions");
        cfg_before = cfg_count;
        register_write(16'h0011, 32'h0007_0455);
        idle_cycles(3);
        check("partition register count", cfg_count - cfg_before, 1);
        check("partition register valid", cfg_seen_valid, 4'b1111);
        check("partition register target", cfg_seen_target, 0);
        check("partition register index", cfg_seen_addr, 1);
        check("partition register data", cfg_seen_data[31:0], 32'h0007_0455);
        // The bus is at the partition's port from the second edge, and its input register takes it at the third
        check("partition register cycle", cfg_cycle - last_byte_cycle, 3);
        register_write(16'h0012, 32'h0000_0001);
        idle_cycles(3);
        check("coefficient set index", cfg_seen_addr, 2);
        register_write(16'h0010, 32'h0000_0106);
        idle_cycles(3);
        check("LMS index", cfg_seen_addr, 0);
        check("LMS data", cfg_seen_data[31:0], 32'h0000_0106);

        $display("memory writes");
        coefficient_write(8'hFE, 8'h45, 96'h0102_0304_0506_0708_090A_0B0C);
        idle_cycles(3);
        check("coefficient valid", cfg_seen_valid, 4'b0100);
        check("coefficient target", cfg_seen_target, 1);
        check("coefficient word", cfg_seen_addr, 8'h45);
        check("coefficient data", cfg_seen_data, 96'h0102_0304_0506_0708_090A_0B0C);
        check("coefficient cycle", cfg_cycle - last_byte_cycle, 3);
        notch_write(8'h01, 8'hC3, 32'hA1B2_C3D4);
        idle_cycles(3);
        check("notch valid", cfg_seen_valid, 4'b0010);
        check("notch target", cfg_seen_target, 2);
        check("notch word", cfg_seen_addr, 8'hC3);
        check("notch data", cfg_seen_data[31:0], 32'hA1B2_C3D4);

        $display("packets back to back");
        cfg_before = cfg_count;
        coefficient_write(8'h03, 8'h10, 96'hFFEE_DDCC_BBAA_9988_7766_5544);
        notch_write(8'h00, 8'h11, 32'h1111_2222);
        register_write(16'h0001, 32'h0000_0777);
        coefficient_write(8'h02, 8'h12, 96'h1234_5678_9ABC_DEF0_0FED_CBA9);
        idle_cycles(3);
        check("back to back count", cfg_count - cfg_before, 3);
        check("back to back last word", cfg_seen_addr, 8'h12);
        check("back to back last valid", cfg_seen_valid, 4'b0100);
        check("back to back last data", cfg_seen_data, 96'h1234_5678_9ABC_DEF0_0FED_CBA9);
        check("back to back threshold", med_thr, 13'h0777);

        $display("gaps inside a packet");
        send_byte(8'h03);
        idle_cycles(2);
        send_byte(8'h03);
        send_byte(8'h20);
        idle_cycles(5);
        send_byte(8'h55);
        send_byte(8'h66);
        idle_cycles(1);
        send_byte(8'h77);
        send_byte(8'h88);
        idle_cycles(3);
        check("gapped valid", cfg_seen_valid, 4'b1000);
        check("gapped word", cfg_seen_addr, 8'h20);
        check("gapped data", cfg_seen_data[31:0], 32'h5566_7788);

        $display("downlink errors");
        expected_errors = 0;
        send_byte(8'h00);
        send_byte(8'h07);
        send_byte(8'hFF);
        expected_errors += 3;
        register_write(16'h0001, 32'h0000_0100);
        register_write(16'h0005, 32'h0000_0001);
        register_write(16'h0013, 32'h0000_0001);
        register_write(16'h0140, 32'h0000_0001);
        register_write(16'h8000, 32'h0000_0001);
        expected_errors += 4;
        send_byte(8'h04);
        register_write(16'h0002, 32'h0000_0003);
        expected_errors += 1;
        idle_cycles(3);
        check("downlink errors", downlink_errors, expected_errors);
        check("valid write among errors", med_min, 3);
        check("valid threshold among errors", med_thr, 13'h100);

        $display("status counters saturate");
        for (int i = 0; i < 15; i++) begin
            frame_drop <= 1'b1;
            write_drop <= 4'b1111;
            @(posedge clk);
        end
        frame_drop <= 1'b0;
        write_drop <= 4'b0000;
        idle_cycles(2);
        check("frames dropped below 63", frames_dropped, 15);
        check("writes dropped below 63", writes_dropped, 60);

        // Carry the write count past 63 with four drops in one cycle
        write_drop <= 4'b1111;
        @(posedge clk);
        write_drop <= 4'b0000;
        idle_cycles(2);
        check("writes dropped carried past 63", writes_dropped, 63);

        // Step the frame count to 62, then past 63
        for (int i = 0; i < 47; i++) begin
            frame_drop <= 1'b1;
            write_drop <= 4'b0101;
            @(posedge clk);
        end
        frame_drop <= 1'b0;
        write_drop <= 4'b0000;
        idle_cycles(2);
        check("frames dropped at 62", frames_dropped, 62);
        check("writes dropped held at 63", writes_dropped, 63);
        for (int i = 0; i < 8; i++) begin
            frame_drop <= 1'b1;
            @(posedge clk);
        end
        frame_drop <= 1'b0;
        idle_cycles(2);
        check("frames dropped held at 63", frames_dropped, 63);

        // Take the error count past 63 with unknown opcodes
        for (int i = 0; i < 60; i++) begin
            send_byte(8'hFF);
        end
        idle_cycles(3);
        check("downlink errors held at 63", downlink_errors, 63);

        $display("reset in a packet, then an opcode first");
        send_byte(8'h01);
        send_byte(8'h00);
        rst_n <= 1'b0;
        idle_cycles(3);
        rst_n <= 1'b1;
        idle_cycles(3);
        check("run after reset", run, 1);
        check("errors after reset", downlink_errors, 0);
        register_write(16'h0002, 32'h0000_0011);
        idle_cycles(2);
        check("first packet after reset", med_min, 7'h11);
        check("no error after reset", downlink_errors, 0);

        if (errors == 0) begin
            $display("top downlink: PASS");
        end else begin
            $display("top downlink: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
