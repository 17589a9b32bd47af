// Decibel logarithm

module ancd_log (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] x,
    output logic        busy,
    output logic        done,
    output logic [16:0] db
);

    localparam logic [4:0] STEP_LZC = 5'd0;
    localparam logic [4:0] STEP_SHIFT = 5'd1;
    localparam logic [4:0] STEP_SCALE = 5'd22;
    localparam logic [4:0] STEP_ROUND = 5'd24;
    localparam logic [15:0] LOG2_SCALE = 16'd49321;

    logic [4:0]  step;
    logic [47:0] value;
    logic [5:0]  zeros;
    logic [5:0]  exponent;
    logic [15:0] mantissa;
    logic [9:0]  fraction;
    logic [23:0] partial_high;
    logic [23:0] partial_low;
    logic [31:0] product;
    logic        square_phase;
    logic        scale_phase;

    logic [5:0]  zeros_next;
    logic [15:0] operand_a;
    logic [15:0] operand_b;
    logic [31:0] sum;
    logic [16:0] squared;

    // Count leading zeros
    always_comb begin
        zeros_next = 6'd48;
        for (int i = 0; i < 48; i++) begin
            if (value[i]) begin
                zeros_next = 6'(47 - i);
            end
        end
    end

    // Share one 16x16 multiplier between squaring and scaling
    assign operand_a = scale_phase ? {exponent, fraction} : mantissa;
    assign operand_b = scale_phase ? LOG2_SCALE : mantissa;
    assign sum = {partial_high, 8'd0} + {8'd0, partial_low};
    assign squared = sum[31:15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 5'd0;
            busy <= 1'b0;
            done <= 1'b0;
            value <= 48'd0;
            zeros <= 6'd0;
            exponent <= 6'd0;
            mantissa <= 16'd0;
            fraction <= 10'd0;
            partial_high <= 24'd0;
            partial_low <= 24'd0;
            product <= 32'd0;
            square_phase <= 1'b0;
            scale_phase <= 1'b0;
            db <= 17'd0;
        end else begin
            done <= 1'b0;

            // Accept an operand
            if (start && !busy) begin
                busy <= 1'b1;
                step <= STEP_LZC;
                value <= x;
                fraction <= 10'd0;
            end

            if (busy) begin
                step <= step + 5'd1;

                // Normalize
                if (step == STEP_LZC) begin
                    zeros <= zeros_next;
                end
                if (step == STEP_SHIFT) begin
                    exponent <= 6'd47 - zeros;
                    mantissa <= 16'((value << zeros) >> 32);
                    square_phase <= 1'b1;
                end

                // Form partial products
                if (square_phase || scale_phase) begin
                    partial_high <= operand_a * operand_b[15:8];
                    partial_low <= operand_a * operand_b[7:0];
                    square_phase <= 1'b0;
                end

                // Square and take one fraction bit
                if (step > STEP_SHIFT && step < STEP_SCALE && !square_phase) begin
                    if (squared[16]) begin
                        mantissa <= squared[16:1];
                    end else begin
                        mantissa <= squared[15:0];
                    end
                    fraction <= {fraction[8:0], squared[16]};
                    if (step == STEP_SCALE - 5'd1) begin
                        scale_phase <= 1'b1;
                    end else begin
                        square_phase <= 1'b1;
                    end
                end

                // Scale by 10 log10(2) and round
                if (step == STEP_SCALE) begin
                    scale_phase <= 1'b0;
                end
                if (step == STEP_SCALE + 5'd1) begin
                    product <= sum;
                end
                if (step == STEP_ROUND) begin
                    db <= 17'((product + 32'h8000) >> 16);
                    done <= 1'b1;
                    busy <= 1'b0;
                end
            end
        end
    end

endmodule
