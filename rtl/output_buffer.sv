// Output buffer

module output_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [3:0]       in_chan,
    input  logic [3:0][15:0] in_data,

    output logic             frame_admit,
    output logic             frame_drop,

    output logic             mem_men,
    output logic             mem_wen,
    output logic             mem_ren,
    output logic [7:0]       mem_addr,
    output logic [63:0]      mem_din,
    input  logic [63:0]      mem_dout,
    input  logic             bist_capture,

    output logic             entry_valid,
    output logic [63:0]      entry_data,
    input  logic             entry_take,
    input  logic             output_free,

    output logic             empty
);

    localparam logic [8:0] ADMIT_LIMIT = 9'd240;

    logic [8:0] write_pointer;
    logic [8:0] read_pointer;
    logic [8:0] read_pointer_next;
    logic       room;
    logic       accepting;
    logic       first_entry;
    logic       write_now;
    logic       read_issued;
    logic       read_returning;
    logic       accept;
    logic       reject;
    logic       unread_now;
    logic       unread_next;
    logic       entry_available;
    logic       entry_kept;
    logic       read_now;
    logic       capture_enable;
    logic       capture_clk;

    // Track the room for a whole frame
    // An entry is free from the cycle after its read data are taken, which keeps the subtraction
    // out of the cycle that decides the write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b1;
        end else begin
            room <= (write_pointer - read_pointer) <= ADMIT_LIMIT;
        end
    end

    // Admit a frame at its first entry
    assign first_entry = in_valid && (in_chan == 4'd0);
    assign write_now   = in_valid && (first_entry ? room : accepting);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepting   <= 1'b0;
            frame_admit <= 1'b0;
            frame_drop  <= 1'b0;
        end else begin
            frame_admit <= first_entry && room;
            frame_drop  <= first_entry && !room;
            if (first_entry) begin
                accepting <= room;
            end
        end
    end

    // Accept read data only into a free entry register
    // A read that finds it still full is dropped and issued again, since the entry stays unread. The next
    // read's address assumes the returning one is accepted; if it is not, no read is issued, so the
    // acceptance, which follows ul_ready late in the cycle, reaches only the enables.
    assign read_pointer_next = read_pointer + 9'd1;
    assign unread_now        = read_pointer != write_pointer;
    assign unread_next       = read_pointer_next != write_pointer;
    assign accept            = read_returning && (!entry_valid || entry_take);
    assign reject            = read_returning && !accept;
    assign entry_available   = read_returning ? unread_next : unread_now;
    assign entry_kept        = entry_valid && !entry_take;

    // Issue a read in a cycle without a write
    // Reads are two cycles apart, so the one returning decides whether the next may follow it. While the
    // uplink moves, a read may start before the held entry is taken, which it then is by the time the data return.
    assign read_now = !write_now && !read_issued && !reject && entry_available &&
                      (read_returning || !entry_kept || output_free);

    // Drive the macro pins from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_men  <= 1'b0;
            mem_wen  <= 1'b0;
            mem_ren  <= 1'b0;
            mem_addr <= 8'h00;
        end else begin
            mem_men <= write_now || read_now;
            mem_wen <= write_now;
            mem_ren <= read_now;
            if (write_now) begin
                mem_addr <= write_pointer[7:0];
            end else if (read_returning) begin
                mem_addr <= read_pointer_next[7:0];
            end else begin
                mem_addr <= read_pointer[7:0];
            end
        end
    end

    // Pack the four partitions' samples of a slot
    always_ff @(posedge clk) begin
        mem_din <= {in_data[3], in_data[2], in_data[1], in_data[0]};
    end

    // Pointers and read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= 9'd0;
            read_pointer   <= 9'd0;
            read_issued    <= 1'b0;
            read_returning <= 1'b0;
            entry_valid    <= 1'b0;
        end else begin
            if (write_now) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (accept) begin
                read_pointer <= read_pointer_next;
            end
            read_issued    <= read_now;
            read_returning <= read_issued;
            if (accept) begin
                entry_valid <= 1'b1;
            end else if (entry_take) begin
                entry_valid <= 1'b0;
            end

            // Check the framer takes only a held entry
            assert (!entry_take || entry_valid);
        end
    end

    // Capture the read data at the macro's pin edge
    assign capture_enable = accept || bist_capture;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        entry_data <= mem_dout;
    end

    assign empty = !in_valid && !unread_now && !entry_valid;

endmodule
