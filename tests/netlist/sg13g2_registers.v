// Registers and clock gate for zero-delay netlist runs

// Every register here updates with a non-blocking assignment, so a register whose clock
// comes through buffers or a clock gate still samples the values from before the edge.
// The kit's own models update at once and race against such a clock in a zero-delay run.

`timescale 1ns/10ps

module sg13g2_dfrbpq_1 (output reg Q, input D, RESET_B, CLK);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;
endmodule

module sg13g2_dfrbpq_2 (output reg Q, input D, RESET_B, CLK);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;
endmodule

module sg13g2_dfrbp_1 (output reg Q, output Q_N, input D, RESET_B, CLK);
    assign Q_N = ~Q;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;
endmodule

module sg13g2_dfrbp_2 (output reg Q, output Q_N, input D, RESET_B, CLK);
    assign Q_N = ~Q;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;
endmodule

module sg13g2_sdfrbpq_1 (output reg Q, input D, SCD, SCE, RESET_B, CLK);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input D, SCD, SCE, RESET_B, CLK);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input D, SCD, SCE, RESET_B, CLK);
    assign Q_N = ~Q;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input D, SCD, SCE, RESET_B, CLK);
    assign Q_N = ~Q;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule

// Latch the enable while the clock is low
module sg13g2_slgcp_1 (output GCLK, input GATE, SCE, CLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
