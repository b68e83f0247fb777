// Output buffer BIST

module buffer_bist (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_port,
    input  logic [7:0]  bist_addr,
    input  logic        bist_inv,
    input  logic        bist_chk,
    input  logic        bist_clr,

    output logic        mem_bist_en,
    output logic        mem_bist_men,
    output logic        mem_bist_wen,
    output logic        mem_bist_ren,
    output logic [7:0]  mem_bist_addr,
    output logic [31:0] mem_bist_din,

    input  logic [63:0] read_data,
    output logic        read_capture,
    output logic [1:0]  fail
);

    // Register stages from the sequencer's bus to the pins, the same count as in the partitions
    localparam int PIN_STAGES = 3;

    typedef struct packed {
        logic       en;
        logic       access;
        logic       wen;
        logic [7:0] addr;
        logic       inv;
        logic       chk;
    } bist_bus_t;

    bist_bus_t bus_delay [PIN_STAGES];
    bist_bus_t pin_source;
    logic      din_even;
    logic      din_odd;
    logic      pattern_even;
    logic      pattern_odd;
    logic      read_expected_even;
    logic      read_expected_odd;
    logic      check_valid;
    logic      check_even;
    logic      check_odd;
    logic [31:0] check_pattern;

    // Delay the bus; the buffer takes part in the port A passes only
    assign bus_delay[0] = '{
        en:     bist_en,
        access: bist_men && !bist_port,
        wen:    bist_wen,
        addr:   bist_addr,
        inv:    bist_inv,
        chk:    bist_chk
    };

    for (genvar s = 1; s < PIN_STAGES; s++) begin : g_stage
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bus_delay[s] <= '0;
            end else begin
                bus_delay[s] <= bus_delay[s-1];
            end
        end
    end

    assign pin_source = bus_delay[PIN_STAGES-1];

    // Expand the background: checkerboard is 5555_5555 at even addresses
    assign pattern_even = pin_source.inv ^ (pin_source.chk && !pin_source.addr[0]);
    assign pattern_odd  = pin_source.inv ^ (pin_source.chk && pin_source.addr[0]);

    // Drive the BIST pins from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_bist_en   <= 1'b0;
            mem_bist_men  <= 1'b0;
            mem_bist_wen  <= 1'b0;
            mem_bist_ren  <= 1'b0;
            mem_bist_addr <= 8'h00;
            din_even      <= 1'b0;
            din_odd       <= 1'b0;
        end else begin
            mem_bist_en   <= pin_source.en;
            mem_bist_men  <= pin_source.access;
            mem_bist_wen  <= pin_source.access && pin_source.wen;
            mem_bist_ren  <= pin_source.access && !pin_source.wen;
            mem_bist_addr <= pin_source.addr;
            din_even      <= pattern_even;
            din_odd       <= pattern_odd;
        end
    end

    assign mem_bist_din = {16{din_odd, din_even}};

    // Follow each read to its data; the write data pins carry the expected value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture       <= 1'b0;
            read_expected_even <= 1'b0;
            read_expected_odd  <= 1'b0;
            check_valid        <= 1'b0;
            check_even         <= 1'b0;
            check_odd          <= 1'b0;
        end else begin
            read_capture       <= mem_bist_ren;
            read_expected_even <= din_even;
            read_expected_odd  <= din_odd;
            check_valid        <= read_capture;
            check_even         <= read_expected_even;
            check_odd          <= read_expected_odd;
        end
    end

    // Compare and keep sticky fail bits, one per macro
    assign check_pattern = {16{check_odd, check_even}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 2'b00;
        end else if (bist_clr) begin
            fail <= 2'b00;
        end else if (check_valid) begin
            fail[0] <= fail[0] || (read_data[31:0] != check_pattern);
            fail[1] <= fail[1] || (read_data[63:32] != check_pattern);
        end
    end

endmodule
