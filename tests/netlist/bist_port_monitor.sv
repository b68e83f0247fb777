// BIST access counter of one macro port

`timescale 1ns / 1ps

module bist_port_monitor (
    input  wire clk,
    input  wire counting,
    input  wire men,
    input  wire bist_en,
    input  wire bist_men,
    input  wire bist_wen,
    input  wire bist_ren
);

    int writes = 0;
    int reads = 0;
    int unknown = 0;
    int enabled = 0;
    int busy_at_switch = 0;

    wire access = bist_en && bist_men;
    wire any_access = men || bist_men;

    logic bist_en_last = 1'bx;
    logic any_access_last = 1'bx;
    bit   switched_last = 1'b0;

    // Count the BIST accesses the port takes on each clock edge
    always @(posedge clk) begin
        if (counting) begin
            if (bist_en === 1'b1)
                enabled++;
            if ($isunknown({bist_en, access, access && bist_wen, access && bist_ren}))
                unknown++;
            else if (access && bist_wen)
                writes++;
            else if (access && bist_ren)
                reads++;
        end
    end

    // No access in the cycle before, the cycle of and the cycle after a change of BIST_EN
    always @(posedge clk) begin
        if (counting) begin
            if (!$isunknown(bist_en_last) && bist_en !== bist_en_last
                    && (any_access !== 1'b0 || any_access_last !== 1'b0))
                busy_at_switch++;
            if (switched_last && any_access !== 1'b0)
                busy_at_switch++;
        end
        switched_last = !$isunknown(bist_en_last) && bist_en !== bist_en_last;
        bist_en_last = bist_en;
        any_access_last = any_access;
    end

endmodule
