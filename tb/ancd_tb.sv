// Top-level testbench of ancd

`timescale 1ns / 1ps

module ancd_tb;

    localparam logic [1:0] TAG = 2'd2;
    localparam int STIM_DEPTH = 8192;
    localparam int EXP_DEPTH = 8192;
    localparam int WATCHDOG_CYCLES = 400000;
    localparam int WAIT_LIMIT = 5000;
    localparam int SWEEP_CYCLES = 256;

    // A shift of ones leaves this tag in the strap register wherever it is on a chain
    localparam logic [1:0] SHIFT_TAG = 2'd3;

    // stimulus entry control bits
    localparam int WAIT_READS = 0;
    localparam int NOT_CONSUMED = 1;
    localparam int COMMAND = 7;

    // commands
    localparam int CMD_SLOTS = 1;
    localparam int CMD_MODE = 2;
    localparam int CMD_RESET = 3;
    localparam int CMD_RANDOM_DELAY = 4;
    localparam int CMD_FILLER = 5;

    // expectation flags
    localparam int EXACT = 0;
    localparam int OPTIONAL = 1;
    localparam int DROP_COUNT = 2;
    localparam int CAPTURE = 8;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;
    logic [77:0] smp_in = '0;
    logic [37:0] res_in = '0;
    logic [77:0] smp_out;
    logic [37:0] res_out;

    ancd dut (
        .clk(clk),
        .rst_n(rst_n),
        .inst_tag(TAG),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp_in(smp_in),
        .res_in(res_in),
        .smp_out(smp_out),
        .res_out(res_out)
    );

    // Clock
    real period = 6.781;
    real half_period = 3.3905;

    always begin
        #(half_period);
        clk = ~clk;
    end

    // Run state
    string test = "workload";
    int seed = 1;
    int errors = 0;
    longint cycle = 0;
    bit checking = 1'b0;
    bit verbose = 1'b0;
    bit filler_on = 1'b0;
    bit hold_slots = 1'b0;
    bit shift_slots = 1'b0;
    bit shift_slots_sent = 1'b0;
    int shift_end_slots = 0;
    bit fill_blocked = 1'b0;
    longint fill_blocked_until = 0;
    int latency_max = 0;

    logic [101:0] stim_mem [STIM_DEPTH];
    logic [39:0]  exp_mem [EXP_DEPTH];
    int stim_count;
    int exp_count;
    bit seen [EXP_DEPTH];
    int next_index [8];
    int results_seen = 0;
    int optional_total = 0;
    int optional_seen = 0;
    int reads_sent = 0;
    int reads_answered = 0;
    int samples_sent = 0;
    int fills = 0;
    longint figure [8];
    bit figure_seen [8];

    // Report an error, the first few in full
    task automatic fail(input string text);
        errors++;
        if (errors <= 25)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Bus histories, one entry a clock edge
    logic [77:0] smp_history [16];
    logic [37:0] res_history [16];
    bit          blocked_history [16];
    bit          shift_history [16];

    function automatic int find_latency_smp(input logic [77:0] value);
        for (int k = 1; k < 12; k++)
            if (smp_history[(cycle - k) & 15] == value)
                return k;
        return 0;
    endfunction

    function automatic int find_latency_res(input logic [37:0] value);
        for (int k = 1; k < 12; k++)
            if (res_history[(cycle - k) & 15] == value)
                return k;
        return 0;
    endfunction

    // Compare one result of this instance with the next expected one of its kind
    task automatic take_result(input logic [2:0] kind, input logic [31:0] payload);
        int index;
        int flag;
        logic [31:0] want;
        index = next_index[kind];
        while (index <= exp_count && exp_mem[index][34:32] != kind)
            index++;
        results_seen++;
        if (verbose)
            $display("cycle %0d: result kind %0d payload %08h", cycle, kind, payload);
        if (kind == 3'd5)
            reads_answered++;
        if (index > exp_count) begin
            fail($sformatf("unexpected result kind %0d payload %08h", kind, payload));
            return;
        end
        next_index[kind] = index + 1;
        seen[index] = 1'b1;
        flag = int'(exp_mem[index][39:36]);
        want = exp_mem[index][31:0];
        if (flag == OPTIONAL)
            optional_seen++;
        if (flag >= CAPTURE) begin
            figure[flag - CAPTURE] = longint'(payload);
            figure_seen[flag - CAPTURE] = 1'b1;
        end else if (flag == DROP_COUNT) begin
            want = 32'(optional_total - optional_seen);
            if (payload != want || want == 0)
                fail($sformatf("drop count %0d, expected %0d and above 0", payload, want));
        end else if (payload != want) begin
            fail($sformatf("result kind %0d entry %0d: got %08h, expected %08h",
                           kind, index, payload, want));
        end
    endtask

    // Check both buses at every edge
    always @(posedge clk) begin
        logic [77:0] smp_expected;
        logic [37:0] res_expected;
        bit shift_end;
        int k;
        cycle <= cycle + 1;
        smp_history[cycle & 15] = smp_in;
        res_history[cycle & 15] = res_in;
        blocked_history[cycle & 15] = scan_en || fill_blocked || cycle < fill_blocked_until;
        shift_history[cycle & 15] = scan_en;
        if (checking && cycle >= 16) begin
            smp_expected = smp_history[(cycle - 3) & 15];
            res_expected = res_history[(cycle - 3) & 15];

            // sample bus passes unchanged
            if (smp_out != smp_expected) begin
                k = find_latency_smp(smp_out);
                if (k > latency_max)
                    latency_max = k;
                fail($sformatf("smp_out %020h, expected %020h (matches latency %0d)",
                               smp_out, smp_expected, k));
            end else if (latency_max < 3) begin
                latency_max = 3;
            end

            // count empty slots of other owners at the first edge after a shift
            shift_end = shift_history[(cycle - 3) & 15] && !shift_history[(cycle - 2) & 15];
            if (shift_end && !res_expected[37] && res_expected[36:35] != TAG)
                shift_end_slots++;

            // own empty slots may be filled, the rest passes unchanged
            if (!res_expected[37] && res_expected[36:35] == TAG && res_out != res_expected) begin
                if (res_out[37] && res_out[36:35] == TAG) begin
                    fills++;
                    if (blocked_history[(cycle - 3) & 15] || blocked_history[(cycle - 2) & 15])
                        fail("slot filled during reset, the memory sweep or scan shift");
                    take_result(res_out[34:32], res_out[31:0]);
                end else begin
                    fail($sformatf("res_out %010h in place of own empty slot %010h",
                                   res_out, res_expected));
                end
            end else if (!res_expected[37] && res_out[37] &&
                         res_out[36:35] == res_expected[36:35]) begin
                fail($sformatf("empty slot %010h of tag %0d filled with %010h%s", res_expected,
                               res_expected[36:35], res_out,
                               shift_end ? " at the first edge after a shift" : ""));
            end else if (res_out != res_expected) begin
                k = find_latency_res(res_out);
                if (k > latency_max)
                    latency_max = k;
                fail($sformatf("res_out %010h, expected %010h (matches latency %0d)",
                               res_out, res_expected, k));
            end
        end
        if (cycle > WATCHDOG_CYCLES) begin
            $display("ERROR watchdog after %0d cycles", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Result bus source: empty slots with a rotating owner
    always @(posedge clk) begin
        logic [37:0] slot;
        logic [1:0] owner;
        owner = 2'(cycle + 1);
        if (hold_slots && owner == TAG)
            owner = TAG + 2'd1;
        slot = {1'b0, owner, 3'($urandom), 32'($urandom)};
        if (filler_on && owner != TAG && $urandom_range(7) == 0)
            slot[37] = 1'b1;
        if (shift_slots)
            slot = {1'b0, SHIFT_TAG, 3'($urandom), 32'($urandom)};
        res_in <= slot;
    end

    // Sample bus filler between entries
    function automatic logic [77:0] filler();
        logic [77:0] word;
        word = {$urandom, $urandom, $urandom};
        word[77] = 1'b0;
        if (filler_on && $urandom_range(3) == 0) begin
            word[77] = 1'b1;
            word[73:72] = TAG + 2'($urandom_range(1, 3));
        end
        return word;
    endfunction

    task automatic present(input logic [77:0] word);
        smp_in <= word;
        @(posedge clk);
    endtask

    task automatic idle(input int count);
        repeat (count) present(filler());
    endtask

    task automatic wait_reads();
        int waited;
        waited = 0;
        while (reads_answered < reads_sent && waited < WAIT_LIMIT) begin
            present(filler());
            waited++;
        end
        if (reads_answered < reads_sent) begin
            fail($sformatf("%0d reads unanswered after %0d cycles", reads_sent - reads_answered,
                           WAIT_LIMIT));
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Reset the instance alone, asserted in the middle of a cycle
    task automatic pulse_reset(input int length);
        logic [77:0] smp_before;
        logic [37:0] res_before;
        #(period * 0.4);
        smp_before = smp_out;
        res_before = res_out;
        rst_n = 1'b0;
        fill_blocked = 1'b1;
        #(period * 0.05);
        if (smp_out != smp_before || res_out != res_before)
            fail("bus outputs changed at the asynchronous reset assertion");
        repeat (length) @(posedge clk);
        #(period * 0.2);
        rst_n = 1'b1;
        fill_blocked_until = cycle + SWEEP_CYCLES + 2;
        fill_blocked = 1'b0;
        $display("%s: reset released at cycle %0d after %0d cycles", test, cycle, length);
    endtask

    task automatic run_command(input int code, input int argument);
        case (code)
            CMD_SLOTS: begin
                hold_slots = argument == 0;
                shift_slots = argument == 2;
                shift_slots_sent |= shift_slots;
                case (argument)
                    0: $display("%s: own slots withheld from cycle %0d", test, cycle);
                    1: $display("%s: empty slots sent again from cycle %0d", test, cycle);
                    default: $display("%s: every slot sent empty with tag %0d from cycle %0d",
                                      test, SHIFT_TAG, cycle);
                endcase
            end
            CMD_MODE: begin
                half_period = argument[2] ? 20.0 : period / 2.0;

                // Change the mode pins a quarter period after the edge. Changed at the edge, they
                // race it in a netlist simulation, where a scan register can see the new scan_en
                // while the slot fill still sees the old one.
                #(period * 0.25);
                test_mode = argument[0];
                scan_en = argument[1];
                scan_in = {8{argument[3]}};
                $display("%s: test_mode %0d scan_en %0d from cycle %0d, %0d beats checked so far",
                         test, argument[0], argument[1], cycle, cycle - 16);
                if (argument[3])
                    $display("%s: ones on every scan_in from cycle %0d", test, cycle);
            end
            CMD_RESET: fork
                pulse_reset(argument);
            join_none
            CMD_RANDOM_DELAY: idle($urandom_range(argument));
            CMD_FILLER: filler_on = argument[0];
            default: fail($sformatf("unknown command %0d", code));
        endcase
    endtask

    // Play the stimulus file
    task automatic play();
        logic [101:0] entry;
        logic [77:0] word;
        logic [7:0] control;
        for (int i = 1; i <= stim_count; i++) begin
            entry = stim_mem[i];
            control = entry[101:94];
            word = entry[77:0];
            if (control[WAIT_READS])
                wait_reads();
            idle(int'(entry[93:78]));
            if (control[COMMAND]) begin
                run_command(int'(word[3:0]), int'(word[31:8]));
            end else begin
                if (verbose && word[77] && word[73:72] == TAG)
                    $display("cycle %0d: beat type %0d s0 %06h s1 %06h s2 %06h", cycle + 1,
                             word[76:74], word[23:0], word[47:24], word[71:48]);
                if (word[77] && word[73:72] == TAG && !control[NOT_CONSUMED]) begin
                    if (word[76:74] == 3'd4)
                        reads_sent++;
                    if (word[76:74] == 3'd0) begin
                        samples_sent++;
                        if (samples_sent % 8 == 0)
                            $display("%s: %0d samples sent, %0d results checked", test,
                                     samples_sent, results_seen);
                    end
                end
                present(word);
            end
        end
    endtask

    // Wait until every required result has arrived
    function automatic int missing();
        int count;
        count = 0;
        for (int i = 1; i <= exp_count; i++)
            if (!seen[i] && exp_mem[i][39:36] != 4'(OPTIONAL))
                count++;
        return count;
    endfunction

    initial begin
        string name;
        int shown;
        if ($value$plusargs("test=%s", name))
            test = name;
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("seed=%d", seed))
            $display("%s: seed %0d", test, seed);
        if ($value$plusargs("period_ns=%f", period))
            half_period = period / 2.0;
        void'($urandom(seed));

        // load the vectors
        stim_mem[0] = '0;
        exp_mem[0] = '0;
        $readmemh($sformatf("tests/cases/%s.stim", test), stim_mem);
        $readmemh($sformatf("tests/cases/%s.exp", test), exp_mem);
        stim_count = int'(stim_mem[0]);
        exp_count = int'(exp_mem[0]);
        if (stim_count == 0 || stim_count >= STIM_DEPTH || exp_count >= EXP_DEPTH) begin
            $display("ERROR no usable vectors for run %s", test);
            $display("BENCH FAIL");
            $finish;
        end
        for (int k = 0; k < 8; k++)
            next_index[k] = 1;
        for (int i = 1; i <= exp_count; i++)
            if (exp_mem[i][39:36] == 4'(OPTIONAL))
                optional_total++;
        $display("%s: %0d beats, %0d expected results, clock %0.3f ns", test, stim_count,
                 exp_count, period);

        // reset and memory sweep
        fill_blocked = 1'b1;
        repeat (20) present(filler());
        checking = 1'b1;
        #(period * 0.2);
        rst_n = 1'b1;
        fill_blocked = 1'b0;
        fill_blocked_until = cycle + SWEEP_CYCLES + 2;
        repeat (SWEEP_CYCLES + 20) present(filler());

        play();
        $display("%s: stimulus done at cycle %0d, %0d samples, %0d reads", test, cycle,
                 samples_sent, reads_sent);

        // drain the results
        shown = 0;
        for (int waited = 0; waited < 4 * WAIT_LIMIT && missing() > 0; waited += 64)
            idle(64);
        idle(400);
        if (missing() > 0)
            fail($sformatf("%0d expected results never arrived", missing()));
        for (int i = 1; i <= exp_count; i++)
            if (!seen[i] && exp_mem[i][39:36] != 4'(OPTIONAL) && shown < 5) begin
                $display("  missing entry %0d: kind %0d payload %08h", i, exp_mem[i][34:32],
                         exp_mem[i][31:0]);
                shown++;
            end
        $display("%s: %0d results checked, %0d optional dropped, %0d fills", test,
                 results_seen, optional_total - optional_seen, fills);

        // Chain data in the strap register can take another owner's slot only at the first
        // edge after a shift, so a run that sends empty slots across a shift needs one there.
        if (shift_slots_sent) begin
            $display("%s: empty slots of another tag at the first edge after a shift: %0d", test,
                     shift_end_slots);
            if (shift_end_slots == 0)
                fail("no empty slot of another tag met the first edge after a shift");
        end

        // figures of the workload
        if (figure_seen[0])
            $display("FIGURE sample_busy_cycles %0d", figure[0]);
        if (figure_seen[1]) begin
            $display("FIGURE sample_overruns %0d", figure[1]);
            if (figure[1] != 0)
                fail($sformatf("%0d sample overruns in the workload", figure[1]));
        end
        if (test == "workload")
            $display("FIGURE bus_latency_cycles %0d", latency_max);
        else
            $display("%s: largest bus latency %0d cycles", test, latency_max);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
