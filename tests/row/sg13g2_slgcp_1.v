// Clock gate cell for RTL simulation

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable;

    // Latch the enable while the clock is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
