// ADC receiver and FIFO

module adc_fifo (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic        rst_n_raw,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        adc_valid,
    input  logic        adc_sync,
    input  logic [11:0] adc_data,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        pop,
    output logic        head_valid,
    output logic        head_sync,
    output logic [11:0] head_data,
    output logic [5:0]  level,
    output logic        tail_sync,
    output logic        port_reset
);

    logic        write_rst_n;
    logic [5:0]  write_gray;
    logic [5:0]  read_gray;

    // Write side

    reset_sync u_write_reset (
        .clk       (adc_clk),
        .rst_n     (rst_n_raw & adc_rst_n),
        .test_mode (test_mode),
        .rst_n_out (write_rst_n)
    );

    // Register the port
    logic        in_valid;
    logic        in_sync;
    logic [11:0] in_data;

    always_ff @(posedge adc_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= adc_valid;
        end
    end

    always_ff @(posedge adc_clk) begin
        in_sync <= adc_sync;
        in_data <= adc_data;
    end

    // Write from the first sync word on, unless full
    logic [5:0]  write_pointer;
    logic [5:0]  read_gray_synced;
    logic        started;
    logic        full;
    logic        write;
    logic [5:0]  write_pointer_next;

    sync_2ff #(
        .WIDTH (6)
    ) u_read_pointer_sync (
        .clk   (adc_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};
    assign write = in_valid && (in_sync || started) && !full;
    assign write_pointer_next = write_pointer + 6'd1;

    always_ff @(posedge adc_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            started <= 1'b0;
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
        end else begin
            if (in_valid && in_sync) begin
                started <= 1'b1;
            end
            if (write) begin
                write_pointer <= write_pointer_next;
                write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
            end
        end
    end

    // Store the words, one clock gate a word
    logic [31:0][12:0] storage;

    for (genvar i = 0; i < 32; i++) begin : g_word
        logic        word_clk;
        logic [12:0] word;

        clock_gate u_gate (
            .clk         (adc_clk),
            .enable      (write && (write_pointer[4:0] == 5'(i))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= {in_sync, in_data};
        end

        assign storage[i] = word;
    end

    // Read side

    // Clear the read side while the port reset is seen
    logic        port_running;
    logic [5:0]  write_gray_synced;
    logic [5:0]  write_pointer_synced;
    logic [5:0]  read_pointer;
    logic [5:0]  read_pointer_next;
    logic [5:0]  words;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_port_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (adc_rst_n),
        .q     (port_running)
    );

    sync_2ff #(
        .WIDTH (6)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_pointer_next = read_pointer + 6'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
        end else if (!port_running) begin
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
        end else if (pop && head_valid) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Present the head word
    assign head_valid = port_running && (read_gray != write_gray_synced);
    assign {head_sync, head_data} = storage[read_pointer[4:0]];

    // Count the words held
    always_comb begin
        for (int b = 0; b < 6; b++) begin
            write_pointer_synced[b] = ^(write_gray_synced >> b);
        end
    end

    assign words = write_pointer_synced - read_pointer;
    assign level = port_running ? words : 6'd0;

    // Show whether the newest word is a sync word
    assign tail_sync = storage[5'(write_pointer_synced - 6'd1)][12];

    assign port_reset = !port_running;

endmodule
