// Multiply-accumulate lane

module ancd_lane #(
    parameter logic [23:0] ACC_START = 24'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [23:0] tap,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic        wr_zero,
    input  logic [23:0] window,
    input  logic        update,
    input  logic [17:0] step,
    input  logic [17:0] clip,
    input  logic [17:0] clip_neg,
    input  logic        acc_clear,
    input  logic        acc_en,
    output logic [47:0] acc
);

    logic        gclk;
    logic [31:0] rd_data;
    logic [23:0] new_tap;

    logic [17:0] operand_a;
    logic [17:0] operand_x;
    logic signed [26:0] partial_low;
    logic signed [26:0] partial_high;
    logic [35:0] product;
    logic [19:0] increment_round;
    logic [23:0] tap_delay [1:4];

    logic [24:0] acc_low_sum;
    logic [23:0] acc_low;
    logic [23:0] acc_high;
    logic [23:0] product_high;
    logic        acc_carry;
    logic [36:0] round_sum;
    logic        above_clip;
    logic        below_clip;
    logic [24:0] sum_clip;
    logic [24:0] sum_clip_neg;
    logic [24:0] sum_increment;
    logic [24:0] tap_sum;
    logic        use_clip;
    logic        use_clip_neg;
    logic        use_increment;

    // Round a 24-bit value to 18 bits
    function automatic logic [17:0] round18(input logic [23:0] value);
        logic [24:0] sum;
        sum = {value[23], value} + 25'd32;
        if (sum[24] == sum[23]) begin
            round18 = sum[23:6];
        end else if (sum[24]) begin
            round18 = 18'h20000;
        end else begin
            round18 = 18'h1ffff;
        end
    endfunction

    ancd_clock_gate gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gclk(gclk)
    );

    // Port A reads taps, port B writes them back
    ancd_sram_2p_256x32 memory (
        .clk(clk),
        .scan_en(scan_en),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_data({8'h00, new_tap})
    );

    assign tap = rd_data[23:0];

    // Operands
    always_ff @(posedge gclk) begin
        operand_a <= update ? step : round18(rd_data[23:0]);
        operand_x <= round18(window);
        tap_delay[1] <= rd_data[23:0];
    end

    // Multiply in two stages
    always_ff @(posedge gclk) begin
        partial_low <= 27'($signed(operand_a) * $signed({1'b0, operand_x[8:0]}));
        partial_high <= $signed({{9{operand_a[17]}}, operand_a}) * $signed({{18{operand_x[17]}}, operand_x[17:9]});
        tap_delay[2] <= tap_delay[1];
    end

    always_ff @(posedge gclk) begin
        product <= {partial_high, 9'd0} + {{9{partial_low[26]}}, partial_low};
        tap_delay[3] <= tap_delay[2];
    end

    // Accumulate in two halves
    // The high half adds the carry of the low half one cycle late, and takes the
    // last carry in the cycle after the final product, so acc is complete one cycle
    // after the last acc_en. A pass adds 256 products of at most 2^34 to a start of
    // 0 or 2^10, so the sum stays far inside 48 bits and never saturates.
    assign acc_low_sum = {1'b0, acc_low} + {1'b0, product[23:0]};
    assign product_high = acc_en ? {{12{product[35]}}, product[35:24]} : 24'd0;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            acc_low <= ACC_START;
            acc_high <= 24'd0;
            acc_carry <= 1'b0;
        end else if (acc_clear) begin
            acc_low <= ACC_START;
            acc_high <= 24'd0;
            acc_carry <= 1'b0;
        end else begin
            if (acc_en) begin
                acc_low <= acc_low_sum[23:0];
            end
            acc_high <= acc_high + product_high + {23'd0, acc_carry};
            acc_carry <= acc_en & acc_low_sum[24];
        end
    end

    assign acc = {acc_high, acc_low};

    // Round the increment
    assign round_sum = {product[35], product} + 37'h10000;

    always_ff @(posedge gclk) begin
        increment_round <= round_sum[36:17];
        tap_delay[4] <= tap_delay[3];
    end

    // Clip the increment and add it to the tap
    // The three possible sums are formed beside the clip compare, so that the
    // saturation of the new tap gets a cycle of its own. The selection is written as
    // an AND-OR, because synthesis turns a plain mux of the three sums into one adder
    // behind an operand mux.
    assign above_clip = $signed(increment_round) > $signed({{2{clip[17]}}, clip});
    assign below_clip = $signed(increment_round) < $signed({{2{clip_neg[17]}}, clip_neg});
    assign sum_clip = {tap_delay[4][23], tap_delay[4]} + {{7{clip[17]}}, clip};
    assign sum_clip_neg = {tap_delay[4][23], tap_delay[4]} + {{7{clip_neg[17]}}, clip_neg};
    assign sum_increment = {tap_delay[4][23], tap_delay[4]} + {{7{increment_round[17]}}, increment_round[17:0]};

    assign use_clip = above_clip;
    assign use_clip_neg = below_clip;
    assign use_increment = ~above_clip & ~below_clip;

    always_ff @(posedge gclk) begin
        tap_sum <= ({25{use_clip}} & sum_clip) | ({25{use_clip_neg}} & sum_clip_neg) | ({25{use_increment}} & sum_increment);
    end

    // Saturate the new tap
    always_ff @(posedge gclk) begin
        if (wr_zero) begin
            new_tap <= 24'd0;
        end else if (tap_sum[24] == tap_sum[23]) begin
            new_tap <= tap_sum[23:0];
        end else if (tap_sum[24]) begin
            new_tap <= 24'h800000;
        end else begin
            new_tap <= 24'h7fffff;
        end
    end

endmodule
