// West-to-east latency in every mode

`timescale 1ns/1ps

module latency_tb;

    localparam int BUS_BITS = 116;
    localparam int BUS_STAGES = 3;
    localparam int RESET_CYCLES = 16;
    localparam int BEATS = 48;
    localparam int MAX_CYCLES = 512;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [1:0]  inst_tag = 2'd2;
    logic [7:0]  scan_in = '0;
    logic [77:0] smp_in = '0;
    logic [37:0] res_in = '0;
    wire  [7:0]  scan_out;
    wire  [77:0] smp_out;
    wire  [37:0] res_out;

    ancd dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .inst_tag(inst_tag),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp_in(smp_in),
        .smp_out(smp_out),
        .res_in(res_in),
        .res_out(res_out)
    );

    logic [BUS_BITS-1:0] sent [MAX_CYCLES];
    string               mode_of [MAX_CYCLES];
    logic [BUS_BITS-1:0] bus_out;
    string mode;
    int cycle;
    int errors [BUS_BITS];
    int first_error [BUS_BITS];
    int valid_beats;
    int failures;
    int reported;
    int seed;

    function automatic string bus_name(input int bit_index);
        if (bit_index < 78)
            return $sformatf("smp_out[%0d]", bit_index);
        return $sformatf("res_out[%0d]", bit_index - 78);
    endfunction

    // Draw a beat of each bus for the other three instances
    function automatic logic [BUS_BITS-1:0] foreign_beat();
        logic [77:0] sample;
        logic [37:0] result;
        sample = {$random(seed), $random(seed), $random(seed)};
        result = {$random(seed), $random(seed)};
        sample[73:72] = inst_tag + 2'd1 + 2'($unsigned($random(seed)) % 3);
        result[36:35] = inst_tag + 2'd1 + 2'($unsigned($random(seed)) % 3);
        return {result, sample};
    endfunction

    // Check the outputs of the last edge, then drive one cycle
    task automatic step(input logic [BUS_BITS-1:0] value);
        bus_out = {res_out, smp_out};
        if (cycle >= BUS_STAGES)
            for (int b = 0; b < BUS_BITS; b++)
                if (bus_out[b] !== sent[cycle - BUS_STAGES][b]) begin
                    if (errors[b] == 0)
                        first_error[b] = cycle - BUS_STAGES;
                    errors[b]++;
                end
        sent[cycle] = value;
        mode_of[cycle] = mode;
        if (value[77] || value[115])
            valid_beats++;
        {res_in, smp_in} = value;
        #10 clk = 1'b1;
        #20 clk = 1'b0;
        #10;
        cycle++;
    endtask

    initial begin
        seed = 7;
        cycle = 0;
        failures = 0;
        for (int b = 0; b < BUS_BITS; b++)
            errors[b] = 0;

        // Mode func, after the minimum reset
        mode = "func";
        $display("latency: func, reset for %0d cycles, then %0d beats", RESET_CYCLES, BEATS);
        rst_n = 1'b0;
        repeat (RESET_CYCLES)
            step('0);
        rst_n = 1'b1;
        repeat (BEATS)
            step(foreign_beat());

        // Capture, with rst_n driving the resets directly
        mode = "capture";
        test_mode = 1'b1;
        $display("latency: capture, reset for %0d cycles, then %0d beats", RESET_CYCLES, BEATS);
        rst_n = 1'b0;
        repeat (RESET_CYCLES)
            step('0);
        rst_n = 1'b1;
        repeat (BEATS)
            step(foreign_beat());

        // Shift, where every bus bit is a plain chain
        mode = "shift";
        scan_en = 1'b1;
        $display("latency: shift, %0d beats", BEATS);
        repeat (BEATS)
            step({$random(seed), $random(seed), $random(seed), $random(seed)});
        repeat (BUS_STAGES)
            step('0);

        // Report
        reported = 0;
        for (int b = 0; b < BUS_BITS; b++) begin
            if (errors[b] != 0) begin
                if (reported < 12)
                    $display("latency: %s wrong in %0d cycles, first for the beat sent in cycle %0d (%s)",
                             bus_name(b), errors[b], first_error[b], mode_of[first_error[b]]);
                reported++;
            end
        end
        if (reported == 0)
            $display("latency: %0d valid beats and %0d cycles on %0d bits, each after exactly %0d cycles",
                     valid_beats, cycle - BUS_STAGES, BUS_BITS, BUS_STAGES);
        else
            $display("latency: %0d of %0d bits failed", reported, BUS_BITS);
        failures += reported;

        $display("latency: %s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
