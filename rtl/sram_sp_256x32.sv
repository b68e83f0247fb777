// Single-port 256 x 32 SRAM wrapper

module sram_sp_256x32 (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din
);

    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    // Check the idle cycles around a BIST_EN change
    // The datasheet forbids them and neither the Liberty nor the model checks it.
    // An asynchronous reset drops BIST_EN and every enable at once, which no
    // sequence can avoid, so the check rests while rst_n is low.
    wire access = men | bist_men;

    property idle_before_bist_en_change;
        @(posedge clk) disable iff (!rst_n) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !access && !$past(access);
    endproperty

    property idle_after_bist_en_change;
        @(posedge clk) disable iff (!rst_n) !$isunknown($past(bist_en)) && $changed(bist_en) |=> !access;
    endproperty

    assert property (idle_before_bist_en_change);
    assert property (idle_after_bist_en_change);

endmodule
