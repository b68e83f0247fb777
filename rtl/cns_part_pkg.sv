// Partition constants and carry-save functions

package cns_part_pkg;

    // FIR taps per channel, a multiple of four from 12 to 16
    localparam int TAPS = 16;

    // Masks of the bits that carry-save rows can set, up to 64 rows of 64 bits
    typedef logic [63:0][63:0] mask_list;

    // Rows left after one level of 3:2 counters
    function automatic int csa_reduced(input int count);
        return (count / 3) * 2 + (count % 3);
    endfunction

    function automatic int csa_levels(input int rows, input int out_rows);
        int count;
        int levels;
        count = rows;
        levels = 0;
        while (count > out_rows) begin
            count = csa_reduced(count);
            levels++;
        end
        return levels;
    endfunction

    // Follow the bit masks of the rows through the tree of csa_tree
    // A sum bit can be set where any input bit can, a carry bit where two can.
    function automatic mask_list csa_masks(input int rows, input int out_rows, input int width, input mask_list masks);
        mask_list level;
        mask_list next;
        logic [63:0] keep;
        int count;
        int groups;

        keep = (64'd1 << width) - 64'd1;
        level = masks;
        next = '0;
        count = rows;
        while (count > out_rows) begin
            groups = count / 3;
            for (int g = 0; g < groups; g++) begin
                logic [63:0] a;
                logic [63:0] b;
                logic [63:0] c;

                a = level[3 * g];
                b = level[3 * g + 1];
                c = level[3 * g + 2];
                next[2 * g] = a | b | c;
                next[2 * g + 1] = (((a & b) | (a & c) | (b & c)) << 1) & keep;
            end
            for (int r = 0; r < count - 3 * groups; r++) begin
                next[2 * groups + r] = level[3 * groups + r];
            end
            level = next;
            count = csa_reduced(count);
        end
        return level;
    endfunction

endpackage
