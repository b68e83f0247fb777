// Carry-save reduction tree

module csa_tree
    import cns_part_pkg::*;
#(
    parameter int ROWS = 3,
    parameter int WIDTH = 8,
    parameter int OUT_ROWS = 2
) (
    input  logic [WIDTH-1:0] rows [ROWS],
    output logic [WIDTH-1:0] result [OUT_ROWS]
);

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = csa_reduced(count);
        end
        return count;
    endfunction

    // First row of each level in the node array
    function automatic int base_of(input int level);
        int base;
        base = 0;
        for (int l = 0; l < level; l++) begin
            base += rows_at(l);
        end
        return base;
    endfunction

    localparam int LEVELS = csa_levels(ROWS, OUT_ROWS);
    localparam int NODES = base_of(LEVELS) + OUT_ROWS;

    logic [WIDTH-1:0] node [NODES];

    for (genvar r = 0; r < ROWS; r++) begin : g_input
        assign node[r] = rows[r];
    end

    // Compress three rows into a sum and a carry row
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int BASE = base_of(l);
        localparam int NEXT = base_of(l + 1);
        localparam int COUNT = rows_at(l);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_counter
            wire [WIDTH-1:0] a = node[BASE + 3 * g];
            wire [WIDTH-1:0] b = node[BASE + 3 * g + 1];
            wire [WIDTH-1:0] c = node[BASE + 3 * g + 2];
            wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            assign node[NEXT + 2 * g] = a ^ b ^ c;
            assign node[NEXT + 2 * g + 1] = {majority, 1'b0};
        end

        for (genvar r = 0; r < COUNT - 3 * GROUPS; r++) begin : g_pass
            assign node[NEXT + 2 * GROUPS + r] = node[BASE + 3 * GROUPS + r];
        end
    end

    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
        assign result[r] = node[base_of(LEVELS) + r];
    end

endmodule
