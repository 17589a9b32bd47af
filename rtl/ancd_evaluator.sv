// Response evaluator

module ancd_evaluator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  cfg_fit_bands,
    input  logic [15:0] cfg_fit_ref,
    input  logic        sample_start,
    input  logic        tap0_valid,
    input  logic [23:0] tap0_data,
    input  logic        tap1_valid,
    input  logic [23:0] tap1_data,
    input  logic        frozen,
    input  logic        settling,
    input  logic        load_pending,
    input  logic        eval_restart,
    input  logic [16:0] factor,
    output logic        coef_req,
    output logic [5:0]  coef_addr,
    input  logic        coef_ack,
    input  logic [47:0] coef_data,
    output logic        k_ready,
    output logic        margin_valid,
    output logic [31:0] margin_payload,
    output logic        fit_valid,
    output logic [31:0] fit_payload,
    output logic        report,
    output logic [15:0] report_margin,
    output logic [15:0] report_fit,
    output logic        report_ok
);

    localparam logic [2:0] SUSPEND = 3'd0;
    localparam logic [2:0] FORM = 3'd1;
    localparam logic [2:0] WAIT = 3'd2;
    localparam logic [2:0] STREAM = 3'd3;
    localparam logic [2:0] FINISH = 3'd4;

    localparam logic [2:0] LOG_IDLE = 3'd0;
    localparam logic [2:0] LOG_LEVEL = 3'd1;
    localparam logic [2:0] LOG_LEVEL_WAIT = 3'd2;
    localparam logic [2:0] LOG_MARGIN = 3'd3;
    localparam logic [2:0] LOG_MARGIN_WAIT = 3'd4;
    localparam logic [2:0] LOG_BOOK = 3'd5;
    localparam logic [2:0] LOG_REPORT = 3'd6;

    localparam logic [16:0] FACTOR_ONE = 17'h10000;
    localparam logic signed [17:0] DB26 = 18'sd20037;
    localparam logic signed [15:0] MARGIN_FLOOR = -16'sd32768;

    // Quarter-wave twiddle table, Q[m] = floor(65536 cos(2 pi m / 256) + 0.5)
    function automatic logic [16:0] twiddle(input logic [6:0] m);
        case (m)
            7'd0: twiddle = 17'd65536;
            7'd1: twiddle = 17'd65516;
            7'd2: twiddle = 17'd65457;
            7'd3: twiddle = 17'd65358;
            7'd4: twiddle = 17'd65220;
            7'd5: twiddle = 17'd65043;
            7'd6: twiddle = 17'd64827;
            7'd7: twiddle = 17'd64571;
            7'd8: twiddle = 17'd64277;
            7'd9: twiddle = 17'd63944;
            7'd10: twiddle = 17'd63572;
            7'd11: twiddle = 17'd63162;
            7'd12: twiddle = 17'd62714;
            7'd13: twiddle = 17'd62228;
            7'd14: twiddle = 17'd61705;
            7'd15: twiddle = 17'd61145;
            7'd16: twiddle = 17'd60547;
            7'd17: twiddle = 17'd59914;
            7'd18: twiddle = 17'd59244;
            7'd19: twiddle = 17'd58538;
            7'd20: twiddle = 17'd57798;
            7'd21: twiddle = 17'd57022;
            7'd22: twiddle = 17'd56212;
            7'd23: twiddle = 17'd55368;
            7'd24: twiddle = 17'd54491;
            7'd25: twiddle = 17'd53581;
            7'd26: twiddle = 17'd52639;
            7'd27: twiddle = 17'd51665;
            7'd28: twiddle = 17'd50660;
            7'd29: twiddle = 17'd49624;
            7'd30: twiddle = 17'd48559;
            7'd31: twiddle = 17'd47464;
            7'd32: twiddle = 17'd46341;
            7'd33: twiddle = 17'd45190;
            7'd34: twiddle = 17'd44011;
            7'd35: twiddle = 17'd42806;
            7'd36: twiddle = 17'd41576;
            7'd37: twiddle = 17'd40320;
            7'd38: twiddle = 17'd39040;
            7'd39: twiddle = 17'd37736;
            7'd40: twiddle = 17'd36410;
            7'd41: twiddle = 17'd35062;
            7'd42: twiddle = 17'd33692;
            7'd43: twiddle = 17'd32303;
            7'd44: twiddle = 17'd30893;
            7'd45: twiddle = 17'd29466;
            7'd46: twiddle = 17'd28020;
            7'd47: twiddle = 17'd26558;
            7'd48: twiddle = 17'd25080;
            7'd49: twiddle = 17'd23586;
            7'd50: twiddle = 17'd22078;
            7'd51: twiddle = 17'd20557;
            7'd52: twiddle = 17'd19024;
            7'd53: twiddle = 17'd17479;
            7'd54: twiddle = 17'd15924;
            7'd55: twiddle = 17'd14359;
            7'd56: twiddle = 17'd12785;
            7'd57: twiddle = 17'd11204;
            7'd58: twiddle = 17'd9616;
            7'd59: twiddle = 17'd8022;
            7'd60: twiddle = 17'd6424;
            7'd61: twiddle = 17'd4821;
            7'd62: twiddle = 17'd3216;
            7'd63: twiddle = 17'd1608;
            7'd64: twiddle = 17'd0;
            default: twiddle = 17'd0;
        endcase
    endfunction

    // Saturate to 18 bits
    function automatic logic signed [17:0] limit18(input logic signed [48:0] value);
        if (value > 49'sd131071) begin
            limit18 = 18'sd131071;
        end else if (value < -49'sd131072) begin
            limit18 = -18'sd131072;
        end else begin
            limit18 = value[17:0];
        end
    endfunction

    logic        gclk;
    logic        active;

    logic [2:0]  state;
    logic [5:0]  band;
    logic [7:0]  band_step;

    // K formation
    logic [16:0] form_factor;
    logic        sample_pending;
    logic [6:0]  request_index;
    logic [2:0]  ack_pipe;
    logic [3:0]  morph_valid;
    logic [23:0] morph_base [3];
    logic signed [24:0] morph_diff;
    logic signed [17:0] morph_step;
    logic signed [17:0] morph_step_low;
    logic signed [25:0] morph_high;
    logic signed [25:0] morph_low;
    logic signed [35:0] morph_sum;
    logic [7:0]  coef_index;

    // Tap streams
    logic [7:0]  tap0_seen;
    logic [7:0]  tap1_seen;
    logic [8:0]  tap0_taken;
    logic [8:0]  tap1_taken;
    logic [7:0]  tap_index;

    // Multiply-accumulate pipeline
    logic        in_valid;
    logic [23:0] in_value;
    logic [7:0]  in_index;
    logic        round_valid;
    logic signed [17:0] round_value;
    logic [16:0] quarter_low;
    logic [16:0] quarter_high;
    logic [1:0]  quadrant;
    logic        operand_valid;
    logic signed [17:0] operand_x_a;
    logic signed [17:0] operand_x_a_low;
    logic signed [17:0] operand_x_b;
    logic signed [17:0] operand_x_b_low;
    logic signed [17:0] operand_cos;
    logic signed [17:0] operand_sin;
    logic        partial_valid;
    logic signed [26:0] partial_a_high;
    logic signed [27:0] partial_a_low;
    logic signed [26:0] partial_b_high;
    logic signed [27:0] partial_b_low;
    logic        product_valid;
    logic signed [35:0] product_a;
    logic signed [35:0] product_b;
    logic signed [35:0] finish_a;
    logic signed [35:0] finish_b;
    logic signed [43:0] acc_re;
    logic signed [43:0] acc_im;
    logic [9:0]  acc_count;

    // Band result
    logic [3:0]  finish_step;
    logic signed [17:0] k_re;
    logic signed [17:0] k_im;
    logic signed [17:0] s_re;
    logic signed [17:0] s_im;
    logic signed [36:0] l_re;
    logic signed [36:0] l_im;
    logic        l_negative;
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;
    logic [35:0] magnitude;
    logic [35:0] response;

    // Levels and sweep
    logic [2:0]  log_phase;
    logic [5:0]  log_band;
    logic        log_negative;
    logic [35:0] log_response;
    logic [35:0] log_magnitude;
    logic        log_ok;
    logic signed [17:0] level;
    logic signed [15:0] margin;
    logic        sweep_ok;
    logic signed [15:0] min_margin;
    logic [5:0]  min_band;
    logic signed [21:0] level_sum;
    logic [2:0]  fit_shift;
    logic signed [15:0] fit_ref;
    logic        start_settling;
    logic        settling_before;
    logic        band_settling;

    logic        log_start;
    logic        log_busy;
    logic        log_done;
    logic [16:0] log_db;
    logic [47:0] log_x;

    logic        abort;
    logic        pass_start;
    logic        request_grant;
    logic        take_tap0;
    logic        take_tap1;
    logic signed [25:0] morph_rounded;
    logic signed [17:0] morph_step_next;
    logic signed [26:0] morph_value;
    logic [23:0] morph_result;
    logic signed [24:0] round_sum;
    logic [5:0]  quarter_m;
    logic signed [17:0] cos_value;
    logic signed [17:0] sin_value;
    logic signed [18:0] level_db;
    logic signed [18:0] margin_db;
    logic signed [22:0] fit_raw;
    logic signed [22:0] fit_scaled;
    logic signed [22:0] fit_high;
    logic signed [22:0] fit_low;
    logic [2:0]  fit_bands;

    // Gate the unit clock when idle
    assign active = (state != SUSPEND)
                  | !load_pending
                  | tap0_valid
                  | tap1_valid
                  | sample_start
                  | eval_restart
                  | (log_phase != LOG_IDLE)
                  | log_busy
                  | margin_valid
                  | report;

    ancd_clock_gate gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gclk(gclk)
    );

    // Form K again when a filter pass starts during FORM. This happens when the sweep restarts
    // just after the identifier has passed its wait for K, and the K then serves the next
    // sample, which must see the factor that this pass's sample has set.
    assign pass_start = tap0_valid && (tap0_seen == 8'd0);
    assign abort = eval_restart || (load_pending && state != SUSPEND) || (state == FORM && pass_start);
    assign k_ready = (state == WAIT) || (state == SUSPEND);
    assign band_step = {1'b0, band, 1'b1};

    // Request COEF words for K
    assign coef_req = (state == FORM) && !request_index[6];
    assign coef_addr = request_index[5:0];
    assign request_grant = coef_req && coef_ack;

    // Morph the coefficients at the held factor
    assign morph_rounded = ($signed({morph_diff[24], morph_diff}) + 26'sd64) >>> 7;
    assign morph_value = 27'(morph_sum >>> 9);

    always_comb begin
        if (morph_rounded > 26'sd131071) begin
            morph_step_next = 18'sd131071;
        end else if (morph_rounded < -26'sd131072) begin
            morph_step_next = -18'sd131072;
        end else begin
            morph_step_next = morph_rounded[17:0];
        end
    end

    always_comb begin
        if (morph_value > 27'sd8388607) begin
            morph_result = 24'h7fffff;
        end else if (morph_value < -27'sd8388608) begin
            morph_result = 24'h800000;
        end else begin
            morph_result = morph_value[23:0];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            form_factor <= 17'd0;
            morph_base[0] <= 24'd0;
            morph_base[1] <= 24'd0;
            morph_base[2] <= 24'd0;
            morph_diff <= 25'sd0;
            morph_step <= 18'sd0;
            morph_high <= 26'sd0;
            morph_low <= 26'sd0;
            morph_sum <= 36'sd0;
        end else begin
            // Take the factor before a sample's step and keep it until the sample's filter pass
            // starts, because a sample that waits for K has stepped the factor before FORM reads.
            // The factor steps only after sample_start, so a capture during FORM changes nothing.
            if (sample_start || (state == FORM && request_index == 7'd0 && !sample_pending)) begin
                form_factor <= factor;
            end

            // Select the base set and the difference
            if (form_factor == FACTOR_ONE) begin
                morph_base[0] <= coef_data[47:24];
                morph_diff <= 25'sd0;
            end else begin
                morph_base[0] <= coef_data[23:0];
                morph_diff <= $signed({coef_data[47], coef_data[47:24]}) - $signed({coef_data[23], coef_data[23:0]});
            end

            // Round the difference to 18 bits
            morph_base[1] <= morph_base[0];
            morph_step <= morph_step_next;

            // Multiply by the factor
            morph_base[2] <= morph_base[1];
            morph_high <= morph_step * $signed({1'b0, form_factor[15:8]});
            morph_low <= morph_step_low * $signed({1'b0, form_factor[7:0]});

            // Add the base and the rounding bit with the partial products, so that only saturation follows
            morph_sum <= $signed({{3{morph_base[2][23]}}, morph_base[2], 9'h100})
                       + $signed({{2{morph_high[25]}}, morph_high, 8'd0})
                       + $signed({{10{morph_low[25]}}, morph_low});
        end
    end

    // Mark a sample accepted until its filter pass starts
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sample_pending <= 1'b0;
        end else begin
            if (sample_start) begin
                sample_pending <= 1'b1;
            end else if (pass_start) begin
                sample_pending <= 1'b0;
            end
        end
    end

    // Count the taps of every pass
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tap0_seen <= 8'd0;
            tap1_seen <= 8'd0;
        end else begin
            if (tap0_valid) begin
                tap0_seen <= tap0_seen + 8'd1;
            end
            if (tap1_valid) begin
                tap1_seen <= tap1_seen + 8'd1;
            end
        end
    end

    // Take the settle state before the count steps at the sample's acceptance
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            start_settling <= 1'b0;
            settling_before <= 1'b0;
            band_settling <= 1'b0;
            fit_shift <= 3'd0;
            fit_ref <= 16'sd0;
            fit_high <= 23'sd32767;
            fit_low <= -23'sd32768;
        end else begin
            settling_before <= settling;
            if (sample_start) begin
                start_settling <= settling_before;
            end
            if (state == WAIT && take_tap0) begin
                band_settling <= start_settling;
            end
            if (state == WAIT && take_tap0 && band == 6'd0) begin
                fit_shift <= fit_bands;
                fit_ref <= $signed(cfg_fit_ref);
                fit_high <= 23'sd32767 + 23'($signed(cfg_fit_ref));
                fit_low <= -23'sd32768 + 23'($signed(cfg_fit_ref));
            end
        end
    end

    assign take_tap0 = tap0_valid
                     && ((state == WAIT && tap0_seen == 8'd0 && !load_pending && !eval_restart)
                         || (state == STREAM && !tap0_taken[8]));
    assign take_tap1 = tap1_valid && state == STREAM && tap0_taken[8] && !tap1_taken[8];

    // Round the operand and look up the twiddles
    assign round_sum = ($signed({in_value[23], in_value}) + 25'sd32) >>> 6;
    assign quarter_m = in_index[5:0];

    always_comb begin
        case (quadrant)
            2'd0: begin
                cos_value = $signed({1'b0, quarter_low});
                sin_value = $signed({1'b0, quarter_high});
            end
            2'd1: begin
                cos_value = -$signed({1'b0, quarter_high});
                sin_value = $signed({1'b0, quarter_low});
            end
            2'd2: begin
                cos_value = -$signed({1'b0, quarter_low});
                sin_value = -$signed({1'b0, quarter_high});
            end
            default: begin
                cos_value = $signed({1'b0, quarter_high});
                sin_value = -$signed({1'b0, quarter_low});
            end
        endcase
    end


    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_value <= 24'd0;
            in_index <= 8'd0;
            round_valid <= 1'b0;
            round_value <= 18'sd0;
            quarter_low <= 17'd0;
            quarter_high <= 17'd0;
            quadrant <= 2'd0;
            operand_valid <= 1'b0;
            operand_x_a <= 18'sd0;
            operand_x_b <= 18'sd0;
            operand_cos <= 18'sd0;
            operand_sin <= 18'sd0;
            partial_valid <= 1'b0;
            partial_a_high <= 27'sd0;
            partial_a_low <= 28'sd0;
            partial_b_high <= 27'sd0;
            partial_b_low <= 28'sd0;
            product_valid <= 1'b0;
            product_a <= 36'sd0;
            product_b <= 36'sd0;
        end else begin
            // Feed coefficients or taps
            if (state == FORM) begin
                in_valid <= morph_valid[3] && !abort;
                in_value <= morph_result;
                in_index <= coef_index;
            end else begin
                in_valid <= (take_tap0 || take_tap1) && !abort;
                in_value <= take_tap0 ? tap0_data : tap1_data;
                in_index <= tap_index;
            end

            // Round to 18 bits and read the table
            round_valid <= in_valid && !abort;
            if (round_sum > 25'sd131071) begin
                round_value <= 18'sd131071;
            end else if (round_sum < -25'sd131072) begin
                round_value <= -18'sd131072;
            end else begin
                round_value <= round_sum[17:0];
            end
            quarter_low <= twiddle({1'b0, quarter_m});
            quarter_high <= twiddle(7'd64 - {1'b0, quarter_m});
            quadrant <= in_index[7:6];

            // Load the multiplier operands
            operand_valid <= round_valid && !abort;
            if (state == FINISH) begin
                case (finish_step)
                    4'd1: begin
                        operand_x_a <= s_re;
                        operand_cos <= k_re;
                        operand_x_b <= s_im;
                        operand_sin <= k_im;
                    end
                    4'd2: begin
                        operand_x_a <= s_re;
                        operand_cos <= k_im;
                        operand_x_b <= s_im;
                        operand_sin <= k_re;
                    end
                    4'd3: begin
                        operand_x_a <= s_re;
                        operand_cos <= s_re;
                        operand_x_b <= s_im;
                        operand_sin <= s_im;
                    end
                    default: begin
                        operand_x_a <= x_re;
                        operand_cos <= x_re;
                        operand_x_b <= x_im;
                        operand_sin <= x_im;
                    end
                endcase
            end else begin
                operand_x_a <= round_value;
                operand_x_b <= round_value;
                operand_cos <= cos_value;
                operand_sin <= sin_value;
            end

            // Multiply in two stages
            partial_valid <= operand_valid && !abort;
            partial_a_high <= operand_x_a * $signed(operand_cos[17:9]);
            partial_a_low <= operand_x_a_low * $signed({1'b0, operand_cos[8:0]});
            partial_b_high <= operand_x_b * $signed(operand_sin[17:9]);
            partial_b_low <= operand_x_b_low * $signed({1'b0, operand_sin[8:0]});

            product_valid <= partial_valid && !abort;
            product_a <= $signed({partial_a_high, 9'd0}) + $signed({{8{partial_a_low[27]}}, partial_a_low});
            product_b <= $signed({partial_b_high, 9'd0}) + $signed({{8{partial_b_low[27]}}, partial_b_low});
        end
    end

    // Copy the low multiplier operands and the products for the band result to cut their
    // fanout. The copies have no reset, so that synthesis does not merge them with the originals.
    always_ff @(posedge gclk) begin
        morph_step_low <= morph_step_next;
        if (state == FINISH) begin
            case (finish_step)
                4'd1, 4'd2, 4'd3: begin
                    operand_x_a_low <= s_re;
                    operand_x_b_low <= s_im;
                end
                default: begin
                    operand_x_a_low <= x_re;
                    operand_x_b_low <= x_im;
                end
            endcase
        end else begin
            operand_x_a_low <= round_value;
            operand_x_b_low <= round_value;
        end
        finish_a <= $signed({partial_a_high, 9'd0}) + $signed({{8{partial_a_low[27]}}, partial_a_low});
        finish_b <= $signed({partial_b_high, 9'd0}) + $signed({{8{partial_b_low[27]}}, partial_b_low});
    end

    // Band sequencing
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FORM;
            band <= 6'd0;
            request_index <= 7'd0;
            ack_pipe <= 3'd0;
            morph_valid <= 4'd0;
            coef_index <= 8'd0;
            tap0_taken <= 9'd0;
            tap1_taken <= 9'd0;
            tap_index <= 8'd0;
            acc_re <= 44'sd0;
            acc_im <= 44'sd0;
            acc_count <= 10'd0;
            finish_step <= 4'd0;
            k_re <= 18'sd0;
            k_im <= 18'sd0;
            s_re <= 18'sd0;
            s_im <= 18'sd0;
            l_re <= 37'sd0;
            l_im <= 37'sd0;
            l_negative <= 1'b0;
            x_re <= 18'sd0;
            x_im <= 18'sd0;
            magnitude <= 36'd0;
            response <= 36'd0;
        end else begin
            ack_pipe <= {ack_pipe[1:0], request_grant};
            morph_valid <= {morph_valid[2:0], ack_pipe[2]};
            // At most 512 products of magnitude 2^33 or less reach a sum, so 44 bits never overflow
            if (product_valid) begin
                acc_re <= acc_re + 44'(product_a);
                acc_im <= acc_im - 44'(product_b);
                acc_count <= acc_count + 10'd1;
            end

            if (abort) begin
                // Drop the band and wait for the restart
                state <= (eval_restart || !load_pending) ? FORM : SUSPEND;
                band <= 6'd0;
                request_index <= 7'd0;
                ack_pipe <= 3'd0;
                morph_valid <= 4'd0;
                coef_index <= 8'd0;
                acc_re <= 44'sd0;
                acc_im <= 44'sd0;
                acc_count <= 10'd0;
            end else begin
                case (state)
                    SUSPEND: begin
                        if (!load_pending) begin
                            state <= FORM;
                        end
                    end

                    FORM: begin
                        if (request_grant) begin
                            request_index <= request_index + 7'd1;
                        end
                        if (morph_valid[3]) begin
                            coef_index <= coef_index + band_step;
                        end
                        if (acc_count == 10'd64) begin
                            k_re <= limit18((49'(acc_re) + 49'sd524288) >>> 20);
                            k_im <= limit18((49'(acc_im) + 49'sd524288) >>> 20);
                            acc_re <= 44'sd0;
                            acc_im <= 44'sd0;
                            acc_count <= 10'd0;
                            state <= WAIT;
                        end
                    end

                    WAIT: begin
                        tap0_taken <= 9'd0;
                        tap1_taken <= 9'd0;
                        tap_index <= 8'd0;
                        if (take_tap0) begin
                            tap0_taken <= 9'd1;
                            tap_index <= band_step;
                            state <= STREAM;
                        end
                    end

                    STREAM: begin
                        if (take_tap0) begin
                            tap0_taken <= tap0_taken + 9'd1;
                            tap_index <= (tap0_taken == 9'd255) ? 8'd0 : tap_index + band_step;
                        end
                        if (take_tap1) begin
                            tap1_taken <= tap1_taken + 9'd1;
                            tap_index <= tap_index + band_step;
                        end
                        if (acc_count == 10'd512) begin
                            finish_step <= 4'd0;
                            state <= FINISH;
                        end
                    end

                    default: begin
                        finish_step <= finish_step + 4'd1;
                        case (finish_step)
                            4'd0: begin
                                s_re <= limit18((49'(acc_re) + 49'sd524288) >>> 20);
                                s_im <= limit18((49'(acc_im) + 49'sd524288) >>> 20);
                            end
                            4'd4: begin
                                l_re <= 37'(finish_a) - 37'(finish_b);
                            end
                            4'd5: begin
                                l_im <= 37'(finish_a) + 37'(finish_b);
                                l_negative <= (l_re <= -37'sd67108864);
                                x_re <= limit18((49'(l_re) + 49'sd67112960) >>> 13);
                            end
                            4'd6: begin
                                magnitude <= 36'(finish_a + finish_b);
                                x_im <= limit18((49'(l_im) + 49'sd4096) >>> 13);
                            end
                            4'd10: begin
                                response <= 36'(finish_a + finish_b);
                            end
                            4'd11: begin
                                band <= band + 6'd1;
                                request_index <= 7'd0;
                                coef_index <= 8'd0;
                                acc_re <= 44'sd0;
                                acc_im <= 44'sd0;
                                acc_count <= 10'd0;
                                state <= FORM;
                            end
                            default: begin
                            end
                        endcase
                    end
                endcase
            end
        end
    end

    // Levels through the shared logarithm
    assign log_start = (log_phase == LOG_LEVEL || log_phase == LOG_MARGIN) && !log_busy;
    assign log_x = (log_phase == LOG_LEVEL) ? ((log_magnitude == 36'd0) ? 48'd1 : {12'd0, log_magnitude})
                                            : ((log_response == 36'd0) ? 48'd1 : {12'd0, log_response});
    assign level_db = $signed({2'b00, log_db}) - $signed({DB26[17], DB26});
    assign margin_db = level_db;

    ancd_log logarithm (
        .clk(gclk),
        .rst_n(rst_n),
        .start(log_start),
        .x(log_x),
        .busy(log_busy),
        .done(log_done),
        .db(log_db)
    );

    // Compare the scaled sum with limits moved by FIT_REF, in parallel with the subtraction
    assign fit_scaled = 23'(level_sum) >>> fit_shift;
    assign fit_raw = fit_scaled - 23'(fit_ref);
    assign fit_bands = (cfg_fit_bands > 3'd5) ? 3'd5 : cfg_fit_bands;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            log_phase <= LOG_IDLE;
            log_band <= 6'd0;
            log_negative <= 1'b0;
            log_response <= 36'd0;
            log_magnitude <= 36'd0;
            log_ok <= 1'b0;
            level <= 18'sd0;
            margin <= 16'sd0;
            sweep_ok <= 1'b0;
            min_margin <= 16'sd0;
            min_band <= 6'd0;
            level_sum <= 22'sd0;
            margin_valid <= 1'b0;
            margin_payload <= 32'd0;
            fit_valid <= 1'b0;
            fit_payload <= 32'd0;
            report <= 1'b0;
            report_margin <= 16'd0;
            report_fit <= 16'd0;
            report_ok <= 1'b0;
        end else begin
            margin_valid <= 1'b0;
            fit_valid <= 1'b0;
            report <= 1'b0;

            if (abort) begin
                log_phase <= LOG_IDLE;
            end else begin
                case (log_phase)
                    LOG_IDLE: begin
                        if (state == FINISH && finish_step == 4'd11) begin
                            log_band <= band;
                            log_negative <= l_negative;
                            log_response <= response;
                            log_magnitude <= magnitude;
                            log_ok <= !frozen && !band_settling;
                            log_phase <= LOG_LEVEL;
                        end
                    end
                    LOG_LEVEL: begin
                        if (log_start) begin
                            log_phase <= LOG_LEVEL_WAIT;
                        end
                    end
                    LOG_LEVEL_WAIT: begin
                        if (log_done) begin
                            level <= (log_magnitude == 36'd0) ? -18'sd32768 : level_db[17:0];
                            log_phase <= LOG_MARGIN;
                        end
                    end
                    LOG_MARGIN: begin
                        if (log_start) begin
                            log_phase <= LOG_MARGIN_WAIT;
                        end
                    end
                    LOG_MARGIN_WAIT: begin
                        if (log_done) begin
                            if (log_negative || log_response == 36'd0) begin
                                margin <= MARGIN_FLOOR;
                            end else if (margin_db > 19'sd32767) begin
                                margin <= 16'sd32767;
                            end else if (margin_db < -19'sd32768) begin
                                margin <= MARGIN_FLOOR;
                            end else begin
                                margin <= margin_db[15:0];
                            end
                            log_phase <= LOG_BOOK;
                        end
                    end
                    LOG_BOOK: begin
                        if (log_band == 6'd0) begin
                            sweep_ok <= log_ok;
                            min_margin <= margin;
                            min_band <= 6'd0;
                            level_sum <= 22'(level);
                        end else begin
                            sweep_ok <= sweep_ok && log_ok;
                            if (margin < min_margin) begin
                                min_margin <= margin;
                                min_band <= log_band;
                            end
                            if ((log_band >> fit_shift) == 6'd0) begin
                                level_sum <= level_sum + 22'(level);
                            end
                        end
                        log_phase <= (log_band == 6'd63) ? LOG_REPORT : LOG_IDLE;
                    end
                    default: begin
                        margin_valid <= 1'b1;
                        margin_payload <= {sweep_ok, 9'd0, min_band, min_margin};
                        fit_valid <= 1'b1;
                        report <= 1'b1;
                        report_margin <= min_margin;
                        report_ok <= sweep_ok;
                        if (fit_scaled > fit_high) begin
                            fit_payload <= {sweep_ok, 15'd0, 16'h7fff};
                            report_fit <= 16'h7fff;
                        end else if (fit_scaled < fit_low) begin
                            fit_payload <= {sweep_ok, 15'd0, 16'h8000};
                            report_fit <= 16'h8000;
                        end else begin
                            fit_payload <= {sweep_ok, 15'd0, fit_raw[15:0]};
                            report_fit <= fit_raw[15:0];
                        end
                        log_phase <= LOG_IDLE;
                    end
                endcase
            end
        end
    end

endmodule
