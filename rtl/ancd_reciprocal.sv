// Non-restoring reciprocal

module ancd_reciprocal #(
    parameter int WIDTH = 48
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [WIDTH-1:0] num,
    input  logic [WIDTH-1:0] den,
    output logic             busy,
    output logic             done,
    output logic [15:0]      q
);

    localparam int SUM = WIDTH + 2;
    localparam int BLOCK = (SUM + 3) / 4;

    logic [WIDTH-1:0] divisor;
    logic [WIDTH:0]   remainder;
    logic [3:0]       bit_count;
    logic [SUM-1:0]   first_sum;
    logic [SUM-1:0]   next_sum;
    logic             negative;
    logic             first_fits;
    logic             next_fits;
    logic             high_above;
    logic             high_equal;
    logic             low_at_least;
    logic             clamp;

    // Add in four carry-select blocks
    // Each block is formed for both carries, so that one block's chain and three selects
    // lie in the path instead of the whole width.
    localparam int PADDED = 4 * BLOCK;

    function automatic logic [SUM-1:0] select_add(input logic [SUM-1:0] a, input logic [SUM-1:0] b,
                                                  input logic carry_in);
        logic [PADDED-1:0] a_wide;
        logic [PADDED-1:0] b_wide;
        logic [PADDED-1:0] sum;
        logic [BLOCK:0]    plain;
        logic [BLOCK:0]    carried;
        logic              carry;
        a_wide = PADDED'(a);
        b_wide = PADDED'(b);
        carry = carry_in;
        for (int block = 0; block < 4; block++) begin
            plain = {1'b0, a_wide[block * BLOCK +: BLOCK]} + {1'b0, b_wide[block * BLOCK +: BLOCK]};
            carried = {1'b0, a_wide[block * BLOCK +: BLOCK]} + {1'b0, b_wide[block * BLOCK +: BLOCK]} + 1'b1;
            sum[block * BLOCK +: BLOCK] = carry ? carried[BLOCK-1:0] : plain[BLOCK-1:0];
            carry = carry ? carried[BLOCK] : plain[BLOCK];
        end
        return sum[SUM-1:0];
    endfunction

    // Take the first quotient bit while loading, straight from the num and den inputs, so that a
    // division takes 16 cycles and band pairs at the 16-cycle minimum never wait
    assign first_sum = select_add({1'b0, num, 1'b0}, ~{2'b00, den}, 1'b1);
    assign first_fits = ~first_sum[SUM-1];

    // Subtract the divisor from the doubled remainder while it is positive, add it while negative
    // The remainder then never needs restoring, and the quotient bits are those of a restoring
    // division. The add or subtract is chosen by a register, ahead of the carry chain.
    assign negative = remainder[WIDTH];
    assign next_sum = select_add({remainder, 1'b0}, negative ? {2'b00, divisor} : ~{2'b00, divisor},
                                 !negative);
    assign next_fits = ~next_sum[SUM-1];

    // Compare num with den in two halves
    assign high_above = num[WIDTH-1:WIDTH/2] > den[WIDTH-1:WIDTH/2];
    assign high_equal = num[WIDTH-1:WIDTH/2] == den[WIDTH-1:WIDTH/2];
    assign low_at_least = num[WIDTH/2-1:0] >= den[WIDTH/2-1:0];
    assign clamp = high_above || (high_equal && low_at_least);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            q <= 16'd0;
            remainder <= '0;
            divisor <= '0;
            bit_count <= 4'd0;
        end else begin
            done <= 1'b0;

            // Load, with a zero divisor and a quotient of one or more settled at once
            if (start && !busy) begin
                divisor <= den;
                bit_count <= 4'd14;
                remainder <= first_sum[WIDTH:0];
                if (den == '0) begin
                    q <= 16'd0;
                    done <= 1'b1;
                end else if (clamp) begin
                    q <= 16'hffff;
                    done <= 1'b1;
                end else begin
                    q <= {15'd0, first_fits};
                    busy <= 1'b1;
                end
            end

            // Take the remaining fifteen bits
            else if (busy) begin
                remainder <= next_sum[WIDTH:0];
                q <= {q[14:0], next_fits};
                bit_count <= bit_count - 4'd1;
                if (bit_count == 4'd0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
