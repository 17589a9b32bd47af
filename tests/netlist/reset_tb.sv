// Outputs after the minimum reset from an unknown state

`timescale 1ns/1ps

module reset_tb;

    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 50;
    localparam int BUS_BITS = 116;
    localparam int OUTPUT_BITS = 124;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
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

    logic [OUTPUT_BITS-1:0] outputs;
    int unknown_cycles [OUTPUT_BITS];
    int first_unknown [OUTPUT_BITS];
    int unknown;
    int control_failures;
    int failures;
    int reported;
    int cycle;
    string kind;

    function automatic string output_name(input int bit_index);
        if (bit_index < 78)
            return $sformatf("smp_out[%0d]", bit_index);
        if (bit_index < 116)
            return $sformatf("res_out[%0d]", bit_index - 78);
        return $sformatf("scan_out[%0d]", bit_index - 116);
    endfunction

    // Valid, type and tag of both buses
    function automatic bit is_control(input int bit_index);
        return (bit_index >= 72 && bit_index <= 77) || (bit_index >= 110 && bit_index <= 115);
    endfunction

    // Send empty result slots with a rotating owner, as the west end of a row does
    task automatic step();
        res_in = {1'b0, 2'(cycle), 35'd0};
        #10 clk = 1'b1;
        #20 clk = 1'b0;
        #10;
        cycle++;
    endtask

    initial begin
        cycle = 0;
        failures = 0;
        control_failures = 0;
        for (int b = 0; b < OUTPUT_BITS; b++)
            unknown_cycles[b] = 0;

        // Start state, every register and memory output unknown
        #5;
        outputs = {scan_out, res_out, smp_out};
        unknown = 0;
        for (int b = 0; b < OUTPUT_BITS; b++)
            if (outputs[b] === 1'bx || outputs[b] === 1'bz)
                unknown++;
        $display("reset: %0d of %0d output bits unknown at the start", unknown, OUTPUT_BITS);

        // Minimum reset in mode func with the inputs idle
        $display("reset: rst_n low for %0d cycles", RESET_CYCLES);
        rst_n = 1'b0;
        repeat (RESET_CYCLES)
            step();
        rst_n = 1'b1;

        // Run on and record unknown output bits after each edge
        $display("reset: released, running %0d cycles", RUN_CYCLES);
        repeat (RUN_CYCLES) begin
            step();
            outputs = {scan_out, res_out, smp_out};
            for (int b = 0; b < OUTPUT_BITS; b++)
                if (outputs[b] === 1'bx || outputs[b] === 1'bz) begin
                    if (unknown_cycles[b] == 0)
                        first_unknown[b] = cycle;
                    unknown_cycles[b]++;
                end
        end

        // Report the buses, and the scan outputs for information only
        reported = 0;
        for (int b = 0; b < BUS_BITS; b++) begin
            if (unknown_cycles[b] != 0) begin
                if (is_control(b))
                    kind = "control bit";
                else
                    kind = "data bit";
                if (reported < 16)
                    $display("reset: %s (%s) unknown in %0d of %0d cycles after the release, first after edge %0d",
                             output_name(b), kind, unknown_cycles[b], RUN_CYCLES, first_unknown[b]);
                reported++;
                if (is_control(b))
                    control_failures++;
            end
        end
        failures = reported;
        if (reported == 0)
            $display("reset: all %0d bits of smp_out and res_out known in each of the %0d cycles after the release",
                     BUS_BITS, RUN_CYCLES);
        else
            $display("reset: %0d of the %0d bits of smp_out and res_out unknown, %0d of them control bits",
                     reported, BUS_BITS, control_failures);
        unknown = 0;
        for (int b = BUS_BITS; b < OUTPUT_BITS; b++)
            if (unknown_cycles[b] != 0)
                unknown++;
        $display("reset: %0d of 8 scan_out bits unknown, not checked because each shows a chain's last register in mode func",
                 unknown);

        $display("reset: %s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
