// Memory fault package and BIST_EN rule

// Both memory models include this file, and the guard keeps one copy
// whichever of them the simulator reads first.
`ifndef MEMORY_FAULT_PKG_SVH
`define MEMORY_FAULT_PKG_SVH

package memory_fault_pkg;

    // Planted fault: macro number, port, and read data bits stuck at 1 and
    // at 0. The partitions' macros are 4 * partition + k, with k = 0 for
    // u_coef0, 1 for u_coef1, 2 for u_coef2 and 3 for u_notch. The output
    // buffer's macros are 16 for u_obuf0 and 17 for u_obuf1, which have
    // port A alone. The macro number -1 plants nothing.
    int          macro = -1;
    bit          port_b = 1'b0;
    logic [31:0] stuck_bits = '0;
    logic [31:0] stuck_low_bits = '0;

    localparam int BUFFER_MACRO = 16;

    // Output buffer macros whose model can hold a planted fault
    int          buffer_models = 0;

    // The bench holds core_reset high while rst_n is low. The reset drops
    // BIST_EN together with every enable, so the idle-cycle rule rests then,
    // and before the first reset has acted.
    bit          core_reset = 1'b1;
    int          rule_errors = 0;

    // First position of part in text, or -1
    function automatic int find(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return i;
        return -1;
    endfunction

    // Macro number from an instance path, -2 where the path names no
    // planted memory. Flattened netlists keep the names inside escaped
    // identifiers, which the search finds too.
    function automatic int number_of(string path);
        string memories [4];
        int at;
        at = find(path, "u_obuf");
        if (at >= 0 && at + 6 < path.len())
            return BUFFER_MACRO + int'(path[at + 6]) - 48;
        memories = '{"u_coef0", "u_coef1", "u_coef2", "u_notch"};
        at = find(path, "u_part");
        if (at < 0 || at + 6 >= path.len())
            return -2;
        for (int k = 0; k < 4; k++)
            if (find(path, memories[k]) > at)
                return 4 * (int'(path[at + 6]) - 48) + k;
        return -2;
    endfunction

    function automatic void rule_fail(string where, string message);
        rule_errors++;
        if (rule_errors <= 6)
            $display("ERROR at %0.3f ns: %s: %s", $realtime, where, message);
    endfunction

endpackage

// Idle cycles around a BIST_EN change at a macro's pins
// No enable of the macro, functional or BIST, may be high in the cycle
// before a change, in the cycle of the change, or in the cycle after it.
module bist_en_rule (
    input wire clk,
    input wire bist_en,
    input wire access
);

    logic en_last;
    logic access_last;
    bit   changed_last;

    initial begin
        en_last = 1'bx;
        access_last = 1'b0;
        changed_last = 1'b0;
    end

    always @(posedge clk) begin
        if (memory_fault_pkg::core_reset) begin
            changed_last = 1'b0;
        end else begin
            if (changed_last && access !== 1'b0)
                memory_fault_pkg::rule_fail($sformatf("%m"), "access in the cycle after BIST_EN changed");
            changed_last = !$isunknown(en_last) && bist_en !== en_last;
            if (changed_last && (access !== 1'b0 || access_last !== 1'b0))
                memory_fault_pkg::rule_fail($sformatf("%m"),
                    $sformatf("access in the cycle of BIST_EN going to %b or in the cycle before", bist_en));
        end
        en_last = bist_en;
        access_last = access;
    end

endmodule

// One word read on one port in the cycle the other port writes it
// The read data of such a cycle is not defined, and the partitions never
// make one: port B writes a word back after port A's read of it, and the
// write buffer holds off a direct write while port A reads its set.
module same_word_rule (
    input wire       clk,
    input wire       bist_en,
    input wire       a_men,
    input wire       a_wen,
    input wire       a_ren,
    input wire [7:0] a_addr,
    input wire       b_men,
    input wire       b_wen,
    input wire       b_ren,
    input wire [7:0] b_addr
);

    wire a_reads = a_men === 1'b1 && a_ren === 1'b1 && a_wen !== 1'b1;
    wire b_reads = b_men === 1'b1 && b_ren === 1'b1 && b_wen !== 1'b1;
    wire a_writes = a_men === 1'b1 && a_wen === 1'b1;
    wire b_writes = b_men === 1'b1 && b_wen === 1'b1;

    always @(posedge clk) begin
        if (!memory_fault_pkg::core_reset && bist_en === 1'b0 && a_addr === b_addr
            && ((a_reads && b_writes) || (b_reads && a_writes)))
            memory_fault_pkg::rule_fail($sformatf("%m"),
                $sformatf("word %0d read on port %s in the cycle port %s writes it", a_addr,
                          a_reads ? "A" : "B", a_reads ? "B" : "A"));
    end

endmodule

`endif
