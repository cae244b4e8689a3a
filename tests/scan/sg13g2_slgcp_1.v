// Clock gate model for simulation

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latch;

    // Open the latch while CLK is low, so that GCLK cannot glitch
    /* verilator lint_off LATCH */
    always @* begin
        if (!CLK) enable_latch = GATE | SCE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
