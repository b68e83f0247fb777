// Two-port SRAM model with a plantable read fault

// With nothing planted the model is the kit's functional model. The bench
// plants a fault through memory_fault_pkg, never through the design.
`include "tb/memory_fault_pkg.svh"

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    wire [31:0] core_a_dout;
    wire [31:0] core_b_dout;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (8)
    ) u_core (
        .A_CLK       (A_CLK),
        .A_DLY       (A_DLY),
        .A_MEN       (A_MEN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_BM        (A_BM),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_DOUT      (core_a_dout),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_CLK  (A_BIST_CLK),
        .B_CLK       (B_CLK),
        .B_DLY       (B_DLY),
        .B_MEN       (B_MEN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_BM        (B_BM),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_DOUT      (core_b_dout),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_CLK  (B_BIST_CLK)
    );

    // This macro's number, from its place in the design
    int number;

    initial number = memory_fault_pkg::number_of($sformatf("%m"));

    wire planted = memory_fault_pkg::macro == number;

    wire planted_a = planted && !memory_fault_pkg::port_b;
    wire planted_b = planted && memory_fault_pkg::port_b;

    assign A_DOUT = (core_a_dout | (planted_a ? memory_fault_pkg::stuck_bits : 32'd0))
                  & ~(planted_a ? memory_fault_pkg::stuck_low_bits : 32'd0);
    assign B_DOUT = (core_b_dout | (planted_b ? memory_fault_pkg::stuck_bits : 32'd0))
                  & ~(planted_b ? memory_fault_pkg::stuck_low_bits : 32'd0);

    // Check the idle cycles around each port's BIST_EN
    wire access = A_MEN | B_MEN | A_BIST_MEN | B_BIST_MEN;

    bist_en_rule u_rule_a (
        .clk     (A_CLK),
        .bist_en (A_BIST_EN),
        .access  (access)
    );

    bist_en_rule u_rule_b (
        .clk     (B_CLK),
        .bist_en (B_BIST_EN),
        .access  (access)
    );

    same_word_rule u_rule_word (
        .clk     (A_CLK),
        .bist_en (A_BIST_EN),
        .a_men   (A_MEN),
        .a_wen   (A_WEN),
        .a_ren   (A_REN),
        .a_addr  (A_ADDR),
        .b_men   (B_MEN),
        .b_wen   (B_WEN),
        .b_ren   (B_REN),
        .b_addr  (B_ADDR)
    );

endmodule
