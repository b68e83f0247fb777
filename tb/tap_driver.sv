// TAP driver

module tap_driver (
    input  logic tck,
    input  logic trst_n,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

    import cns_tb_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    typedef enum int {
        RESET, IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t state = RESET;
    bit falling_seen = 1'b0;
    int tdo_errors = 0;

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    function automatic tap_state_t next_state(tap_state_t current, logic mode);
        case (current)
            RESET:      return mode ? RESET : IDLE;
            IDLE:       return mode ? SELECT_DR : IDLE;
            SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  return mode ? SELECT_DR : IDLE;
            SELECT_IR:  return mode ? RESET : CAPTURE_IR;
            CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:  return mode ? SELECT_DR : IDLE;
            default:    return RESET;
        endcase
    endfunction

    // Mirror the state machine and check tdo outside the shift states
    // The first rising edge after an asynchronous reset is skipped when no falling edge has
    // passed, because tdo only changes on the falling edge.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= RESET;
            falling_seen = 1'b0;
        end else begin
            if (falling_seen && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
                tdo_errors++;
                if (tdo_errors <= 3)
                    fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name()));
            end
            state <= next_state(state, tms);
        end
    end

    always @(negedge tck)
        falling_seen = 1'b1;

    // One tck cycle
    task automatic step(input logic mode, input logic data, output logic out);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic go_idle_from_reset();
        logic unused;
        for (int i = 0; i < 5; i++)
            step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
    endtask

    task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic out;
        step(1'b1, 1'b0, out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, instruction[i], out);
            captured[i] = out;
        end
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
    endtask

    task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        logic out;
        data_out = '0;
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, data_in[i], out);
            data_out[i] = out;
        end
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
    endtask

    // Enter Shift-DR and leave it open
    task automatic enter_shift_dr();
        logic out;
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
    endtask

    // Shift with tms low, whatever state the TAP is in
    task automatic shift_open(input int length, input logic [63:0] data_in);
        logic out;
        for (int i = 0; i < length; i++)
            step(1'b0, data_in[i % 64], out);
    endtask

    function automatic bit in_idle();
        return state == IDLE;
    endfunction

endmodule
