// Scan shift through the internal and bus chains

`timescale 1ns/1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam int BUS_BITS = 116;
    localparam int BUS_STAGES = 3;
    localparam int TAIL = 64;
    localparam int MAX_CYCLES = 8192;
    localparam int ENABLES = 12;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [1:0]  inst_tag = 2'd1;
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

    logic [CHAINS-1:0]   pattern [MAX_CYCLES];
    logic [BUS_BITS-1:0] bus [MAX_CYCLES];
    logic [BUS_BITS-1:0] bus_out;
    int length [CHAINS];
    int arrival [CHAINS];
    int mismatches [CHAINS];
    int bus_errors [BUS_BITS];
    int cycles;
    int failures;
    int reported;
    int seed;
    int given;
    logic [1:0] strap [MAX_CYCLES];
    int tag_errors [2];
    int enable_high [ENABLES];
    int enable_unknown [ENABLES];
    wire [ENABLES-1:0] enable;
    wire [1:0] own_tag;
    string enable_name [ENABLES] = '{
        "identifier.lanes[0].lane.memory.macro/A_MEN",
        "identifier.lanes[0].lane.memory.macro/B_MEN",
        "identifier.lanes[1].lane.memory.macro/A_MEN",
        "identifier.lanes[1].lane.memory.macro/B_MEN",
        "identifier.lanes[2].lane.memory.macro/A_MEN",
        "identifier.lanes[2].lane.memory.macro/B_MEN",
        "identifier.lanes[3].lane.memory.macro/A_MEN",
        "identifier.lanes[3].lane.memory.macro/B_MEN",
        "identifier.hist_spk.macro/A_MEN",
        "identifier.hist_ff.macro/A_MEN",
        "band_stats.spec_memory.macro/A_MEN",
        "scheduler.coef_memory.macro/A_MEN"
    };

    // Reach the memory enables and the strap registers by their netlist names
    assign enable[0] = dut.\identifier.lanes[0].lane.memory.macro .A_MEN;
    assign enable[1] = dut.\identifier.lanes[0].lane.memory.macro .B_MEN;
    assign enable[2] = dut.\identifier.lanes[1].lane.memory.macro .A_MEN;
    assign enable[3] = dut.\identifier.lanes[1].lane.memory.macro .B_MEN;
    assign enable[4] = dut.\identifier.lanes[2].lane.memory.macro .A_MEN;
    assign enable[5] = dut.\identifier.lanes[2].lane.memory.macro .B_MEN;
    assign enable[6] = dut.\identifier.lanes[3].lane.memory.macro .A_MEN;
    assign enable[7] = dut.\identifier.lanes[3].lane.memory.macro .B_MEN;
    assign enable[8] = dut.\identifier.hist_spk.macro .A_MEN;
    assign enable[9] = dut.\identifier.hist_ff.macro .A_MEN;
    assign enable[10] = dut.\band_stats.spec_memory.macro .A_MEN;
    assign enable[11] = dut.\scheduler.coef_memory.macro .A_MEN;
    assign own_tag[0] = dut.\bus_if.own_tag[0]$_DFF_P_ .Q;
    assign own_tag[1] = dut.\bus_if.own_tag[1]$_DFF_P_ .Q;

    function automatic string bus_name(input int bit_index);
        if (bit_index < 78)
            return $sformatf("smp_out[%0d]", bit_index);
        return $sformatf("res_out[%0d]", bit_index - 78);
    endfunction

    initial begin
        failures = 0;
        seed = 20261222;

        // Read the chain lengths
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", c), given)) begin
                $display("scan: no length given for chain %0d", c);
                $display("scan: FAIL");
                $finish;
            end
            length[c] = given;
            if (length[c] + TAIL > cycles)
                cycles = length[c] + TAIL;
            arrival[c] = -1;
            mismatches[c] = 0;
        end
        if (cycles > MAX_CYCLES) begin
            $display("scan: chains longer than %0d cycles", MAX_CYCLES - TAIL);
            $display("scan: FAIL");
            $finish;
        end

        // Draw the patterns
        for (int m = 0; m < cycles; m++) begin
            pattern[m] = $random(seed);
            bus[m] = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
        for (int b = 0; b < BUS_BITS; b++)
            bus_errors[b] = 0;
        for (int e = 0; e < ENABLES; e++) begin
            enable_high[e] = 0;
            enable_unknown[e] = 0;
        end
        tag_errors = '{0, 0};

        // Change the strap halfway, so that each own_tag bit must follow it both ways
        for (int m = 0; m < cycles; m++)
            strap[m] = m < cycles / 2 ? 2'd1 : 2'd2;

        // Shift at 25 MHz, checking the outputs of each edge before the next input
        $display("scan: shifting %0d cycles in mode shift", cycles);
        for (int m = 0; m < cycles; m++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (arrival[c] < 0 && scan_out[c] !== 1'bx)
                    arrival[c] = m;
                if (m >= length[c] && scan_out[c] !== pattern[m - length[c]][c])
                    mismatches[c]++;
            end
            bus_out = {res_out, smp_out};
            if (m >= BUS_STAGES)
                for (int b = 0; b < BUS_BITS; b++)
                    if (bus_out[b] !== bus[m - BUS_STAGES][b])
                        bus_errors[b]++;
            if (m >= 1)
                for (int t = 0; t < 2; t++)
                    if (own_tag[t] !== strap[m - 1][t])
                        tag_errors[t]++;

            scan_in = pattern[m];
            {res_in, smp_in} = bus[m];
            inst_tag = strap[m];
            #10;

            // Sample the enables that the memories take at this edge
            for (int e = 0; e < ENABLES; e++) begin
                if (enable[e] === 1'b1)
                    enable_high[e]++;
                else if (enable[e] !== 1'b0)
                    enable_unknown[e]++;
            end

            clk = 1'b1;
            #20 clk = 1'b0;
            #10;
            if (m % 256 == 255)
                $display("scan: %0d cycles shifted", m + 1);
        end

        // Report the internal chains
        for (int c = 0; c < CHAINS; c++) begin
            if (arrival[c] == length[c] && mismatches[c] == 0) begin
                $display("scan: chain %0d passed, pattern at scan_out[%0d] after %0d cycles, %0d bits checked",
                         c, c, arrival[c], cycles - length[c]);
            end else begin
                if (arrival[c] < 0)
                    $display("scan: chain %0d failed, pattern expected after %0d cycles, scan_out[%0d] never known",
                             c, length[c], c);
                else
                    $display("scan: chain %0d failed, pattern expected after %0d cycles, first known bit after %0d, %0d of %0d bits wrong",
                             c, length[c], arrival[c], mismatches[c], cycles - length[c]);
                failures++;
            end
        end

        // Report the bus chains
        reported = 0;
        for (int b = 0; b < BUS_BITS; b++) begin
            if (bus_errors[b] != 0) begin
                if (reported < 12)
                    $display("scan: bus chain to %s failed, %0d of %0d bits wrong after %0d cycles",
                             bus_name(b), bus_errors[b], cycles - BUS_STAGES, BUS_STAGES);
                reported++;
            end
        end
        if (reported == 0)
            $display("scan: all %0d bus chains passed with %0d stages, %0d bits each", BUS_BITS, BUS_STAGES,
                     cycles - BUS_STAGES);
        else
            $display("scan: %0d of %0d bus chains failed", reported, BUS_BITS);
        failures += reported;

        // Report the memory enables
        reported = 0;
        for (int e = 0; e < ENABLES; e++) begin
            if (enable_high[e] + enable_unknown[e] != 0) begin
                $display("scan: MEN of %s high in %0d of %0d shift cycles, unknown in %0d",
                         enable_name[e], enable_high[e], cycles, enable_unknown[e]);
                reported++;
            end
        end
        if (reported == 0)
            $display("scan: MEN of all %0d memory ports low in each of the %0d shift cycles", ENABLES, cycles);
        else
            $display("scan: MEN of %0d of %0d memory ports not held low in shift", reported, ENABLES);
        failures += reported;

        // Report the strap registers
        for (int t = 0; t < 2; t++) begin
            if (tag_errors[t] != 0) begin
                $display("scan: bus_if.own_tag[%0d] differs from inst_tag[%0d] in %0d of %0d shift cycles",
                         t, t, tag_errors[t], cycles - 1);
                failures++;
            end
        end
        if (tag_errors[0] + tag_errors[1] == 0)
            $display("scan: bus_if.own_tag followed inst_tag in each of the %0d shift cycles after the first, through a change from 1 to 2",
                     cycles - 1);

        $display("scan: %s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
