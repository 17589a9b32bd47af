// Band statistics

module ancd_band_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sweep,
    input  logic [7:0]  sweep_addr,
    input  logic        beat_valid,
    input  logic [2:0]  beat_type,
    input  logic [23:0] beat_s0,
    input  logic [23:0] beat_s1,
    input  logic [23:0] beat_s2,
    input  logic [3:0]  cfg_beta,
    input  logic [2:0]  cfg_wind_bands,
    input  logic [15:0] cfg_wind_coh_thr,
    input  logic [31:0] cfg_wind_pwr_thr,
    input  logic        cfg_report_coh,
    input  logic        rd_req,
    input  logic [7:0]  rd_addr,
    output logic        rd_ack,
    output logic [47:0] rd_data,
    output logic        band_drop,
    output logic        band_mismatch,
    output logic        wind_flag,
    output logic        coh_valid,
    output logic [31:0] coh_payload,
    output logic        wind_valid,
    output logic [31:0] wind_payload
);

    // Round a 24-bit value to 18 bits
    function automatic logic signed [17:0] round18(input logic [23:0] value);
        logic signed [24:0] sum;
        sum = ($signed({value[23], value}) + 25'sd32) >>> 6;
        if (sum > 25'sd131071) begin
            round18 = 18'sd131071;
        end else if (sum < -25'sd131072) begin
            round18 = -18'sd131072;
        end else begin
            round18 = sum[17:0];
        end
    endfunction

    // Meta data that travels with the coherence of a pair
    typedef struct packed {
        logic [5:0]  band;
        logic [2:0]  shift;
        logic        report;
        logic [15:0] coh_thr;
        logic        power_high;
        logic        divide;
    } pair_meta_t;

    logic        gclk;
    logic        active;

    logic        mem_en;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [47:0] mem_data;
    logic [63:0] mem_rdata;

    // Pairing and pair buffer
    logic        held_valid;
    logic [5:0]  held_band;
    logic signed [17:0] held_f;
    logic signed [17:0] held_e;
    logic        buffer_valid;
    logic [5:0]  buffer_band;
    logic signed [17:0] buffer_fr;
    logic signed [17:0] buffer_fi;
    logic signed [17:0] buffer_er;
    logic signed [17:0] buffer_ei;

    // Spectrum update of the current pair
    logic        busy;
    logic [3:0]  step;
    logic [5:0]  pair_band;
    logic signed [17:0] pair_fr;
    logic signed [17:0] pair_fi;
    logic signed [17:0] pair_er;
    logic signed [17:0] pair_ei;
    logic [3:0]  pair_beta;
    logic [2:0]  pair_shift;
    logic        pair_report;
    logic        pair_divide;
    logic [15:0] pair_coh_thr;
    logic [31:0] pair_pwr_thr;
    logic signed [17:0] operand_a;
    logic signed [17:0] operand_a_low;
    logic signed [17:0] operand_b;
    logic signed [26:0] partial_high;
    logic signed [27:0] partial_low;
    logic signed [35:0] product;
    logic signed [35:0] product_hold;
    logic signed [36:0] spectrum_input;
    logic        spectrum_add;
    logic        spectrum_subtract;
    logic        product_invert;
    logic signed [48:0] difference;
    logic signed [47:0] smooth_base;
    logic signed [48:0] smooth_step;
    logic signed [47:0] smooth_keep;
    logic signed [47:0] smoothed;
    logic signed [47:0] smooth_out;

    // Wind power sum
    logic signed [47:0] power_sum;
    logic        power_high;

    // Coherence front end
    logic [3:0]  front_step;
    logic        front_busy;
    pair_meta_t  front_meta;
    logic signed [47:0] spec_ff;
    logic signed [47:0] spec_ee;
    logic signed [47:0] spec_re;
    logic signed [47:0] spec_im;
    logic [47:0] peak;
    logic [5:0]  zeros;
    logic signed [95:0] scaled;
    logic [15:0] norm_ff;
    logic [15:0] norm_ee;
    logic signed [16:0] norm_re;
    logic signed [16:0] norm_im;
    logic signed [17:0] coh_operand_a;
    logic signed [17:0] coh_operand_b;
    logic signed [26:0] coh_partial_high;
    logic signed [27:0] coh_partial_low;
    logic signed [35:0] coh_product;
    logic [35:0] square_hold;
    logic [35:0] stage_den;
    logic [35:0] stage_num;
    logic        stage_valid;
    pair_meta_t  stage_meta;
    logic [35:0] divide_den;
    logic [35:0] divide_num;
    logic        divide_valid;
    logic        divide_running;
    pair_meta_t  divide_meta;
    pair_meta_t  running_meta;
    logic [1:0]  outstanding;

    // Wind decision
    logic        result_valid;
    pair_meta_t  result_meta;
    logic [20:0] coh_sum;

    // Configuration reads
    logic        read_pending;
    logic [7:0]  read_addr;
    logic [2:0]  read_flight;

    logic        real_beat;
    logic        imag_beat;
    logic        pair_new;
    logic signed [17:0] new_fi;
    logic signed [17:0] new_ei;
    logic        can_start;
    logic        start_buffer;
    logic        start_new;
    logic        start;
    logic        start_divide;
    logic [5:0]  start_band;
    logic [2:0]  start_shift;
    logic        spec_read;
    logic        spec_write;
    logic        read_issue;
    logic        divide_start;
    logic        divide_busy;
    logic        divide_finish;
    logic [3:0]  divide_steps;
    logic [15:0] coherence;
    logic [47:0] read_word;
    logic signed [36:0] spec_value;
    logic [47:0] power_next;
    logic [31:0] power_top;
    logic [5:0]  zeros_next;
    logic signed [47:0] scale_input;
    logic signed [64:0] shifted;
    logic [16:0] rounded_unsigned;
    logic [17:0] rounded_signed;
    logic        above_unsigned;
    logic        above_signed;
    logic        below_signed;
    logic [2:0]  wind_shift;
    logic [21:0] coh_sum_next;
    logic [20:0] coh_quotient;
    logic [15:0] coh_mean;

    // Gate the unit clock when idle
    assign active = sweep
                  | mem_en
                  | beat_valid
                  | busy
                  | buffer_valid
                  | front_busy
                  | stage_valid
                  | divide_valid
                  | divide_busy
                  | divide_running
                  | (outstanding != 2'd0)
                  | result_valid
                  | rd_req
                  | read_pending
                  | (|read_flight)
                  | band_drop
                  | band_mismatch
                  | coh_valid
                  | wind_valid;

    ancd_clock_gate gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gclk(gclk)
    );

    ancd_sram_1p_256x64 spec_memory (
        .clk(clk),
        .scan_en(scan_en),
        .en(mem_en),
        .we(mem_we),
        .addr(mem_addr),
        .wdata({16'd0, mem_data}),
        .wmask(64'hffff_ffff_ffff_ffff),
        .rdata(mem_rdata)
    );

    assign read_word = mem_rdata[47:0];
    assign rd_ack = read_flight[2];
    assign rd_data = read_word;

    // Pair real and imaginary beats
    assign real_beat = beat_valid && (beat_type == 3'd1);
    assign imag_beat = beat_valid && (beat_type == 3'd2);
    assign pair_new = imag_beat && held_valid && (held_band == beat_s2[5:0]);
    assign new_fi = round18(beat_s0);
    assign new_ei = round18(beat_s1);

    // Start a pair when the spectrum path and the coherence queue have room
    assign can_start = (!busy || step == 4'd15) && !sweep && ((outstanding < 2'd2) || !start_divide);
    assign start_buffer = buffer_valid && can_start;
    assign start_new = pair_new && !buffer_valid && can_start;
    assign start = start_buffer || start_new;

    // Divide only for coherence reports and the wind bands
    assign start_band = buffer_valid ? buffer_band : held_band;
    assign start_shift = (cfg_wind_bands > 3'd5) ? 3'd5 : cfg_wind_bands;
    assign start_divide = cfg_report_coh || ((start_band >> start_shift) == 6'd0);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_band <= 6'd0;
            held_f <= 18'sd0;
            held_e <= 18'sd0;
            buffer_valid <= 1'b0;
            buffer_band <= 6'd0;
            buffer_fr <= 18'sd0;
            buffer_fi <= 18'sd0;
            buffer_er <= 18'sd0;
            buffer_ei <= 18'sd0;
            band_drop <= 1'b0;
            band_mismatch <= 1'b0;
        end else begin
            band_drop <= 1'b0;
            band_mismatch <= 1'b0;

            // Hold the real beat
            if (real_beat) begin
                band_mismatch <= held_valid;
                held_valid <= 1'b1;
                held_band <= beat_s2[5:0];
                held_f <= round18(beat_s0);
                held_e <= round18(beat_s1);
            end

            // Complete a pair or count the stray imaginary beat
            if (imag_beat) begin
                if (pair_new) begin
                    held_valid <= 1'b0;
                end else begin
                    band_mismatch <= 1'b1;
                end
            end

            // Buffer one waiting pair
            if (start_buffer) begin
                buffer_valid <= 1'b0;
            end
            if (pair_new && !start_new) begin
                if (!buffer_valid || start_buffer) begin
                    buffer_valid <= 1'b1;
                    buffer_band <= held_band;
                    buffer_fr <= held_f;
                    buffer_fi <= new_fi;
                    buffer_er <= held_e;
                    buffer_ei <= new_ei;
                end else begin
                    band_drop <= 1'b1;
                end
            end
        end
    end

    // Sequence the spectrum update in 16 steps
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
            pair_band <= 6'd0;
            pair_fr <= 18'sd0;
            pair_fi <= 18'sd0;
            pair_er <= 18'sd0;
            pair_ei <= 18'sd0;
            pair_beta <= 4'd0;
            pair_shift <= 3'd0;
            pair_report <= 1'b0;
            pair_divide <= 1'b0;
            pair_coh_thr <= 16'd0;
            pair_pwr_thr <= 32'd0;
        end else begin
            if (busy) begin
                step <= step + 4'd1;
                if (step == 4'd15) begin
                    busy <= 1'b0;
                end
            end
            if (start) begin
                busy <= 1'b1;
                step <= 4'd0;
                if (start_buffer) begin
                    pair_band <= buffer_band;
                    pair_fr <= buffer_fr;
                    pair_fi <= buffer_fi;
                    pair_er <= buffer_er;
                    pair_ei <= buffer_ei;
                end else begin
                    pair_band <= held_band;
                    pair_fr <= held_f;
                    pair_fi <= new_fi;
                    pair_er <= held_e;
                    pair_ei <= new_ei;
                end
                pair_beta <= cfg_beta;
                pair_shift <= start_shift;
                pair_report <= cfg_report_coh;
                pair_divide <= start_divide;
                pair_coh_thr <= cfg_wind_coh_thr;
                pair_pwr_thr <= cfg_wind_pwr_thr;
            end
        end
    end

    // Form the eight products, one a step
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 18'sd0;
            operand_b <= 18'sd0;
            partial_high <= 27'sd0;
            partial_low <= 28'sd0;
            product <= 36'sd0;
            product_hold <= 36'sd0;
            spectrum_add <= 1'b0;
            spectrum_subtract <= 1'b0;
            product_invert <= 1'b0;
            spectrum_input <= 37'sd0;
        end else begin
            case (step[2:0])
                3'd0: begin
                    operand_a <= pair_fr;
                    operand_b <= pair_fr;
                end
                3'd1: begin
                    operand_a <= pair_fi;
                    operand_b <= pair_fi;
                end
                3'd2: begin
                    operand_a <= pair_er;
                    operand_b <= pair_er;
                end
                3'd3: begin
                    operand_a <= pair_ei;
                    operand_b <= pair_ei;
                end
                3'd4: begin
                    operand_a <= pair_fr;
                    operand_b <= pair_er;
                end
                3'd5: begin
                    operand_a <= pair_fi;
                    operand_b <= pair_ei;
                end
                3'd6: begin
                    operand_a <= pair_fi;
                    operand_b <= pair_er;
                end
                default: begin
                    operand_a <= pair_fr;
                    operand_b <= pair_ei;
                end
            endcase

            partial_high <= operand_a * $signed(operand_b[17:9]);
            partial_low <= operand_a_low * $signed({1'b0, operand_b[8:0]});
            // Invert the product that the pair subtracts, so that the next stage only adds
            if (product_invert) begin
                product <= ~($signed({partial_high, 9'd0}) + $signed({{8{partial_low[27]}}, partial_low}));
            end else begin
                product <= $signed({partial_high, 9'd0}) + $signed({{8{partial_low[27]}}, partial_low});
            end

            // Pair the products into the four spectrum inputs
            if (busy && (step == 4'd3 || step == 4'd5 || step == 4'd7 || step == 4'd9)) begin
                product_hold <= product;
            end
            // Decode the pairing steps one cycle early
            spectrum_add <= busy && (step == 4'd3 || step == 4'd5 || step == 4'd7);
            spectrum_subtract <= busy && step == 4'd9;
            product_invert <= busy && step == 4'd8;
            if (spectrum_add || spectrum_subtract) begin
                spectrum_input <= 37'(product_hold) + 37'(product) + 37'(spectrum_subtract);
            end
        end
    end

    // Copy operand a for the low partial product to halve its fanout. The copy has no reset, so
    // that synthesis does not merge it with operand_a.
    always_ff @(posedge gclk) begin
        case (step[2:0])
            3'd0, 3'd4, 3'd7: operand_a_low <= pair_fr;
            3'd1, 3'd5, 3'd6: operand_a_low <= pair_fi;
            3'd2: operand_a_low <= pair_er;
            default: operand_a_low <= pair_ei;
        endcase
    end

    // Smooth each spectrum word in three stages
    assign spec_value = spectrum_input;
    // The new value lies between S and x, so the sum never needs saturation
    assign smoothed = smooth_keep + smooth_step[47:0];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= 49'sd0;
            smooth_base <= 48'sd0;
            smooth_step <= 49'sd0;
            smooth_keep <= 48'sd0;
            smooth_out <= 48'sd0;
        end else begin
            difference <= 49'(spec_value) - 49'($signed(read_word));
            smooth_base <= $signed(read_word);
            smooth_step <= difference >>> pair_beta;
            smooth_keep <= smooth_base;
            smooth_out <= smoothed;
        end
    end

    // Drive the SPEC port
    assign spec_read = busy && (step == 4'd2 || step == 4'd4 || step == 4'd6 || step == 4'd9);
    assign spec_write = busy && (step == 4'd8 || step == 4'd10 || step == 4'd12 || step == 4'd15);
    assign read_issue = read_pending && !sweep && !spec_read && !spec_write;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= 1'b0;
            mem_we <= 1'b0;
            mem_addr <= 8'd0;
            mem_data <= 48'd0;
            read_pending <= 1'b0;
            read_addr <= 8'd0;
            read_flight <= 3'd0;
        end else begin
            mem_en <= sweep || spec_read || spec_write || read_issue;
            mem_we <= sweep || spec_write;
            mem_data <= sweep ? 48'd0 : smooth_out;
            if (sweep) begin
                mem_addr <= sweep_addr;
            end else if (spec_read || spec_write) begin
                case (step)
                    4'd2, 4'd8: mem_addr <= {pair_band, 2'd0};
                    4'd4, 4'd10: mem_addr <= {pair_band, 2'd1};
                    4'd6, 4'd12: mem_addr <= {pair_band, 2'd2};
                    default: mem_addr <= {pair_band, 2'd3};
                endcase
            end else begin
                mem_addr <= read_addr;
            end

            // Serve configuration reads in free port cycles
            if (rd_req) begin
                read_pending <= 1'b1;
                read_addr <= rd_addr;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end
            read_flight <= {read_flight[1:0], read_issue};
        end
    end

    // Sum the feedforward power of the wind bands
    // Add unsigned, with bit 47 as the overflow, because S_ff and the sum are never negative
    assign power_next = power_sum + smooth_out;
    assign power_top = power_sum[47] ? 32'h7fff_ffff : power_sum[47:16];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            power_sum <= 48'sd0;
            power_high <= 1'b0;
        end else begin
            if (busy && step == 4'd8) begin
                if (pair_band == 6'd0) begin
                    power_sum <= smooth_out;
                end else if ((pair_band >> pair_shift) == 6'd0) begin
                    power_sum <= power_next;
                end
            end

            // Saturate the sum one step after the add
            if (busy && step == 4'd9) begin
                if (power_sum[47]) begin
                    power_sum <= 48'sh7fff_ffff_ffff;
                end
                power_high <= power_top > pair_pwr_thr;
            end
        end
    end

    // Keep the new spectrum words for the coherence
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            spec_ff <= 48'sd0;
            spec_ee <= 48'sd0;
            spec_re <= 48'sd0;
            spec_im <= 48'sd0;
            front_meta <= '0;
        end else begin
            if (busy && step == 4'd8) begin
                spec_ff <= smooth_out;
            end
            if (busy && step == 4'd10) begin
                spec_ee <= smooth_out;
                front_meta.band <= pair_band;
                front_meta.shift <= pair_shift;
                front_meta.report <= pair_report;
                front_meta.coh_thr <= pair_coh_thr;
                front_meta.power_high <= power_high;
                front_meta.divide <= pair_divide;
            end
            if (busy && step == 4'd12) begin
                spec_re <= smooth_out;
            end
            if (busy && step == 4'd15) begin
                spec_im <= smooth_out;
            end
        end
    end

    // Normalize by the larger power
    always_comb begin
        zeros_next = 6'd48;
        for (int i = 0; i < 48; i++) begin
            if (peak[i]) begin
                zeros_next = 6'(47 - i);
            end
        end
    end

    always_comb begin
        case (front_step)
            4'd2: scale_input = spec_ff;
            4'd3: scale_input = spec_ee;
            4'd4: scale_input = spec_re;
            default: scale_input = spec_im;
        endcase
    end

    // Round with a short increment and test the range on the unrounded value
    assign shifted = scaled[95:31];
    assign rounded_unsigned = shifted[16:0] + 17'd1;
    assign rounded_signed = shifted[17:0] + 18'd1;
    assign above_unsigned = !shifted[64] && ((|shifted[63:17]) || (&shifted[16:0]));
    assign above_signed = above_unsigned;
    assign below_signed = shifted[64] && !((&shifted[63:18]) && (shifted[17] || (&shifted[16:0])));

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            front_busy <= 1'b0;
            front_step <= 4'd0;
            peak <= 48'd0;
            zeros <= 6'd0;
            scaled <= 96'sd0;
            norm_ff <= 16'd0;
            norm_ee <= 16'd0;
            norm_re <= 17'sd0;
            norm_im <= 17'sd0;
        end else begin
            if (busy && step == 4'd10) begin
                front_busy <= 1'b1;
                front_step <= 4'd0;
            end else if (front_busy) begin
                front_step <= front_step + 4'd1;
                if (front_step == 4'd11) begin
                    front_busy <= 1'b0;
                end
            end

            if (front_busy && front_step == 4'd0) begin
                peak <= (spec_ff > spec_ee) ? spec_ff : spec_ee;
            end
            if (front_busy && front_step == 4'd1) begin
                zeros <= zeros_next;
            end

            // Shift one word a step, then round it
            scaled <= 96'(scale_input) <<< zeros;
            if (front_busy && (front_step == 4'd3 || front_step == 4'd4)) begin
                if (above_unsigned) begin
                    norm_ee <= 16'hffff;
                end else begin
                    norm_ee <= rounded_unsigned[16:1];
                end
                norm_ff <= norm_ee;
            end
            if (front_busy && (front_step == 4'd5 || front_step == 4'd6)) begin
                if (above_signed) begin
                    norm_im <= 17'sd65535;
                end else if (below_signed) begin
                    norm_im <= -17'sd65536;
                end else begin
                    norm_im <= rounded_signed[17:1];
                end
                norm_re <= norm_im;
            end
        end
    end

    // Square and multiply the normalized words
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            coh_operand_a <= 18'sd0;
            coh_operand_b <= 18'sd0;
            coh_partial_high <= 27'sd0;
            coh_partial_low <= 28'sd0;
            coh_product <= 36'sd0;
            square_hold <= 36'd0;
            stage_den <= 36'd0;
            stage_num <= 36'd0;
        end else begin
            case (front_step)
                4'd6: begin
                    coh_operand_a <= $signed({2'b00, norm_ff});
                    coh_operand_b <= $signed({2'b00, norm_ee});
                end
                4'd7: begin
                    coh_operand_a <= 18'(norm_re);
                    coh_operand_b <= 18'(norm_re);
                end
                default: begin
                    coh_operand_a <= 18'(norm_im);
                    coh_operand_b <= 18'(norm_im);
                end
            endcase

            coh_partial_high <= coh_operand_a * $signed(coh_operand_b[17:9]);
            coh_partial_low <= coh_operand_a * $signed({1'b0, coh_operand_b[8:0]});
            coh_product <= $signed({coh_partial_high, 9'd0}) + $signed({{8{coh_partial_low[27]}}, coh_partial_low});

            if (front_busy && front_step == 4'd9 && front_meta.divide) begin
                stage_den <= coh_product;
            end
            if (front_busy && front_step == 4'd10 && front_meta.divide) begin
                square_hold <= coh_product;
            end
            if (front_busy && front_step == 4'd11 && front_meta.divide) begin
                stage_num <= square_hold + coh_product;
            end
        end
    end

    // Queue the division behind the reciprocal
    // Every division ends 16 cycles after its start, also one that the reciprocal settles
    // at the load (a zero divisor or a quotient of one or more). An earlier end would let
    // the reports of pairs 16 cycles apart meet in their holding register.
    assign divide_finish = divide_running && (divide_steps == 4'd0);
    assign divide_start = divide_valid && !divide_busy && (!divide_running || divide_finish);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_meta <= '0;
            divide_valid <= 1'b0;
            divide_den <= 36'd0;
            divide_num <= 36'd0;
            divide_meta <= '0;
            running_meta <= '0;
            outstanding <= 2'd0;
            divide_running <= 1'b0;
            divide_steps <= 4'd0;
        end else begin
            if (front_busy && front_step == 4'd11 && front_meta.divide) begin
                stage_valid <= 1'b1;
                stage_meta <= front_meta;
            end else if (stage_valid && !divide_valid) begin
                stage_valid <= 1'b0;
            end

            // Move a pair on only into an empty slot, which keeps the done pulse off the slot enables
            if (stage_valid && !divide_valid) begin
                divide_valid <= 1'b1;
                divide_den <= stage_den;
                divide_num <= stage_num;
                divide_meta <= stage_meta;
            end else if (divide_start) begin
                divide_valid <= 1'b0;
            end

            if (divide_start) begin
                running_meta <= divide_meta;
                divide_running <= 1'b1;
                divide_steps <= 4'd15;
            end else if (divide_finish) begin
                divide_running <= 1'b0;
            end else if (divide_running) begin
                divide_steps <= divide_steps - 4'd1;
            end

            if (start && start_divide && !divide_start) begin
                outstanding <= outstanding + 2'd1;
            end else if (!(start && start_divide) && divide_start) begin
                outstanding <= outstanding - 2'd1;
            end
        end
    end

    ancd_reciprocal #(
        .WIDTH(36)
    ) divider (
        .clk(gclk),
        .rst_n(rst_n),
        .start(divide_start),
        .num(divide_num),
        .den(divide_den),
        .busy(divide_busy),
        .done(),
        .q(coherence)
    );

    // Sum the coherence and decide wind
    assign wind_shift = result_meta.shift;
    // Saturate the sums, which can overflow only when a frame repeats bands
    assign coh_quotient = coh_sum >> wind_shift;
    assign coh_mean = (coh_quotient > 21'd65535) ? 16'hffff : coh_quotient[15:0];
    assign coh_sum_next = {1'b0, coh_sum} + {6'd0, coherence};

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_meta <= '0;
            coh_sum <= 21'd0;
            coh_valid <= 1'b0;
            coh_payload <= 32'd0;
            wind_valid <= 1'b0;
            wind_payload <= 32'd0;
            wind_flag <= 1'b0;
        end else begin
            coh_valid <= 1'b0;
            wind_valid <= 1'b0;
            result_valid <= 1'b0;

            if (divide_finish) begin
                coh_valid <= running_meta.report;
                coh_payload <= {10'd0, running_meta.band, coherence};
                result_meta <= running_meta;
                if (running_meta.band == 6'd0) begin
                    coh_sum <= {5'd0, coherence};
                    result_valid <= 1'b1;
                end else if ((running_meta.band >> running_meta.shift) == 6'd0) begin
                    coh_sum <= coh_sum_next[21] ? 21'h1fffff : coh_sum_next[20:0];
                    result_valid <= 1'b1;
                end
            end

            if (result_valid && (result_meta.band == ((6'd1 << result_meta.shift) - 6'd1))) begin
                wind_valid <= 1'b1;
                wind_payload <= {15'd0, (coh_mean < result_meta.coh_thr) && result_meta.power_high, coh_mean};
                wind_flag <= (coh_mean < result_meta.coh_thr) && result_meta.power_high;
            end
        end
    end

endmodule
