// ANC detector top

module ancd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  inst_tag,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic [77:0] smp_in,
    input  logic [37:0] res_in,
    output logic [77:0] smp_out,
    output logic [37:0] res_out
);

    logic        reset_n;

    // Decoded beat
    logic        beat_valid;
    logic [2:0]  beat_type;
    logic [23:0] beat_s0;
    logic [23:0] beat_s1;
    logic [23:0] beat_s2;

    // Sweep and commands
    logic        sweep;
    logic [7:0]  sweep_addr;
    logic        consume_en;
    logic        invalidate;
    logic        cmd_release;
    logic        cmd_commit;
    logic        cmd_send;
    logic        coef_wr;
    logic [5:0]  coef_wr_addr;
    logic [23:0] coef_wr_a;
    logic [23:0] coef_wr_b;

    // Configuration
    logic        cfg_adapt;
    logic        cfg_report_res;
    logic        cfg_report_coh;
    logic        cfg_sched_en;
    logic [16:0] cfg_mu;
    logic [31:0] cfg_delta;
    logic [16:0] cfg_clip;
    logic [3:0]  cfg_guard_shift;
    logic [1:0]  cfg_guard_ratio;
    logic [15:0] cfg_guard_count;
    logic [15:0] cfg_settle;
    logic [3:0]  cfg_beta;
    logic [2:0]  cfg_wind_bands;
    logic [15:0] cfg_wind_coh_thr;
    logic [31:0] cfg_wind_pwr_thr;
    logic [2:0]  cfg_fit_bands;
    logic [15:0] cfg_fit_ref;
    logic [15:0] cfg_margin_thr;
    logic [15:0] cfg_fit_thr;
    logic [16:0] cfg_rate;
    logic [16:0] cfg_safe_target;

    // Configuration reads
    logic        coef_rd_req;
    logic [6:0]  coef_rd_addr;
    logic        coef_rd_ack;
    logic [23:0] coef_rd_data;
    logic        spec_rd_req;
    logic [7:0]  spec_rd_addr;
    logic        spec_rd_ack;
    logic [47:0] spec_rd_data;
    logic        tap_rd_req;
    logic [9:0]  tap_rd_addr;
    logic        tap_rd_ack;
    logic [23:0] tap_rd_data;
    logic        rd_valid;
    logic [31:0] rd_payload;

    // Identifier
    logic        sample_start;
    logic        sample_overrun;
    logic        busy_done;
    logic [15:0] busy_cycles;
    logic        frozen;
    logic        settling;
    logic        identifier_invalidate;
    logic [47:0] power;
    logic [15:0] guard_counter;
    logic        tap0_valid;
    logic [23:0] tap0_data;
    logic        tap1_valid;
    logic [23:0] tap1_data;
    logic        res_valid;
    logic [31:0] res_payload;

    // Band statistics
    logic        band_drop;
    logic        band_mismatch;
    logic        wind_flag;
    logic        coh_valid;
    logic [31:0] coh_payload;
    logic        wind_valid;
    logic [31:0] wind_payload;

    // Evaluator
    logic        coef_req;
    logic [5:0]  coef_addr;
    logic        coef_ack;
    logic [47:0] coef_data;
    logic        k_ready;
    logic        margin_valid;
    logic [31:0] margin_payload;
    logic        fit_valid;
    logic [31:0] fit_payload;
    logic        report;
    logic [15:0] report_margin;
    logic [15:0] report_fit;
    logic        report_ok;

    // Scheduler
    logic [16:0] factor;
    logic        load_pending;
    logic        eval_restart;
    logic        results_valid;
    logic        set_valid;
    logic [2:0]  set_kind;
    logic [31:0] set_payload;
    logic        set_ready;

    logic [2:0]  result_drop;

    // Hold scan outputs low until the chains are stitched
    assign scan_out = 8'd0;

    ancd_reset_sync reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(reset_n)
    );

    ancd_bus_if bus_if (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .inst_tag(inst_tag),
        .consume_en(consume_en),
        .smp_in(smp_in),
        .res_in(res_in),
        .smp_out(smp_out),
        .res_out(res_out),
        .beat_valid(beat_valid),
        .beat_type(beat_type),
        .beat_s0(beat_s0),
        .beat_s1(beat_s1),
        .beat_s2(beat_s2),
        .rd_valid(rd_valid),
        .rd_payload(rd_payload),
        .res_valid(res_valid),
        .res_payload(res_payload),
        .coh_valid(coh_valid),
        .coh_payload(coh_payload),
        .wind_valid(wind_valid),
        .wind_payload(wind_payload),
        .margin_valid(margin_valid),
        .margin_payload(margin_payload),
        .fit_valid(fit_valid),
        .fit_payload(fit_payload),
        .set_valid(set_valid),
        .set_kind(set_kind),
        .set_payload(set_payload),
        .set_ready(set_ready),
        .result_drop(result_drop)
    );

    ancd_config config_regs (
        .clk(clk),
        .rst_n(reset_n),
        .beat_valid(beat_valid),
        .beat_type(beat_type),
        .beat_s0(beat_s0),
        .beat_s1(beat_s1),
        .beat_s2(beat_s2),
        .sweep(sweep),
        .sweep_addr(sweep_addr),
        .consume_en(consume_en),
        .identifier_invalidate(identifier_invalidate),
        .invalidate(invalidate),
        .cfg_adapt(cfg_adapt),
        .cfg_report_res(cfg_report_res),
        .cfg_report_coh(cfg_report_coh),
        .cfg_sched_en(cfg_sched_en),
        .cfg_mu(cfg_mu),
        .cfg_delta(cfg_delta),
        .cfg_clip(cfg_clip),
        .cfg_guard_shift(cfg_guard_shift),
        .cfg_guard_ratio(cfg_guard_ratio),
        .cfg_guard_count(cfg_guard_count),
        .cfg_settle(cfg_settle),
        .cfg_beta(cfg_beta),
        .cfg_wind_bands(cfg_wind_bands),
        .cfg_wind_coh_thr(cfg_wind_coh_thr),
        .cfg_wind_pwr_thr(cfg_wind_pwr_thr),
        .cfg_fit_bands(cfg_fit_bands),
        .cfg_fit_ref(cfg_fit_ref),
        .cfg_margin_thr(cfg_margin_thr),
        .cfg_fit_thr(cfg_fit_thr),
        .cfg_rate(cfg_rate),
        .cfg_safe_target(cfg_safe_target),
        .cmd_release(cmd_release),
        .cmd_commit(cmd_commit),
        .cmd_send(cmd_send),
        .coef_wr(coef_wr),
        .coef_wr_addr(coef_wr_addr),
        .coef_wr_a(coef_wr_a),
        .coef_wr_b(coef_wr_b),
        .sample_overrun(sample_overrun),
        .band_drop(band_drop),
        .band_mismatch(band_mismatch),
        .result_drop(result_drop),
        .busy_done(busy_done),
        .busy_cycles(busy_cycles),
        .factor(factor),
        .frozen(frozen),
        .wind_flag(wind_flag),
        .results_valid(results_valid),
        .load_pending(load_pending),
        .power(power),
        .guard_counter(guard_counter),
        .coef_rd_req(coef_rd_req),
        .coef_rd_addr(coef_rd_addr),
        .coef_rd_ack(coef_rd_ack),
        .coef_rd_data(coef_rd_data),
        .spec_rd_req(spec_rd_req),
        .spec_rd_addr(spec_rd_addr),
        .spec_rd_ack(spec_rd_ack),
        .spec_rd_data(spec_rd_data),
        .tap_rd_req(tap_rd_req),
        .tap_rd_addr(tap_rd_addr),
        .tap_rd_ack(tap_rd_ack),
        .tap_rd_data(tap_rd_data),
        .rd_valid(rd_valid),
        .rd_payload(rd_payload)
    );

    ancd_identifier identifier (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .sweep(sweep),
        .sweep_addr(sweep_addr),
        .beat_valid(beat_valid),
        .beat_type(beat_type),
        .beat_s0(beat_s0),
        .beat_s1(beat_s1),
        .beat_s2(beat_s2),
        .cfg_adapt(cfg_adapt),
        .cfg_report_res(cfg_report_res),
        .cfg_mu(cfg_mu),
        .cfg_delta(cfg_delta),
        .cfg_clip(cfg_clip),
        .cfg_guard_shift(cfg_guard_shift),
        .cfg_guard_ratio(cfg_guard_ratio),
        .cfg_guard_count(cfg_guard_count),
        .cfg_settle(cfg_settle),
        .cmd_release(cmd_release),
        .k_ready(k_ready),
        .rd_req(tap_rd_req),
        .rd_addr(tap_rd_addr),
        .rd_ack(tap_rd_ack),
        .rd_data(tap_rd_data),
        .sample_start(sample_start),
        .sample_overrun(sample_overrun),
        .busy_done(busy_done),
        .busy_cycles(busy_cycles),
        .frozen(frozen),
        .settling(settling),
        .invalidate(identifier_invalidate),
        .power(power),
        .guard_counter(guard_counter),
        .tap0_valid(tap0_valid),
        .tap0_data(tap0_data),
        .tap1_valid(tap1_valid),
        .tap1_data(tap1_data),
        .res_valid(res_valid),
        .res_payload(res_payload)
    );

    ancd_band_stats band_stats (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .sweep(sweep),
        .sweep_addr(sweep_addr),
        .beat_valid(beat_valid),
        .beat_type(beat_type),
        .beat_s0(beat_s0),
        .beat_s1(beat_s1),
        .beat_s2(beat_s2),
        .cfg_beta(cfg_beta),
        .cfg_wind_bands(cfg_wind_bands),
        .cfg_wind_coh_thr(cfg_wind_coh_thr),
        .cfg_wind_pwr_thr(cfg_wind_pwr_thr),
        .cfg_report_coh(cfg_report_coh),
        .rd_req(spec_rd_req),
        .rd_addr(spec_rd_addr),
        .rd_ack(spec_rd_ack),
        .rd_data(spec_rd_data),
        .band_drop(band_drop),
        .band_mismatch(band_mismatch),
        .wind_flag(wind_flag),
        .coh_valid(coh_valid),
        .coh_payload(coh_payload),
        .wind_valid(wind_valid),
        .wind_payload(wind_payload)
    );

    ancd_evaluator evaluator (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .cfg_fit_bands(cfg_fit_bands),
        .cfg_fit_ref(cfg_fit_ref),
        .sample_start(sample_start),
        .tap0_valid(tap0_valid),
        .tap0_data(tap0_data),
        .tap1_valid(tap1_valid),
        .tap1_data(tap1_data),
        .frozen(frozen),
        .settling(settling),
        .load_pending(load_pending),
        .eval_restart(eval_restart),
        .factor(factor),
        .coef_req(coef_req),
        .coef_addr(coef_addr),
        .coef_ack(coef_ack),
        .coef_data(coef_data),
        .k_ready(k_ready),
        .margin_valid(margin_valid),
        .margin_payload(margin_payload),
        .fit_valid(fit_valid),
        .fit_payload(fit_payload),
        .report(report),
        .report_margin(report_margin),
        .report_fit(report_fit),
        .report_ok(report_ok)
    );

    ancd_scheduler scheduler (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .sweep(sweep),
        .sweep_addr(sweep_addr),
        .cfg_sched_en(cfg_sched_en),
        .cfg_margin_thr(cfg_margin_thr),
        .cfg_fit_thr(cfg_fit_thr),
        .cfg_rate(cfg_rate),
        .cfg_safe_target(cfg_safe_target),
        .sample_start(sample_start),
        .coef_wr(coef_wr),
        .coef_wr_addr(coef_wr_addr),
        .coef_wr_a(coef_wr_a),
        .coef_wr_b(coef_wr_b),
        .cmd_commit(cmd_commit),
        .cmd_send(cmd_send),
        .rd_req(coef_rd_req),
        .rd_addr(coef_rd_addr),
        .rd_ack(coef_rd_ack),
        .rd_data(coef_rd_data),
        .coef_req(coef_req),
        .coef_addr(coef_addr),
        .coef_ack(coef_ack),
        .coef_data(coef_data),
        .report(report),
        .report_margin(report_margin),
        .report_fit(report_fit),
        .report_ok(report_ok),
        .wind_flag(wind_flag),
        .frozen(frozen),
        .invalidate(invalidate),
        .factor(factor),
        .load_pending(load_pending),
        .eval_restart(eval_restart),
        .results_valid(results_valid),
        .set_valid(set_valid),
        .set_kind(set_kind),
        .set_payload(set_payload),
        .set_ready(set_ready)
    );

endmodule
