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

    logic        checking;
    logic        dividing;
    logic [3:0]  bit_count;
    logic [47:0] remainder;
    logic [47:0] divisor;
    logic [48:0] trial_left;
    logic [49:0] trial;
    logic        fits;

    // Compare num with den first, then shift one quotient bit a cycle
    assign trial_left = checking ? {1'b0, remainder} : {remainder, 1'b0};
    assign trial = {1'b0, trial_left} - {2'b00, divisor};
    assign fits = ~trial[49];

    assign busy = checking | dividing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
            dividing <= 1'b0;
            bit_count <= 4'd0;
            remainder <= 48'd0;
            divisor <= 48'd0;
            done <= 1'b0;
            q <= 16'd0;
        end else begin
            done <= 1'b0;

            // Load operands
            if (start) begin
                checking <= 1'b1;
                dividing <= 1'b0;
                remainder <= num;
                divisor <= den;
            end

            // Handle a zero divisor and a quotient of one or more
            else if (checking) begin
                checking <= 1'b0;
                if (divisor == 48'd0) begin
                    q <= 16'd0;
                    done <= 1'b1;
                end else if (fits) begin
                    q <= 16'hffff;
                    done <= 1'b1;
                end else begin
                    dividing <= 1'b1;
                    bit_count <= 4'd15;
                end
            end

            // Take one quotient bit
            else if (dividing) begin
                remainder <= fits ? trial[47:0] : trial_left[47:0];
                q <= {q[14:0], fits};
                bit_count <= bit_count - 4'd1;
                if (bit_count == 4'd0) begin
                    dividing <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
