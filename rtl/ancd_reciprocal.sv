// Restoring reciprocal

module ancd_reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] num,
    input  logic [47:0] den,
    output logic        busy,
    output logic        done,
    output logic [15:0] q
);

    logic [47:0] divisor;
    logic [47:0] remainder;
    logic [3:0]  bit_count;
    logic [48:0] first_left;
    logic [48:0] next_left;
    logic        first_fits;
    logic        next_fits;
    logic [47:0] first_difference;
    logic [47:0] next_difference;
    logic        high_above;
    logic        high_equal;
    logic        low_at_least;
    logic        clamp;

    // Subtract the divisor from the doubled remainder in carry-select form. The high half is
    // formed for both borrows, so that only a 25-bit chain and a select lie in the path.
    logic [24:0] first_low;
    logic [25:0] first_high_plain;
    logic [25:0] first_high_borrow;
    logic [24:0] next_low;
    logic [25:0] next_high_plain;
    logic [25:0] next_high_borrow;
    logic [25:0] first_high;
    logic [25:0] next_high;

    // Take the first quotient bit while loading, straight from the num and den inputs, so that a
    // division takes 16 cycles and band pairs at the 16-cycle minimum never wait
    assign first_left = {num, 1'b0};
    assign first_low = {1'b0, first_left[23:0]} - {1'b0, den[23:0]};
    assign first_high_plain = {1'b0, first_left[48:24]} + {2'b11, ~den[47:24]} + 26'd1;
    assign first_high_borrow = {1'b0, first_left[48:24]} + {2'b11, ~den[47:24]};
    assign first_high = first_low[24] ? first_high_borrow : first_high_plain;
    assign first_fits = ~first_high[25];
    assign first_difference = {first_high[23:0], first_low[23:0]};

    // Shift one quotient bit a cycle
    assign next_left = {remainder, 1'b0};
    assign next_low = {1'b0, next_left[23:0]} - {1'b0, divisor[23:0]};
    assign next_high_plain = {1'b0, next_left[48:24]} + {2'b11, ~divisor[47:24]} + 26'd1;
    assign next_high_borrow = {1'b0, next_left[48:24]} + {2'b11, ~divisor[47:24]};
    assign next_high = next_low[24] ? next_high_borrow : next_high_plain;
    assign next_fits = ~next_high[25];
    assign next_difference = {next_high[23:0], next_low[23:0]};

    // Compare num with den in two halves
    assign high_above = num[47:24] > den[47:24];
    assign high_equal = num[47:24] == den[47:24];
    assign low_at_least = num[23:0] >= den[23:0];
    assign clamp = high_above || (high_equal && low_at_least);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            q <= 16'd0;
            remainder <= 48'd0;
            divisor <= 48'd0;
            bit_count <= 4'd0;
        end else begin
            done <= 1'b0;

            // Load, with a zero divisor and a quotient of one or more settled at once
            if (start && !busy) begin
                divisor <= den;
                bit_count <= 4'd14;
                remainder <= first_fits ? first_difference : first_left[47:0];
                if (den == 48'd0) begin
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
                remainder <= next_fits ? next_difference : next_left[47:0];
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
