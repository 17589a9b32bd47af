// Configuration registers and counters

module ancd_config (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic [2:0]  beat_type,
    input  logic [23:0] beat_s0,
    input  logic [23:0] beat_s1,
    input  logic [23:0] beat_s2,

    output logic        sweep,
    output logic [7:0]  sweep_addr,
    output logic        consume_en,
    input  logic        identifier_invalidate,
    output logic        invalidate,

    output logic        cfg_adapt,
    output logic        cfg_report_res,
    output logic        cfg_report_coh,
    output logic        cfg_sched_en,
    output logic [16:0] cfg_mu,
    output logic [31:0] cfg_delta,
    output logic [16:0] cfg_clip,
    output logic [3:0]  cfg_guard_shift,
    output logic [1:0]  cfg_guard_ratio,
    output logic [15:0] cfg_guard_count,
    output logic [15:0] cfg_settle,
    output logic [3:0]  cfg_beta,
    output logic [2:0]  cfg_wind_bands,
    output logic [15:0] cfg_wind_coh_thr,
    output logic [31:0] cfg_wind_pwr_thr,
    output logic [2:0]  cfg_fit_bands,
    output logic [15:0] cfg_fit_ref,
    output logic [15:0] cfg_margin_thr,
    output logic [15:0] cfg_fit_thr,
    output logic [16:0] cfg_rate,
    output logic [16:0] cfg_safe_target,

    output logic        cmd_release,
    output logic        cmd_commit,
    output logic        cmd_send,

    output logic        coef_wr,
    output logic [5:0]  coef_wr_addr,
    output logic [23:0] coef_wr_a,
    output logic [23:0] coef_wr_b,

    input  logic        sample_overrun,
    input  logic        band_drop,
    input  logic        band_mismatch,
    input  logic [2:0]  result_drop,
    input  logic        busy_done,
    input  logic [15:0] busy_cycles,

    input  logic [16:0] factor,
    input  logic        frozen,
    input  logic        wind_flag,
    input  logic        results_valid,
    input  logic        load_pending,
    input  logic [47:0] power,
    input  logic [15:0] guard_counter,

    output logic        coef_rd_req,
    output logic [6:0]  coef_rd_addr,
    input  logic        coef_rd_ack,
    input  logic [23:0] coef_rd_data,
    output logic        spec_rd_req,
    output logic [7:0]  spec_rd_addr,
    input  logic        spec_rd_ack,
    input  logic [47:0] spec_rd_data,
    output logic        tap_rd_req,
    output logic [9:0]  tap_rd_addr,
    input  logic        tap_rd_ack,
    input  logic [23:0] tap_rd_data,

    output logic        rd_valid,
    output logic [31:0] rd_payload
);

    localparam logic [11:0] ADDR_CONTROL = 12'h800;
    localparam logic [11:0] ADDR_MU = 12'h801;
    localparam logic [11:0] ADDR_DELTA = 12'h802;
    localparam logic [11:0] ADDR_CLIP = 12'h803;
    localparam logic [11:0] ADDR_GUARD_SHIFT = 12'h804;
    localparam logic [11:0] ADDR_GUARD_RATIO = 12'h805;
    localparam logic [11:0] ADDR_GUARD_COUNT = 12'h806;
    localparam logic [11:0] ADDR_SETTLE = 12'h807;
    localparam logic [11:0] ADDR_BETA = 12'h808;
    localparam logic [11:0] ADDR_WIND_BANDS = 12'h809;
    localparam logic [11:0] ADDR_WIND_COH_THR = 12'h80A;
    localparam logic [11:0] ADDR_WIND_PWR_THR = 12'h80B;
    localparam logic [11:0] ADDR_FIT_BANDS = 12'h80C;
    localparam logic [11:0] ADDR_FIT_REF = 12'h80D;
    localparam logic [11:0] ADDR_MARGIN_THR = 12'h80E;
    localparam logic [11:0] ADDR_FIT_THR = 12'h80F;
    localparam logic [11:0] ADDR_RATE = 12'h810;
    localparam logic [11:0] ADDR_SAFE_TARGET = 12'h811;
    localparam logic [11:0] ADDR_COMMAND = 12'h820;
    localparam logic [11:0] ADDR_SAMPLE_OVERRUNS = 12'h840;
    localparam logic [11:0] ADDR_BAND_DROPS = 12'h841;
    localparam logic [11:0] ADDR_BAND_MISMATCHES = 12'h842;
    localparam logic [11:0] ADDR_READ_DROPS = 12'h843;
    localparam logic [11:0] ADDR_RESULT_DROPS = 12'h844;
    localparam logic [11:0] ADDR_RESERVED_BEATS = 12'h845;
    localparam logic [11:0] ADDR_BUSY_MAX = 12'h846;
    localparam logic [11:0] ADDR_STATUS = 12'h847;
    localparam logic [11:0] ADDR_POWER_LO = 12'h848;
    localparam logic [11:0] ADDR_POWER_HI = 12'h849;
    localparam logic [11:0] ADDR_GUARD_STATE = 12'h84A;

    localparam logic [16:0] FACTOR_ONE = 17'h10000;

    logic [11:0] beat_addr;
    logic [47:0] beat_data;
    logic        write;
    logic        read;

    // Registers
    logic [3:0]  control;
    logic [16:0] mu;
    logic [31:0] delta;
    logic [16:0] clip;
    logic [3:0]  guard_shift;
    logic [1:0]  guard_ratio;
    logic [15:0] guard_count;
    logic [15:0] settle;
    logic [3:0]  beta;
    logic [2:0]  wind_bands;
    logic [15:0] wind_coh_thr;
    logic [31:0] wind_pwr_thr;
    logic [2:0]  fit_bands;
    logic [15:0] fit_ref;
    logic [15:0] margin_thr;
    logic [15:0] fit_thr;
    logic [16:0] rate;
    logic [16:0] safe_target;

    // Counters
    logic        clear;
    logic        read_drop;
    logic        reserved_beat;
    logic [15:0] sample_overruns;
    logic [15:0] band_drops;
    logic [15:0] band_mismatches;
    logic [15:0] read_drops;
    logic [15:0] result_drops;
    logic [16:0] result_drops_sum;
    logic [15:0] reserved_beats;
    logic [15:0] busy_max;

    // Read state
    logic        read_busy;
    logic        local_pending;
    logic [11:0] read_addr;
    logic        read_spec_hi;
    logic        coef_wait;
    logic        spec_wait;
    logic        tap_wait;
    logic [31:0] local_data;
    logic        frozen_shown;

    logic        swept;
    logic        sweep_end;

    assign beat_addr = beat_s0[11:0];
    assign beat_data = {beat_s2, beat_s1};
    assign write = beat_valid & (beat_type == 3'd3);
    assign read = beat_valid & (beat_type == 3'd4);

    // Run the memory sweep once after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep <= 1'b0;
            sweep_addr <= 8'd0;
            swept <= 1'b0;
            sweep_end <= 1'b0;
        end else begin
            sweep_end <= sweep & (sweep_addr == 8'd255);
            if (!swept && !sweep) begin
                sweep <= 1'b1;
            end else if (sweep) begin
                sweep_addr <= sweep_addr + 8'd1;
                if (sweep_addr == 8'd255) begin
                    sweep <= 1'b0;
                    swept <= 1'b1;
                end
            end
        end
    end

    assign consume_en = swept;
    assign invalidate = identifier_invalidate | sweep_end;

    // Write the registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 4'h9;
            mu <= 17'd0;
            delta <= 32'h10000;
            clip <= 17'h1FFFF;
            guard_shift <= 4'd6;
            guard_ratio <= 2'd1;
            guard_count <= 16'd0;
            settle <= 16'd1024;
            beta <= 4'd4;
            wind_bands <= 3'd3;
            wind_coh_thr <= 16'h8000;
            wind_pwr_thr <= 32'd0;
            fit_bands <= 3'd3;
            fit_ref <= 16'd0;
            margin_thr <= 16'd1536;
            fit_thr <= 16'h8000;
            rate <= 17'd64;
            safe_target <= 17'd0;
        end else if (write) begin
            case (beat_addr)
                ADDR_CONTROL: control <= beat_data[3:0];
                ADDR_MU: mu <= beat_data[16:0];
                ADDR_DELTA: delta <= beat_data[31:0];
                ADDR_CLIP: clip <= beat_data[16:0];
                ADDR_GUARD_SHIFT: guard_shift <= beat_data[3:0];
                ADDR_GUARD_RATIO: guard_ratio <= beat_data[1:0];
                ADDR_GUARD_COUNT: guard_count <= beat_data[15:0];
                ADDR_SETTLE: settle <= beat_data[15:0];
                ADDR_BETA: beta <= beat_data[3:0];
                ADDR_WIND_BANDS: wind_bands <= beat_data[2:0];
                ADDR_WIND_COH_THR: wind_coh_thr <= beat_data[15:0];
                ADDR_WIND_PWR_THR: wind_pwr_thr <= beat_data[31:0];
                ADDR_FIT_BANDS: fit_bands <= beat_data[2:0];
                ADDR_FIT_REF: fit_ref <= beat_data[15:0];
                ADDR_MARGIN_THR: margin_thr <= beat_data[15:0];
                ADDR_FIT_THR: fit_thr <= beat_data[15:0];
                ADDR_RATE: rate <= beat_data[16:0];
                ADDR_SAFE_TARGET: safe_target <= beat_data[16:0];
                default: ;
            endcase
        end
    end

    // Limit factor fields to 1.0 and band counts to 5
    assign cfg_adapt = control[0];
    assign cfg_report_res = control[1];
    assign cfg_report_coh = control[2];
    assign cfg_sched_en = control[3];
    assign cfg_mu = (mu > FACTOR_ONE) ? FACTOR_ONE : mu;
    assign cfg_delta = delta;
    assign cfg_clip = clip;
    assign cfg_guard_shift = guard_shift;
    assign cfg_guard_ratio = guard_ratio;
    assign cfg_guard_count = guard_count;
    assign cfg_settle = settle;
    assign cfg_beta = beta;
    assign cfg_wind_bands = (wind_bands > 3'd5) ? 3'd5 : wind_bands;
    assign cfg_wind_coh_thr = wind_coh_thr;
    assign cfg_wind_pwr_thr = wind_pwr_thr;
    assign cfg_fit_bands = (fit_bands > 3'd5) ? 3'd5 : fit_bands;
    assign cfg_fit_ref = fit_ref;
    assign cfg_margin_thr = margin_thr;
    assign cfg_fit_thr = fit_thr;
    assign cfg_rate = (rate > FACTOR_ONE) ? FACTOR_ONE : rate;
    assign cfg_safe_target = (safe_target > FACTOR_ONE) ? FACTOR_ONE : safe_target;

    // Issue commands and coefficient writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_release <= 1'b0;
            cmd_commit <= 1'b0;
            cmd_send <= 1'b0;
            clear <= 1'b0;
            coef_wr <= 1'b0;
            coef_wr_addr <= 6'd0;
            coef_wr_a <= 24'd0;
            coef_wr_b <= 24'd0;
        end else begin
            cmd_release <= write & (beat_addr == ADDR_COMMAND) & beat_data[0];
            cmd_commit <= write & (beat_addr == ADDR_COMMAND) & beat_data[1];
            cmd_send <= write & (beat_addr == ADDR_COMMAND) & beat_data[2];
            clear <= write & (beat_addr == ADDR_COMMAND) & beat_data[3];
            coef_wr <= write & (beat_addr[11:6] == 6'd0);
            coef_wr_addr <= beat_addr[5:0];
            coef_wr_a <= beat_s1;
            coef_wr_b <= beat_s2;
        end
    end

    // Count events, saturating at 65535
    assign read_drop = read & read_busy;
    assign reserved_beat = beat_valid & (beat_type >= 3'd5);

    // Add the drops of one cycle
    assign result_drops_sum = {1'b0, result_drops} + {14'd0, result_drop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_overruns <= 16'd0;
            band_drops <= 16'd0;
            band_mismatches <= 16'd0;
            read_drops <= 16'd0;
            result_drops <= 16'd0;
            reserved_beats <= 16'd0;
            busy_max <= 16'd0;
        end else if (clear) begin
            sample_overruns <= 16'd0;
            band_drops <= 16'd0;
            band_mismatches <= 16'd0;
            read_drops <= 16'd0;
            result_drops <= 16'd0;
            reserved_beats <= 16'd0;
            busy_max <= 16'd0;
        end else begin
            if (sample_overrun && sample_overruns != 16'hFFFF) begin
                sample_overruns <= sample_overruns + 16'd1;
            end
            if (band_drop && band_drops != 16'hFFFF) begin
                band_drops <= band_drops + 16'd1;
            end
            if (band_mismatch && band_mismatches != 16'hFFFF) begin
                band_mismatches <= band_mismatches + 16'd1;
            end
            if (read_drop && read_drops != 16'hFFFF) begin
                read_drops <= read_drops + 16'd1;
            end
            if (result_drops_sum[16]) begin
                result_drops <= 16'hFFFF;
            end else begin
                result_drops <= result_drops_sum[15:0];
            end
            if (reserved_beat && reserved_beats != 16'hFFFF) begin
                reserved_beats <= reserved_beats + 16'd1;
            end
            if (busy_done && busy_cycles > busy_max) begin
                busy_max <= busy_cycles;
            end
        end
    end

    // Show the frozen flag clear from a release command on
    assign frozen_shown = frozen & ~identifier_invalidate;

    // Select local read data
    always_comb begin
        case (read_addr)
            ADDR_CONTROL: local_data = {28'd0, control};
            ADDR_MU: local_data = {15'd0, mu};
            ADDR_DELTA: local_data = delta;
            ADDR_CLIP: local_data = {15'd0, clip};
            ADDR_GUARD_SHIFT: local_data = {28'd0, guard_shift};
            ADDR_GUARD_RATIO: local_data = {30'd0, guard_ratio};
            ADDR_GUARD_COUNT: local_data = {16'd0, guard_count};
            ADDR_SETTLE: local_data = {16'd0, settle};
            ADDR_BETA: local_data = {28'd0, beta};
            ADDR_WIND_BANDS: local_data = {29'd0, wind_bands};
            ADDR_WIND_COH_THR: local_data = {16'd0, wind_coh_thr};
            ADDR_WIND_PWR_THR: local_data = wind_pwr_thr;
            ADDR_FIT_BANDS: local_data = {29'd0, fit_bands};
            ADDR_FIT_REF: local_data = {16'd0, fit_ref};
            ADDR_MARGIN_THR: local_data = {16'd0, margin_thr};
            ADDR_FIT_THR: local_data = {16'd0, fit_thr};
            ADDR_RATE: local_data = {15'd0, rate};
            ADDR_SAFE_TARGET: local_data = {15'd0, safe_target};
            ADDR_SAMPLE_OVERRUNS: local_data = {16'd0, sample_overruns};
            ADDR_BAND_DROPS: local_data = {16'd0, band_drops};
            ADDR_BAND_MISMATCHES: local_data = {16'd0, band_mismatches};
            ADDR_READ_DROPS: local_data = {16'd0, read_drops};
            ADDR_RESULT_DROPS: local_data = {16'd0, result_drops};
            ADDR_RESERVED_BEATS: local_data = {16'd0, reserved_beats};
            ADDR_BUSY_MAX: local_data = {16'd0, busy_max};
            ADDR_STATUS: local_data = {11'd0, load_pending, results_valid, wind_flag, frozen_shown, factor};
            ADDR_POWER_LO: local_data = power[31:0];
            ADDR_POWER_HI: local_data = {16'd0, power[47:32]};
            ADDR_GUARD_STATE: local_data = {16'd0, guard_counter};
            default: local_data = 32'd0;
        endcase
    end

    // Route one outstanding read to its owner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
            local_pending <= 1'b0;
            read_addr <= 12'd0;
            read_spec_hi <= 1'b0;
            coef_wait <= 1'b0;
            spec_wait <= 1'b0;
            tap_wait <= 1'b0;
            coef_rd_req <= 1'b0;
            coef_rd_addr <= 7'd0;
            spec_rd_req <= 1'b0;
            spec_rd_addr <= 8'd0;
            tap_rd_req <= 1'b0;
            tap_rd_addr <= 10'd0;
            rd_valid <= 1'b0;
            rd_payload <= 32'd0;
        end else begin
            coef_rd_req <= 1'b0;
            spec_rd_req <= 1'b0;
            tap_rd_req <= 1'b0;
            rd_valid <= 1'b0;

            if (read && !read_busy) begin
                read_busy <= 1'b1;
                read_addr <= beat_addr;
                read_spec_hi <= beat_addr[11:8] == 4'h2;
                coef_rd_addr <= beat_addr[6:0];
                spec_rd_addr <= beat_addr[7:0];
                tap_rd_addr <= beat_addr[9:0];
                if (beat_addr[11:7] == 5'd0) begin
                    coef_rd_req <= 1'b1;
                    coef_wait <= 1'b1;
                end else if (beat_addr[11:8] == 4'h1 || beat_addr[11:8] == 4'h2) begin
                    spec_rd_req <= 1'b1;
                    spec_wait <= 1'b1;
                end else if (beat_addr[11:10] == 2'b01) begin
                    tap_rd_req <= 1'b1;
                    tap_wait <= 1'b1;
                end else begin
                    local_pending <= 1'b1;
                end
            end

            if (local_pending) begin
                local_pending <= 1'b0;
                read_busy <= 1'b0;
                rd_valid <= 1'b1;
                rd_payload <= local_data;
            end

            if (coef_wait && coef_rd_ack) begin
                coef_wait <= 1'b0;
                read_busy <= 1'b0;
                rd_valid <= 1'b1;
                rd_payload <= {{8{coef_rd_data[23]}}, coef_rd_data};
            end

            if (spec_wait && spec_rd_ack) begin
                spec_wait <= 1'b0;
                read_busy <= 1'b0;
                rd_valid <= 1'b1;
                if (read_spec_hi) begin
                    rd_payload <= {{16{spec_rd_data[47]}}, spec_rd_data[47:32]};
                end else begin
                    rd_payload <= spec_rd_data[31:0];
                end
            end

            if (tap_wait && tap_rd_ack) begin
                tap_wait <= 1'b0;
                read_busy <= 1'b0;
                rd_valid <= 1'b1;
                rd_payload <= {{8{tap_rd_data[23]}}, tap_rd_data};
            end
        end
    end

endmodule
