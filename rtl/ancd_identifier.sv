// Leakage-path identifier

module ancd_identifier (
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
    input  logic        cfg_adapt,
    input  logic        cfg_report_res,
    input  logic [16:0] cfg_mu,
    input  logic [31:0] cfg_delta,
    input  logic [16:0] cfg_clip,
    input  logic [3:0]  cfg_guard_shift,
    input  logic [1:0]  cfg_guard_ratio,
    input  logic [15:0] cfg_guard_count,
    input  logic [15:0] cfg_settle,
    input  logic        cmd_release,
    input  logic        k_ready,
    input  logic        rd_req,
    input  logic [9:0]  rd_addr,
    output logic        rd_ack,
    output logic [23:0] rd_data,
    output logic        sample_start,
    output logic        sample_overrun,
    output logic        busy_done,
    output logic [15:0] busy_cycles,
    output logic        frozen,
    output logic        settling,
    output logic        invalidate,
    output logic [47:0] power,
    output logic [15:0] guard_counter,
    output logic        tap0_valid,
    output logic [23:0] tap0_data,
    output logic        tap1_valid,
    output logic [23:0] tap1_data,
    output logic        res_valid,
    output logic [31:0] res_payload
);

    // Schedule of a sample, in cycles after its acceptance
    // The update pass starts at T_UPDATE, two cycles before the step is written at
    // T_STEP_G. The lanes first take the step with the read data of the pass, in the
    // cycle after T_STEP_G, so the step only has to be ready by then.
    localparam logic [9:0] T_HIST_READ = 10'd0;
    localparam logic [9:0] T_HIST_WRITE = 10'd1;
    localparam logic [9:0] T_WAIT = 10'd2;
    localparam logic [9:0] T_MUL_U = 10'd3;
    localparam logic [9:0] T_MUL_F = 10'd4;
    localparam logic [9:0] T_MUL_U_OLD = 10'd5;
    localparam logic [9:0] T_MUL_F_OLD = 10'd6;
    localparam logic [9:0] T_MUL_E = 10'd7;
    localparam logic [9:0] T_POWER_LOAD = 10'd5;
    localparam logic [9:0] T_POWER_U = 10'd6;
    localparam logic [9:0] T_POWER_F = 10'd7;
    localparam logic [9:0] T_POWER_U_OLD = 10'd8;
    localparam logic [9:0] T_POWER_F_OLD = 10'd9;
    localparam logic [9:0] T_DELTA = 10'd11;
    localparam logic [9:0] T_DMAX = 10'd12;
    localparam logic [9:0] T_LZC_GROUP = 10'd13;
    localparam logic [9:0] T_LZC = 10'd14;
    localparam logic [9:0] T_NORM_BYTE = 10'd15;
    localparam logic [9:0] T_NORM_BIT = 10'd16;
    localparam logic [9:0] T_RECIP = 10'd17;
    localparam logic [9:0] T_SUM_PAIRS = 10'd264;
    localparam logic [9:0] T_SUM = 10'd265;
    localparam logic [9:0] T_SUM_HIGH = 10'd266;
    localparam logic [9:0] T_ESTIMATE = 10'd267;
    localparam logic [9:0] T_RESIDUAL = 10'd268;
    localparam logic [9:0] T_RESIDUAL18 = 10'd269;
    localparam logic [9:0] T_MUL_Q = 10'd270;
    localparam logic [9:0] T_MUL_RR = 10'd271;
    localparam logic [9:0] T_STEP_A = 10'd274;
    localparam logic [9:0] T_MUL_MU = 10'd275;
    localparam logic [9:0] T_PR_DIFF = 10'd274;
    localparam logic [9:0] T_PR_SHIFT = 10'd275;
    localparam logic [9:0] T_PR_NEXT = 10'd276;
    localparam logic [9:0] T_RATIO = 10'd277;
    localparam logic [9:0] T_GUARD = 10'd278;
    localparam logic [9:0] T_UPDATE = 10'd279;
    localparam logic [9:0] T_STEP_B = 10'd279;
    localparam logic [9:0] T_STEP_SHIFT = 10'd280;
    localparam logic [9:0] T_STEP_G = 10'd281;
    localparam logic [9:0] T_END = 10'd543;

    // Sequencer state
    logic        busy;
    logic [9:0]  tick;
    logic [15:0] busy_count;
    logic        clearing;
    logic [7:0]  clear_addr;
    logic        release_pending;
    logic        idle;
    logic        accept;
    logic        start_clear;

    // Steps decoded one cycle ahead
    logic        at_mul_u;
    logic        at_mul_f;
    logic        at_mul_u_old;
    logic        at_mul_f_old;
    logic        at_mul_e;
    logic        at_power_load;
    logic        at_power_u;
    logic        at_power_f;
    logic        at_power_u_old;
    logic        at_power_f_old;
    logic        at_error_old;
    logic        at_delta;
    logic        at_dmax;
    logic        at_lzc_group;
    logic        at_lzc;
    logic        at_norm_byte;
    logic        at_norm_bit;
    logic        at_recip;
    logic        at_sum_pairs;
    logic        at_sum;
    logic        at_sum_high;
    logic        at_estimate;
    logic        at_residual;
    logic        at_residual18;
    logic        at_mul_q;
    logic        at_mul_rr;
    logic        at_step_a;
    logic        at_residual_old;
    logic        at_mul_mu;
    logic        at_pr_diff;
    logic        at_pr_shift;
    logic        at_pr_next;
    logic        at_ratio;
    logic        at_guard;
    logic        at_update;
    logic        at_step_b;
    logic        at_step_shift;
    logic        at_step_g;

    // Sample buffer and working sample
    logic        take;
    logic        buffer_full;
    logic [23:0] buffer_u;
    logic [23:0] buffer_f;
    logic [23:0] buffer_e;
    logic [23:0] sample_u;
    logic [23:0] sample_f;
    logic [23:0] sample_e;

    // Settings of the sample
    logic        adapt;
    logic        report_res;
    logic [16:0] mu;
    logic [31:0] delta;
    logic [17:0] clip;
    logic [17:0] clip_neg;
    logic [3:0]  guard_shift;
    logic [1:0]  guard_ratio;
    logic [15:0] guard_count;

    // Window power and step
    logic [8:0]  position;
    logic [47:0] power_work;
    logic        power_subtract;
    logic [24:0] power_low_sum;
    logic        power_carry;
    logic        power_high_en;
    logic [23:0] power_high_addend;
    logic [17:0] u18;
    logic [17:0] f18;
    logic [17:0] e18;
    logic [17:0] u_old18;
    logic [17:0] f_old18;
    logic [47:0] regularized;
    logic [5:0]  group_nonzero;
    logic [2:0]  group_zeros [0:5];
    logic [5:0]  zeros;
    logic [5:0]  zeros_next;
    logic        recip_done;
    logic        recip_busy;
    logic [15:0] inverse;
    logic        shift_left;
    logic [4:0]  left_shift;
    logic [2:0]  right_shift;

    // Shared multiplier
    logic [17:0] mul_a;
    logic [17:0] mul_b;
    logic signed [26:0] mul_low;
    logic signed [26:0] mul_high;
    logic [35:0] mul_product;
    logic [21:0] product_sum;
    logic [20:0] product_rounded;

    // Residual and step
    logic [24:0] pair_low_bottom;
    logic [24:0] pair_high_bottom;
    logic [23:0] pair_low_top;
    logic [23:0] pair_high_top;
    logic [24:0] lane_sum_bottom;
    logic [23:0] lane_sum_top;
    logic [37:0] rounded;
    logic [23:0] estimate;
    logic [23:0] residual;
    logic [17:0] residual18;
    logic [17:0] step_a;
    logic [17:0] step_b;
    logic [35:0] step_left;
    logic [17:0] step_right;
    logic [17:0] step;
    logic [18:0] right_sum;
    logic [18:0] right_round;
    logic        update_write;

    // Guard
    logic [47:0] guard_residual;
    logic [47:0] guard_error;
    logic [47:0] guard_old;
    logic [48:0] guard_diff_next;
    logic [48:0] guard_diff;
    logic [47:0] guard_shifted;
    logic [47:0] error_next;
    logic        error_carry;
    logic [47:0] residual_next;
    logic [15:0] counter_plus;
    logic        count_reached;
    logic        over_ratio;
    logic        freeze;
    logic [15:0] over_count;
    logic        releasing;
    logic [15:0] settle_count;
    logic        sweep_delay;

    // Passes
    logic        reading;
    logic        read_update;
    logic [7:0]  read_addr;
    logic [8:0]  window_pos;
    logic [7:1]  stage_valid;
    logic [7:1]  stage_update;
    logic [2:1]  stage_half;
    logic [7:0]  write_count;
    logic        tap_wr_en;
    logic [7:0]  tap_wr_addr;
    logic        tap_wr_zero;
    logic        lane_enable;
    logic        acc_clear;
    logic        acc_en;

    // Configuration reads
    logic        cfg_pending;
    logic [9:0]  cfg_addr;
    logic        cfg_issue;
    logic        cfg_stage1;
    logic        cfg_stage2;
    logic [1:0]  cfg_lane1;
    logic [1:0]  cfg_lane2;

    // History memories
    logic        hist_en;
    logic        hist_we;
    logic [7:0]  hist_addr;
    logic [63:0] hist_wmask;
    logic [63:0] spk_wdata;
    logic [63:0] ff_wdata;
    logic [63:0] spk_rdata;
    logic [63:0] ff_rdata;

    // Lanes
    logic [3:0]  lane_rd_en;
    logic [7:0]  lane_rd_addr;
    logic [23:0] lane_tap [0:3];
    logic [23:0] lane_window [0:3];
    logic [47:0] lane_acc [0:3];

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

    // Limit a product rounded by 16 bits to 18 bits
    function automatic logic [17:0] limit_product(input logic [20:0] value);
        if (value[20:17] == 4'h0 || value[20:17] == 4'hf) begin
            limit_product = value[17:0];
        end else if (value[20]) begin
            limit_product = 18'h20000;
        end else begin
            limit_product = 18'h1ffff;
        end
    endfunction

    // Subtract with saturation to 24 bits
    function automatic logic [23:0] sub_sat24(input logic [23:0] a, input logic [23:0] b);
        logic [24:0] diff;
        diff = {a[23], a} - {b[23], b};
        if (diff[24] == diff[23]) begin
            sub_sat24 = diff[23:0];
        end else if (diff[24]) begin
            sub_sat24 = 24'h800000;
        end else begin
            sub_sat24 = 24'h7fffff;
        end
    endfunction

    // Count leading zeros of a byte
    function automatic logic [2:0] lead_zeros8(input logic [7:0] value);
        lead_zeros8 = 3'd7;
        for (int i = 0; i < 8; i++) begin
            if (value[i]) begin
                lead_zeros8 = 3'(7 - i);
            end
        end
    endfunction

    // Idle, release and acceptance
    // A tap read for configuration may share a cycle with an acceptance, because the
    // filter pass takes port A three cycles later at the earliest.
    assign idle = ~busy & ~clearing & ~tap_wr_en & ~sweep;
    assign start_clear = idle & release_pending;
    assign accept = idle & buffer_full & ~release_pending;
    assign take = beat_valid & (beat_type == 3'd0);
    assign cfg_issue = idle & cfg_pending & ~release_pending;

    // Sample buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= 1'b0;
            buffer_u <= 24'd0;
            buffer_f <= 24'd0;
            buffer_e <= 24'd0;
            sample_overrun <= 1'b0;
        end else begin
            buffer_full <= take | (buffer_full & ~accept);
            sample_overrun <= take & buffer_full & ~accept;
            if (take && (!buffer_full || accept)) begin
                buffer_u <= beat_s0;
                buffer_f <= beat_s1;
                buffer_e <= beat_s2;
            end
        end
    end

    // Accept a sample and take its settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_u <= 24'd0;
            sample_f <= 24'd0;
            sample_e <= 24'd0;
            adapt <= 1'b0;
            report_res <= 1'b0;
            mu <= 17'd0;
            delta <= 32'd0;
            clip <= 18'd0;
            clip_neg <= 18'd0;
            guard_shift <= 4'd0;
            guard_ratio <= 2'd0;
            guard_count <= 16'd0;
            sample_start <= 1'b0;
        end else begin
            sample_start <= accept;
            if (accept) begin
                sample_u <= buffer_u;
                sample_f <= buffer_f;
                sample_e <= buffer_e;
                adapt <= cfg_adapt;
                report_res <= cfg_report_res;
                mu <= cfg_mu[16] ? 17'h10000 : cfg_mu;
                delta <= cfg_delta;
                clip <= {1'b0, cfg_clip};
                clip_neg <= 18'd0 - {1'b0, cfg_clip};
                guard_shift <= cfg_guard_shift;
                guard_ratio <= cfg_guard_ratio;
                guard_count <= cfg_guard_count;
            end
        end
    end

    // Step through the sample
    // The count holds at T_WAIT until k_ready, so every later step keeps its distance
    // from the first filter read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            tick <= 10'd0;
            busy_count <= 16'd0;
            busy_done <= 1'b0;
            busy_cycles <= 16'd0;
            position <= 9'd0;
        end else begin
            busy_done <= 1'b0;
            if (accept) begin
                busy <= 1'b1;
                tick <= 10'd0;
                busy_count <= 16'd0;
            end else if (busy) begin
                if (busy_count != 16'hffff) begin
                    busy_count <= busy_count + 16'd1;
                end
                if (tick == T_END) begin
                    busy <= 1'b0;
                    busy_done <= 1'b1;
                    busy_cycles <= busy_count + 16'd1;
                    position <= position + 9'd1;
                end else if (tick != T_WAIT || k_ready) begin
                    tick <= tick + 10'd1;
                end
            end
        end
    end

    // Decode the datapath steps one cycle early
    // Past T_WAIT the count advances every cycle, so a strobe taken from the count
    // before its step is exact. The step that follows T_WAIT also waits for k_ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_mul_u <= 1'b0;
            at_mul_f <= 1'b0;
            at_mul_u_old <= 1'b0;
            at_mul_f_old <= 1'b0;
            at_mul_e <= 1'b0;
            at_power_load <= 1'b0;
            at_power_u <= 1'b0;
            at_power_f <= 1'b0;
            at_power_u_old <= 1'b0;
            at_power_f_old <= 1'b0;
            at_error_old <= 1'b0;
            at_delta <= 1'b0;
            at_dmax <= 1'b0;
            at_lzc_group <= 1'b0;
            at_lzc <= 1'b0;
            at_norm_byte <= 1'b0;
            at_norm_bit <= 1'b0;
            at_recip <= 1'b0;
            at_sum_pairs <= 1'b0;
            at_sum <= 1'b0;
            at_sum_high <= 1'b0;
            at_estimate <= 1'b0;
            at_residual <= 1'b0;
            at_residual18 <= 1'b0;
            at_mul_q <= 1'b0;
            at_mul_rr <= 1'b0;
            at_step_a <= 1'b0;
            at_residual_old <= 1'b0;
            at_mul_mu <= 1'b0;
            at_pr_diff <= 1'b0;
            at_pr_shift <= 1'b0;
            at_pr_next <= 1'b0;
            at_ratio <= 1'b0;
            at_guard <= 1'b0;
            at_update <= 1'b0;
            at_step_b <= 1'b0;
            at_step_shift <= 1'b0;
            at_step_g <= 1'b0;
        end else begin
            at_mul_u <= busy && tick == T_MUL_U - 10'd1 && k_ready;
            at_mul_f <= busy && tick == T_MUL_F - 10'd1;
            at_mul_u_old <= busy && tick == T_MUL_U_OLD - 10'd1;
            at_mul_f_old <= busy && tick == T_MUL_F_OLD - 10'd1;
            at_mul_e <= busy && tick == T_MUL_E - 10'd1;
            at_power_load <= busy && tick == T_POWER_LOAD - 10'd1;
            at_power_u <= busy && tick == T_POWER_U - 10'd1;
            at_power_f <= busy && tick == T_POWER_F - 10'd1;
            at_power_u_old <= busy && tick == T_POWER_U_OLD - 10'd1;
            at_power_f_old <= busy && tick == T_POWER_F_OLD - 10'd1;
            at_error_old <= busy && tick == T_DELTA - 10'd2;
            at_delta <= busy && tick == T_DELTA - 10'd1;
            at_dmax <= busy && tick == T_DMAX - 10'd1;
            at_lzc_group <= busy && tick == T_LZC_GROUP - 10'd1;
            at_lzc <= busy && tick == T_LZC - 10'd1;
            at_norm_byte <= busy && tick == T_NORM_BYTE - 10'd1;
            at_norm_bit <= busy && tick == T_NORM_BIT - 10'd1;
            at_recip <= busy && tick == T_RECIP - 10'd1;
            at_sum_pairs <= busy && tick == T_SUM_PAIRS - 10'd1;
            at_sum <= busy && tick == T_SUM - 10'd1;
            at_sum_high <= busy && tick == T_SUM_HIGH - 10'd1;
            at_estimate <= busy && tick == T_ESTIMATE - 10'd1;
            at_residual <= busy && tick == T_RESIDUAL - 10'd1;
            at_residual18 <= busy && tick == T_RESIDUAL18 - 10'd1;
            at_mul_q <= busy && tick == T_MUL_Q - 10'd1;
            at_mul_rr <= busy && tick == T_MUL_RR - 10'd1;
            at_step_a <= busy && tick == T_STEP_A - 10'd1;
            at_residual_old <= busy && tick == T_PR_DIFF - 10'd2;
            at_mul_mu <= busy && tick == T_MUL_MU - 10'd1;
            at_pr_diff <= busy && tick == T_PR_DIFF - 10'd1;
            at_pr_shift <= busy && tick == T_PR_SHIFT - 10'd1;
            at_pr_next <= busy && tick == T_PR_NEXT - 10'd1;
            at_ratio <= busy && tick == T_RATIO - 10'd1;
            at_guard <= busy && tick == T_GUARD - 10'd1;
            at_update <= busy && tick == T_UPDATE - 10'd1;
            at_step_b <= busy && tick == T_STEP_B - 10'd1;
            at_step_shift <= busy && tick == T_STEP_SHIFT - 10'd1;
            at_step_g <= busy && tick == T_STEP_G - 10'd1;
        end
    end

    // Show a release from its command on, ahead of the tap clear. The guard state itself
    // is cleared only when the clear ends, because a sample in progress at the command
    // still needs it for its own guard step, residual report and band validity.
    assign releasing = cmd_release | release_pending | clearing;
    assign guard_counter = releasing ? 16'd0 : over_count;

    // Hold results invalid while a release is shown and at a freeze
    assign invalidate = releasing | freeze;

    // Release the guard when idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pending <= 1'b0;
            clearing <= 1'b0;
            clear_addr <= 8'd0;
        end else begin
            release_pending <= (release_pending | cmd_release) & ~start_clear;
            if (start_clear) begin
                clearing <= 1'b1;
                clear_addr <= 8'd0;
            end else if (clearing) begin
                clear_addr <= clear_addr + 8'd1;
                if (clear_addr == 8'hff) begin
                    clearing <= 1'b0;
                end
            end
        end
    end

    // History port
    always_comb begin
        hist_en = 1'b0;
        hist_we = 1'b0;
        hist_addr = position[7:0];
        hist_wmask = position[8] ? {8'h00, 24'hffffff, 32'h0} : {40'h0, 24'hffffff};
        spk_wdata = {8'h00, sample_u, 8'h00, sample_u};
        ff_wdata = {8'h00, sample_f, 8'h00, sample_f};
        if (sweep) begin
            hist_en = 1'b1;
            hist_we = 1'b1;
            hist_addr = sweep_addr;
            hist_wmask = {64{1'b1}};
            spk_wdata = 64'd0;
            ff_wdata = 64'd0;
        end else if (reading) begin
            hist_en = 1'b1;
            hist_addr = window_pos[7:0];
        end else if (busy && tick == T_HIST_READ) begin
            hist_en = 1'b1;
        end else if (busy && tick == T_HIST_WRITE) begin
            hist_en = 1'b1;
            hist_we = 1'b1;
        end
    end

    ancd_sram_1p_256x64 hist_spk (
        .clk(clk),
        .scan_en(scan_en),
        .en(hist_en),
        .we(hist_we),
        .addr(hist_addr),
        .wdata(spk_wdata),
        .wmask(hist_wmask),
        .rdata(spk_rdata)
    );

    ancd_sram_1p_256x64 hist_ff (
        .clk(clk),
        .scan_en(scan_en),
        .en(hist_en),
        .we(hist_we),
        .addr(hist_addr),
        .wdata(ff_wdata),
        .wmask(hist_wmask),
        .rdata(ff_rdata)
    );

    // Passes over the taps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_update <= 1'b0;
            read_addr <= 8'd0;
            window_pos <= 9'd0;
        end else begin
            if (busy && tick == T_WAIT && k_ready) begin
                reading <= 1'b1;
                read_update <= 1'b0;
                read_addr <= 8'd0;
                window_pos <= position;
            end else if (at_update) begin
                reading <= 1'b1;
                read_update <= 1'b1;
                read_addr <= 8'd0;
                window_pos <= position;
            end else if (reading) begin
                read_addr <= read_addr + 8'd1;
                window_pos <= window_pos - 9'd1;
                if (read_addr == 8'hff) begin
                    reading <= 1'b0;
                end
            end
        end
    end

    // Pipeline stages behind the reads
    // The accumulators clear in the first cycle at T_WAIT, long after the last
    // accumulation of the previous sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 7'd0;
            stage_update <= 7'd0;
            stage_half <= 2'd0;
            acc_clear <= 1'b0;
        end else begin
            acc_clear <= busy && tick == T_HIST_WRITE;
            stage_valid <= {stage_valid[6:1], reading};
            stage_update <= {stage_update[6:1], read_update};
            stage_half <= {stage_half[1], window_pos[8]};
        end
    end

    assign acc_en = stage_valid[5] & ~stage_update[5];
    assign lane_enable = busy | clearing | sweep;
    assign tap_wr_zero = sweep | clearing;

    // Tap write port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_wr_en <= 1'b0;
            tap_wr_addr <= 8'd0;
            write_count <= 8'd0;
        end else begin
            tap_wr_en <= sweep | clearing | (stage_valid[7] & stage_update[7] & update_write);
            if (sweep) begin
                tap_wr_addr <= sweep_addr;
            end else if (clearing) begin
                tap_wr_addr <= clear_addr;
            end else begin
                tap_wr_addr <= write_count;
            end
            if (at_update) begin
                write_count <= 8'd0;
            end else if (stage_valid[7] && stage_update[7]) begin
                write_count <= write_count + 8'd1;
            end
        end
    end

    // Windows for the lanes
    assign lane_window[0] = stage_half[2] ? spk_rdata[55:32] : spk_rdata[23:0];
    assign lane_window[1] = stage_half[2] ? spk_rdata[23:0] : spk_rdata[55:32];
    assign lane_window[2] = stage_half[2] ? ff_rdata[55:32] : ff_rdata[23:0];
    assign lane_window[3] = stage_half[2] ? ff_rdata[23:0] : ff_rdata[55:32];

    assign lane_rd_addr = reading ? read_addr : cfg_addr[7:0];

    for (genvar l = 0; l < 4; l++) begin : lanes
        assign lane_rd_en[l] = reading | (cfg_issue & (cfg_addr[9:8] == 2'(l)));

        ancd_lane #(
            .ACC_START(l == 0 ? 24'h000400 : 24'd0)
        ) lane (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .enable(lane_enable),
            .rd_en(lane_rd_en[l]),
            .rd_addr(lane_rd_addr),
            .tap(lane_tap[l]),
            .wr_en(tap_wr_en),
            .wr_addr(tap_wr_addr),
            .wr_zero(tap_wr_zero),
            .window(lane_window[l]),
            .update(stage_update[2]),
            .step(step),
            .clip(clip),
            .clip_neg(clip_neg),
            .acc_clear(acc_clear),
            .acc_en(acc_en),
            .acc(lane_acc[l])
        );
    end

    // Tap streams for the evaluator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap0_valid <= 1'b0;
            tap0_data <= 24'd0;
            tap1_valid <= 1'b0;
            tap1_data <= 24'd0;
        end else begin
            tap0_valid <= stage_valid[2] & ~stage_update[2];
            tap0_data <= lane_tap[0];
            tap1_valid <= stage_valid[2] & stage_update[2];
            tap1_data <= lane_tap[1];
        end
    end

    // Configuration tap reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pending <= 1'b0;
            cfg_addr <= 10'd0;
            cfg_stage1 <= 1'b0;
            cfg_stage2 <= 1'b0;
            cfg_lane1 <= 2'd0;
            cfg_lane2 <= 2'd0;
            rd_ack <= 1'b0;
            rd_data <= 24'd0;
        end else begin
            if (rd_req && !cfg_pending && !cfg_stage1 && !cfg_stage2 && !rd_ack) begin
                cfg_pending <= 1'b1;
                cfg_addr <= rd_addr;
            end else if (cfg_issue) begin
                cfg_pending <= 1'b0;
            end
            cfg_stage1 <= cfg_issue;
            cfg_stage2 <= cfg_stage1;
            cfg_lane1 <= cfg_addr[9:8];
            cfg_lane2 <= cfg_lane1;
            rd_ack <= cfg_stage2;
            if (cfg_stage2) begin
                rd_data <= lane_tap[cfg_lane2];
            end
        end
    end

    // Shared multiplier operands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_a <= 18'd0;
            mul_b <= 18'd0;
        end else if (at_mul_u) begin
            mul_a <= u18;
            mul_b <= u18;
        end else if (at_mul_f) begin
            mul_a <= f18;
            mul_b <= f18;
        end else if (at_mul_u_old) begin
            mul_a <= u_old18;
            mul_b <= u_old18;
        end else if (at_mul_f_old) begin
            mul_a <= f_old18;
            mul_b <= f_old18;
        end else if (at_mul_e) begin
            mul_a <= e18;
            mul_b <= e18;
        end else if (at_mul_q) begin
            mul_a <= residual18;
            mul_b <= {2'b00, inverse};
        end else if (at_mul_rr) begin
            mul_a <= residual18;
            mul_b <= residual18;
        end else if (at_mul_mu) begin
            mul_a <= step_a;
            mul_b <= {1'b0, mu};
        end
    end

    // Multiply in two stages
    always_ff @(posedge clk) begin
        mul_low <= 27'($signed(mul_a) * $signed({1'b0, mul_b[8:0]}));
        mul_high <= $signed({{9{mul_a[17]}}, mul_a}) * $signed({{18{mul_b[17]}}, mul_b[17:9]});
        mul_product <= {mul_high, 9'd0} + {{9{mul_low[26]}}, mul_low};
    end

    // Round the product by 16 bits
    assign product_sum = {mul_product[35], mul_product[35:15]} + 22'd1;

    always_ff @(posedge clk) begin
        product_rounded <= product_sum[21:1];
    end

    // Round the inputs and the replaced samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u18 <= 18'd0;
            f18 <= 18'd0;
            e18 <= 18'd0;
            u_old18 <= 18'd0;
            f_old18 <= 18'd0;
        end else begin
            if (busy && tick == T_HIST_READ) begin
                u18 <= round18(sample_u);
                f18 <= round18(sample_f);
                e18 <= round18(sample_e);
            end
            if (busy && tick == T_WAIT) begin
                u_old18 <= round18(position[8] ? spk_rdata[55:32] : spk_rdata[23:0]);
                f_old18 <= round18(position[8] ? ff_rdata[55:32] : ff_rdata[23:0]);
            end
        end
    end

    // Update the window power in two halves
    // The low half adds or subtracts the product and keeps its carry, and the high
    // half follows one cycle later with that carry, so power_work is complete in the
    // cycle after the last product.
    assign power_subtract = at_power_u_old | at_power_f_old;
    assign power_low_sum = {1'b0, power_work[23:0]} + {1'b0, mul_product[23:0] ^ {24{power_subtract}}} + {24'd0, power_subtract};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_work <= 48'd0;
            power_carry <= 1'b0;
            power_high_en <= 1'b0;
            power_high_addend <= 24'd0;
            power <= 48'd0;
        end else begin
            power_high_en <= at_power_u | at_power_f | at_power_u_old | at_power_f_old;
            power_carry <= power_low_sum[24];
            power_high_addend <= {12'd0, mul_product[35:24]} ^ {24{power_subtract}};
            if (at_power_load) begin
                power_work <= power;
            end else begin
                if (at_power_u || at_power_f || at_power_u_old || at_power_f_old) begin
                    power_work[23:0] <= power_low_sum[23:0];
                end
                if (power_high_en) begin
                    power_work[47:24] <= power_work[47:24] + power_high_addend + {23'd0, power_carry};
                end
            end
            if (at_delta) begin
                power <= power_work;
            end
        end
    end

    // Normalize the regularized power
    always_comb begin
        zeros_next = 6'd47;
        for (int g = 0; g < 6; g++) begin
            if (group_nonzero[g]) begin
                zeros_next = {3'(5 - g), group_zeros[g]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regularized <= 48'd1;
            group_nonzero <= 6'd0;
            for (int g = 0; g < 6; g++) begin
                group_zeros[g] <= 3'd0;
            end
            zeros <= 6'd0;
            shift_left <= 1'b0;
            left_shift <= 5'd0;
            right_shift <= 3'd0;
        end else begin
            if (at_delta) begin
                regularized <= power_work + {8'd0, delta, 8'd0};
            end
            if (at_dmax) begin
                regularized[0] <= regularized[0] | (regularized == 48'd0);
            end
            if (at_lzc_group) begin
                for (int g = 0; g < 6; g++) begin
                    group_nonzero[g] <= |regularized[8 * g +: 8];
                    group_zeros[g] <= lead_zeros8(regularized[8 * g +: 8]);
                end
            end
            if (at_lzc) begin
                zeros <= zeros_next;
            end
            if (at_norm_byte) begin
                regularized <= regularized << {zeros[5:3], 3'b000};
                shift_left <= zeros >= 6'd7;
                left_shift <= zeros >= 6'd25 ? 5'd18 : 5'(zeros - 6'd7);
                right_shift <= 3'd7 - zeros[2:0];
            end
            if (at_norm_bit) begin
                regularized <= regularized << zeros[2:0];
            end
        end
    end

    ancd_reciprocal reciprocal (
        .clk(clk),
        .rst_n(rst_n),
        .start(at_recip),
        .num({1'b1, 47'd0}),
        .den(regularized),
        .busy(recip_busy),
        .done(recip_done),
        .q(inverse)
    );

    // Residual
    // Each lane sums 256 products of at most 2^34, so no sum below can reach the
    // 48-bit limits and the additions need no saturation. Lane 0 starts its
    // accumulator at 2^10, which is the rounding constant of the estimate.
    assign rounded = {lane_sum_top, lane_sum_bottom[23:10]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_low_bottom <= 25'd0;
            pair_high_bottom <= 25'd0;
            pair_low_top <= 24'd0;
            pair_high_top <= 24'd0;
            lane_sum_bottom <= 25'd0;
            lane_sum_top <= 24'd0;
            estimate <= 24'd0;
            residual <= 24'd0;
            residual18 <= 18'd0;
        end else begin
            if (at_sum_pairs) begin
                pair_low_bottom <= {1'b0, lane_acc[0][23:0]} + {1'b0, lane_acc[1][23:0]};
                pair_high_bottom <= {1'b0, lane_acc[2][23:0]} + {1'b0, lane_acc[3][23:0]};
            end
            if (at_sum) begin
                pair_low_top <= lane_acc[0][47:24] + lane_acc[1][47:24] + {23'd0, pair_low_bottom[24]};
                pair_high_top <= lane_acc[2][47:24] + lane_acc[3][47:24] + {23'd0, pair_high_bottom[24]};
                lane_sum_bottom <= {1'b0, pair_low_bottom[23:0]} + {1'b0, pair_high_bottom[23:0]};
            end
            if (at_sum_high) begin
                lane_sum_top <= pair_low_top + pair_high_top + {23'd0, lane_sum_bottom[24]};
            end
            if (at_estimate) begin
                if (&rounded[37:24] || ~|rounded[37:24]) begin
                    estimate <= rounded[24:1];
                end else if (rounded[37]) begin
                    estimate <= 24'h800000;
                end else begin
                    estimate <= 24'h7fffff;
                end
            end
            if (at_residual) begin
                residual <= sub_sat24(sample_e, estimate);
            end
            if (at_residual18) begin
                residual18 <= round18(residual);
            end
        end
    end

    // Step size
    assign right_round = 19'd1 << (right_shift - 3'd1);
    assign right_sum = {step_b[17], step_b} + right_round;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_a <= 18'd0;
            step_b <= 18'd0;
            step_left <= 36'd0;
            step_right <= 18'd0;
            step <= 18'd0;
        end else begin
            if (at_step_a) begin
                step_a <= limit_product(product_rounded);
            end
            if (at_step_b) begin
                step_b <= limit_product(product_rounded);
            end
            if (at_step_shift) begin
                step_left <= {{18{step_b[17]}}, step_b} << left_shift;
                step_right <= 18'($signed(right_sum) >>> right_shift);
            end
            if (at_step_g) begin
                if (!shift_left) begin
                    step <= step_right;
                end else if (&step_left[35:17] || ~|step_left[35:17]) begin
                    step <= step_left[17:0];
                end else if (step_left[35]) begin
                    step <= 18'h20000;
                end else begin
                    step <= 18'h1ffff;
                end
            end
        end
    end

    // Stability guard
    assign counter_plus = over_count == 16'hffff ? over_count : over_count + 16'd1;
    assign guard_diff_next = {13'd0, mul_product} - {1'b0, guard_old};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_old <= 48'd0;
            guard_diff <= 49'd0;
            guard_shifted <= 48'd0;
            error_next <= 48'd0;
            error_carry <= 1'b0;
            residual_next <= 48'd0;
            count_reached <= 1'b0;
            over_ratio <= 1'b0;
        end else begin
            if (at_error_old) begin
                guard_old <= guard_error;
            end
            if (at_residual_old) begin
                guard_old <= guard_residual;
            end
            if (at_delta || at_pr_diff) begin
                guard_diff <= guard_diff_next;
            end
            if (at_dmax || at_pr_shift) begin
                guard_shifted <= 48'($signed(guard_diff) >>> guard_shift);
            end
            if (at_lzc_group) begin
                {error_carry, error_next[23:0]} <= {1'b0, guard_error[23:0]} + {1'b0, guard_shifted[23:0]};
            end
            if (at_lzc) begin
                error_next[47:24] <= guard_error[47:24] + guard_shifted[47:24] + {23'd0, error_carry};
            end
            if (at_pr_next) begin
                residual_next <= guard_residual + guard_shifted;
                count_reached <= counter_plus >= guard_count;
            end
            if (at_ratio) begin
                over_ratio <= {3'd0, residual_next} > ({3'd0, error_next} << guard_ratio);
            end
        end
    end

    // Commit the guard, release, settle count
    assign freeze = at_guard & ~frozen & (guard_count != 16'd0) & over_ratio & count_reached;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_residual <= 48'd0;
            guard_error <= 48'd0;
            over_count <= 16'd0;
            frozen <= 1'b0;
            settle_count <= 16'd0;
            sweep_delay <= 1'b0;
            update_write <= 1'b0;
        end else begin
            sweep_delay <= sweep;
            if (at_guard && !frozen) begin
                guard_residual <= residual_next;
                guard_error <= error_next;
                over_count <= over_ratio ? counter_plus : 16'd0;
            end
            if (freeze) begin
                frozen <= 1'b1;
            end
            if (at_update) begin
                update_write <= adapt & ~frozen;
            end
            if (clearing && clear_addr == 8'hff) begin
                guard_residual <= 48'd0;
                guard_error <= 48'd0;
                over_count <= 16'd0;
                frozen <= 1'b0;
            end

            // Load the settle count with SETTLE as it stands at the release command
            if (cmd_release || (sweep_delay && !sweep)) begin
                settle_count <= cfg_settle;
            end else if (accept && settle_count != 16'd0) begin
                settle_count <= settle_count - 16'd1;
            end
        end
    end

    assign settling = settle_count != 16'd0;

    // Residual report
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_payload <= 32'd0;
        end else begin
            res_valid <= at_update & report_res;
            if (at_update) begin
                res_payload <= {6'd0, adapt & ~frozen, frozen, residual};
            end
        end
    end

endmodule
