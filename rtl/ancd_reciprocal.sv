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
    logic [49:0] first_trial;
    logic        first_fits;
    logic [48:0] trial_left;
    logic [49:0] trial;
    logic        fits;

    // Compare num with den and take the first quotient bit while loading, so that a
    // division takes 16 cycles and band pairs at the 16-cycle minimum never wait
    assign first_left = {num, 1'b0};
    assign first_trial = {1'b0, first_left} - {2'b00, den};
    assign first_fits = ~first_trial[49];

    // Shift one quotient bit a cycle
    assign trial_left = {remainder, 1'b0};
    assign trial = {1'b0, trial_left} - {2'b00, divisor};
    assign fits = ~trial[49];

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
                remainder <= first_fits ? first_trial[47:0] : first_left[47:0];
                if (den == 48'd0) begin
                    q <= 16'd0;
                    done <= 1'b1;
                end else if (num >= den) begin
                    q <= 16'hffff;
                    done <= 1'b1;
                end else begin
                    q <= {15'd0, first_fits};
                    busy <= 1'b1;
                end
            end

            // Take the remaining fifteen bits
            else if (busy) begin
                remainder <= fits ? trial[47:0] : trial_left[47:0];
                q <= {q[14:0], fits};
                bit_count <= bit_count - 4'd1;
                if (bit_count == 4'd0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
