// Tap memory wrapper

module ancd_sram_2p_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic [31:0] dout;

    // Port A reads, port B writes, both disabled while scan_en shifts chain data into
    // their enables
    RM_IHPSG13_2P_256x32_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(rd_en & ~scan_en),
        .A_WEN(1'b0),
        .A_REN(rd_en),
        .A_ADDR(rd_addr),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM(32'd0),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(wr_en & ~scan_en),
        .B_WEN(wr_en),
        .B_REN(1'b0),
        .B_ADDR(wr_addr),
        .B_DIN(wr_data),
        .B_DLY(1'b1),
        .B_DOUT(),
        .B_BM(32'hffff_ffff),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // Register read data at the macro pins
    always_ff @(posedge clk) begin
        rd_data <= dout;
    end

endmodule
