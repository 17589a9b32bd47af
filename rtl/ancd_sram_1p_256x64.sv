// 256x64 single-port memory wrapper

module ancd_sram_1p_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    logic [63:0] dout;

    // Disable the macro while scan_en shifts chain data into its enables
    RM_IHPSG13_1P_256x64_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(en & ~scan_en),
        .A_WEN(en & we),
        .A_REN(en & ~we),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM(wmask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Register read data at the macro pins
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

endmodule
