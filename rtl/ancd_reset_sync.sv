// Reset synchronizer

module ancd_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    // Sample both edges of rst_n. Neither stage has an asynchronous clear, so the
    // assertion also reaches every register at a clock edge and never in mid-cycle.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // Bypass in test mode so that scan controls the reset
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
