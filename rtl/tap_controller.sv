// Test access port

module tap_controller (
    input  logic        tck,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    output logic        start,
    input  logic        bist_done,
    input  logic        bist_running,
    input  logic [33:0] bist_fail
);

    localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
    localparam logic [3:0]  IR_IDCODE      = 4'b0001;
    localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE         = 32'h1C5E_0001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t  state;
    tap_state_t  state_next;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [35:0] dr_shift;
    logic [35:0] dr_shifted;
    logic [1:0]  status_sync;
    logic [1:0]  status_last;
    logic [1:0]  status;
    logic        status_accept;
    logic        fail_capture;
    logic        fail_clk;
    logic [33:0] fail_held;

    // State transitions
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift    <= IR_CAPTURE;
            instruction <= IR_IDCODE;
        end else begin
            if (state == CAPTURE_IR) begin
                ir_shift <= IR_CAPTURE;
            end else if (state == SHIFT_IR) begin
                ir_shift <= {tdi, ir_shift[3:1]};
            end
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // Bring the BIST status into the TAP clock
    sync_2ff #(
        .WIDTH (2)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     ({bist_running, bist_done}),
        .q     (status_sync)
    );

    // Accept a status seen on two edges in a row
    // Done and running change in the same core cycle but cross as two bits,
    // so one edge can see a mix of the old and new values. Only a status
    // that has settled is reported, and the fail bits are taken on the same
    // edge as the done that qualifies them.
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            status_last <= 2'b00;
            status <= 2'b00;
        end else begin
            status_last <= status_sync;
            if (status_accept) begin
                status <= status_sync;
            end
        end
    end

    assign status_accept = (status_sync == status_last) && (status_sync != status);
    assign fail_capture = status_accept && (status_sync == 2'b01);

    // Hold the fail bits of the run that set done
    // The bits are settled before done rises and stay put until the next run clears done.
    clock_gate u_fail_gate (
        .clk         (tck),
        .enable      (!rst_n || fail_capture),
        .test_enable (scan_en),
        .gated_clk   (fail_clk)
    );

    always_ff @(posedge fail_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_held <= 34'h0;
        end else begin
            fail_held <= bist_fail;
        end
    end

    // Shift the data register; TDI enters at the selected register's length
    always_comb begin
        dr_shifted = {tdi, dr_shift[35:1]};
        case (instruction)
            IR_IDCODE:      dr_shifted[31] = tdi;
            IR_BIST_STATUS: dr_shifted[35] = tdi;
            default:        dr_shifted[0]  = tdi;
        endcase
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= 36'h0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE:      dr_shift <= {4'h0, IDCODE};
                IR_BIST_CTRL:   dr_shift <= {35'h0, start};
                IR_BIST_STATUS: dr_shift <= {fail_held, status};
                default:        dr_shift <= 36'h0;
            endcase
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // BIST control bit
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            start <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == IR_BIST_CTRL)) begin
            start <= dr_shift[0];
        end
    end

    // Drive TDO on the falling edge
    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
