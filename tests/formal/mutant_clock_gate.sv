// Latch clock gate for the mutant proofs

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic open_latch;

    // Hold the enable while the clock is high
    always_latch begin
        if (!CLK) begin
            open_latch = GATE || SCE;
        end
    end

    assign GCLK = CLK && open_latch;

endmodule
