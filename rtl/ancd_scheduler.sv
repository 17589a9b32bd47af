// Gain scheduler

module ancd_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sweep,
    input  logic [7:0]  sweep_addr,
    input  logic        cfg_sched_en,
    input  logic [15:0] cfg_margin_thr,
    input  logic [15:0] cfg_fit_thr,
    input  logic [16:0] cfg_rate,
    input  logic [16:0] cfg_safe_target,
    input  logic        sample_start,
    input  logic        coef_wr,
    input  logic [5:0]  coef_wr_addr,
    input  logic [23:0] coef_wr_a,
    input  logic [23:0] coef_wr_b,
    input  logic        cmd_commit,
    input  logic        cmd_send,
    input  logic        rd_req,
    input  logic [6:0]  rd_addr,
    output logic        rd_ack,
    output logic [23:0] rd_data,
    input  logic        coef_req,
    input  logic [5:0]  coef_addr,
    output logic        coef_ack,
    output logic [47:0] coef_data,
    input  logic        report,
    input  logic [15:0] report_margin,
    input  logic [15:0] report_fit,
    input  logic        report_ok,
    input  logic        wind_flag,
    input  logic        frozen,
    input  logic        invalidate,
    output logic [16:0] factor,
    output logic        load_pending,
    output logic        eval_restart,
    output logic        results_valid,
    output logic        set_valid,
    output logic [2:0]  set_kind,
    output logic [31:0] set_payload,
    input  logic        set_ready
);

    localparam logic [16:0] FACTOR_ONE = 17'h10000;

    logic        gclk;
    logic        active;

    logic        mem_en;
    logic        mem_we;
    logic [5:0]  mem_addr;
    logic [47:0] mem_data;
    logic [63:0] mem_rdata;

    logic        sweep_delayed;
    logic        armed;
    logic        read_pending;
    logic [6:0]  read_addr;
    logic [2:0]  read_flight;
    logic [2:0]  read_high;

    logic [15:0] last_margin;
    logic [15:0] last_fit;
    logic        update_step;
    logic [16:0] target;

    logic        sending;
    logic        send_request;
    logic        commit_request;
    logic        commit_set;
    logic        status_phase;
    logic [5:0]  index;
    logic [16:0] set_factor;
    logic [3:0]  set_flags;
    logic [6:0]  flight;
    logic [23:0] base;
    logic signed [24:0] difference;
    logic signed [17:0] step_diff;
    logic signed [17:0] step_diff_low;
    logic signed [25:0] partial_high;
    logic signed [25:0] partial_low;
    logic signed [35:0] morph_sum;

    logic        sweep_write;
    logic        send_issue;
    logic        read_issue;
    logic        set_done;
    logic        factor_request;
    logic        new_request;
    logic [16:0] rate;
    logic        rate_zero;
    logic [16:0] safe_target;
    logic [17:0] factor_up;
    logic [17:0] factor_down;
    logic [16:0] factor_next;
    logic signed [24:0] coef_a;
    logic signed [24:0] coef_b;
    logic signed [25:0] rounded_diff;
    logic signed [17:0] step_next;
    logic signed [26:0] morph_value;
    logic [23:0] morph_result;

    // Gate the unit clock when idle
    assign active = sweep
                  | sweep_delayed
                  | mem_en
                  | coef_wr
                  | cmd_commit
                  | cmd_send
                  | sample_start
                  | update_step
                  | rd_req
                  | read_pending
                  | (|read_flight)
                  | coef_req
                  | report
                  | invalidate
                  | sending
                  | send_request
                  | eval_restart;

    ancd_clock_gate gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gclk(gclk)
    );

    ancd_sram_1p_64x64 coef_memory (
        .clk(clk),
        .scan_en(scan_en),
        .en(mem_en),
        .we(mem_we),
        .addr(mem_addr),
        .wdata({8'd0, mem_data[47:24], 8'd0, mem_data[23:0]}),
        .wmask(64'hffff_ffff_ffff_ffff),
        .rdata(mem_rdata)
    );

    // Arbitrate the COEF port
    assign sweep_write = sweep && (sweep_addr[7:6] == 2'd0);
    assign send_issue = sending && !status_phase && (flight == 7'd0) && !set_valid && !sweep && !coef_wr;
    assign read_issue = read_pending && !sweep && !coef_wr && !send_issue;
    assign coef_ack = coef_req && !sweep && !coef_wr && !send_issue && !read_issue;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= 1'b0;
            mem_we <= 1'b0;
            mem_addr <= 6'd0;
            mem_data <= 48'd0;
        end else begin
            mem_en <= sweep_write || coef_wr || send_issue || read_issue || coef_ack;
            mem_we <= sweep_write || coef_wr;
            if (sweep) begin
                mem_addr <= sweep_addr[5:0];
                mem_data <= 48'd0;
            end else if (coef_wr) begin
                mem_addr <= coef_wr_addr;
                mem_data <= {coef_wr_b, coef_wr_a};
            end else if (send_issue) begin
                mem_addr <= index;
            end else if (read_issue) begin
                mem_addr <= read_addr[5:0];
            end else begin
                mem_addr <= coef_addr;
            end
        end
    end

    // Return data straight from the read register
    assign coef_data = {mem_rdata[55:32], mem_rdata[23:0]};
    assign rd_ack = read_flight[2];
    assign rd_data = read_high[2] ? mem_rdata[55:32] : mem_rdata[23:0];

    // Configuration reads
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_addr <= 7'd0;
            read_flight <= 3'd0;
            read_high <= 3'd0;
        end else begin
            if (rd_req) begin
                read_pending <= 1'b1;
                read_addr <= rd_addr;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end
            read_flight <= {read_flight[1:0], read_issue};
            read_high <= {read_high[1:0], read_addr[6]};
        end
    end

    // Results and load state
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_delayed <= 1'b0;
            results_valid <= 1'b0;
            last_margin <= 16'd0;
            last_fit <= 16'd0;
            armed <= 1'b1;
            load_pending <= 1'b0;
        end else begin
            sweep_delayed <= sweep;
            if (report) begin
                last_margin <= report_margin;
                last_fit <= report_fit;
            end
            if (invalidate || (sweep_delayed && !sweep)) begin
                results_valid <= 1'b0;
            end else if (report && report_ok) begin
                results_valid <= 1'b1;
            end
            if (coef_wr && armed) begin
                load_pending <= 1'b1;
                armed <= 1'b0;
            end else if (set_done && commit_set) begin
                load_pending <= 1'b0;
            end
            if (cmd_commit) begin
                armed <= 1'b1;
            end
        end
    end

    // Choose the target and step the factor
    assign safe_target = (cfg_safe_target > FACTOR_ONE) ? FACTOR_ONE : cfg_safe_target;
    assign factor_up = {1'b0, factor} + {1'b0, rate};
    assign factor_down = {1'b0, factor} - {1'b0, rate};

    always_comb begin
        if (target > factor) begin
            factor_next = (factor_up > {1'b0, target}) ? target : factor_up[16:0];
        end else if (factor_down[17] || (factor_down[16:0] < target)) begin
            factor_next = target;
        end else begin
            factor_next = factor_down[16:0];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            update_step <= 1'b0;
            target <= 17'd0;
            factor <= 17'd0;
            rate <= 17'd0;
            rate_zero <= 1'b1;
        end else begin
            // Register RATE to keep the register file off the control paths
            rate <= (cfg_rate > FACTOR_ONE) ? FACTOR_ONE : cfg_rate;
            rate_zero <= (cfg_rate == 17'd0);

            update_step <= sample_start && cfg_sched_en && !load_pending;
            if (!results_valid) begin
                target <= safe_target;
            end else if (wind_flag
                         || ($signed(last_margin) < $signed(cfg_margin_thr))
                         || ($signed(last_fit) < $signed(cfg_fit_thr))) begin
                target <= 17'd0;
            end else begin
                target <= FACTOR_ONE;
            end
            if (update_step && !load_pending) begin
                factor <= factor_next;
            end
        end
    end

    // The factor moves exactly when it is off target and RATE is not 0
    assign factor_request = update_step && !load_pending && (target != factor) && !rate_zero;
    assign new_request = factor_request || cmd_commit || cmd_send;

    // Morph the coefficient read for the set
    assign coef_a = {mem_rdata[23], mem_rdata[23:0]};
    assign coef_b = {mem_rdata[55], mem_rdata[55:32]};
    assign rounded_diff = ($signed({difference[24], difference}) + 26'sd64) >>> 7;
    assign morph_value = 27'(morph_sum >>> 9);

    always_comb begin
        if (rounded_diff > 26'sd131071) begin
            step_next = 18'sd131071;
        end else if (rounded_diff < -26'sd131072) begin
            step_next = -18'sd131072;
        end else begin
            step_next = rounded_diff[17:0];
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
            base <= 24'd0;
            difference <= 25'sd0;
            step_diff <= 18'sd0;
            partial_high <= 26'sd0;
            partial_low <= 26'sd0;
            morph_sum <= 36'sd0;
        end else begin
            if (flight[2]) begin
                if (set_factor == FACTOR_ONE) begin
                    base <= mem_rdata[55:32];
                    difference <= 25'sd0;
                end else begin
                    base <= mem_rdata[23:0];
                    difference <= coef_b - coef_a;
                end
            end
            if (flight[3]) begin
                step_diff <= step_next;
            end
            if (flight[4]) begin
                partial_high <= step_diff * $signed({1'b0, set_factor[15:8]});
                partial_low <= step_diff_low * $signed({1'b0, set_factor[7:0]});
            end

            // Add the base and the rounding bit with the partial products, so that only saturation follows
            if (flight[5]) begin
                morph_sum <= $signed({{3{base[23]}}, base, 9'h100})
                           + $signed({{2{partial_high[25]}}, partial_high, 8'd0})
                           + $signed({{10{partial_low[25]}}, partial_low});
            end
        end
    end

    // Copy the rounded difference for the low partial product to halve its fanout. The copy has
    // no reset, so that synthesis does not merge it with step_diff.
    always_ff @(posedge gclk) begin
        if (flight[3]) begin
            step_diff_low <= step_next;
        end
    end

    // Send sets of 64 coefficients and a status beat
    assign set_done = set_valid && set_ready && status_phase;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            send_request <= 1'b0;
            commit_request <= 1'b0;
            commit_set <= 1'b0;
            status_phase <= 1'b0;
            index <= 6'd0;
            set_factor <= 17'd0;
            set_flags <= 4'd0;
            flight <= 7'd0;
            set_valid <= 1'b0;
            set_kind <= 3'd0;
            set_payload <= 32'd0;
            eval_restart <= 1'b0;
        end else begin
            eval_restart <= set_done && commit_set;
            flight <= {flight[5:0], send_issue};

            if (cmd_commit) begin
                commit_request <= 1'b1;
            end

            // Cut short the set being sent and drop a remembered or starting one, because
            // it would read the new load. Commands consumed after the write send their sets.
            if (coef_wr) begin
                sending <= 1'b0;
                status_phase <= 1'b0;
                flight <= 7'd0;
                set_valid <= 1'b0;
                commit_set <= 1'b0;
                send_request <= 1'b0;
                commit_request <= 1'b0;
            end else if (!sending || set_done) begin
                if (new_request || send_request) begin
                    sending <= 1'b1;
                    status_phase <= 1'b0;
                    index <= 6'd0;
                    send_request <= 1'b0;
                    commit_set <= commit_request || cmd_commit;
                    commit_request <= 1'b0;
                end else begin
                    sending <= 1'b0;
                end
                if (set_done) begin
                    set_valid <= 1'b0;
                    status_phase <= 1'b0;
                end
            end else begin
                if (new_request) begin
                    send_request <= 1'b1;
                end

                // Take the factor and the flags at the first read, a release shown as done
                if (send_issue && (index == 6'd0)) begin
                    set_factor <= factor;
                    set_flags <= {load_pending, results_valid, wind_flag, frozen & ~invalidate};
                end

                // Present a coefficient beat
                if (flight[6]) begin
                    set_valid <= 1'b1;
                    set_kind <= 3'd4;
                    set_payload <= {2'd0, index, morph_result};
                end

                // Advance after each accepted beat
                if (set_valid && set_ready) begin
                    if (index == 6'd63) begin
                        set_valid <= 1'b1;
                        set_kind <= 3'd0;
                        set_payload <= {11'd0, set_flags, set_factor};
                        status_phase <= 1'b1;
                    end else begin
                        set_valid <= 1'b0;
                        index <= index + 6'd1;
                    end
                end
            end
        end
    end

endmodule
