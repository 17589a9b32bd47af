// Outputs after the minimum reset from an unknown state

`timescale 1ns/1ps

module reset_tb;

    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 1000;
    localparam int BUS_BITS = 116;
    localparam int OUTPUT_BITS = 124;
    localparam logic [1:0] OWN_TAG = 2'd1;

    // First edge after the release whose beat is consumed, counting from edge 1
    localparam int FIRST_CONSUMED = 259;

    // Beats for this instance, presented before these edges
    localparam int TRAFFIC_START = FIRST_CONSUMED + 40;
    localparam int WRITE_EDGE = TRAFFIC_START;
    localparam int READ_EDGE = TRAFFIC_START + 8;
    localparam int SAMPLE_EDGE = TRAFFIC_START + 16;
    localparam int REAL_EDGE = TRAFFIC_START + 24;
    localparam int IMAGINARY_EDGE = TRAFFIC_START + 28;

    // Hold back the empty slots of this instance, so that its results wait in the queue
    localparam int SLOTS_RESUME = 700;

    localparam logic [2:0] TIME_SAMPLE = 3'd0;
    localparam logic [2:0] BAND_REAL = 3'd1;
    localparam logic [2:0] BAND_IMAGINARY = 3'd2;
    localparam logic [2:0] CONFIG_WRITE = 3'd3;
    localparam logic [2:0] CONFIG_READ = 3'd4;

    localparam logic [11:0] CONTROL = 12'h800;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [1:0]  inst_tag = OWN_TAG;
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
    int filled [8];
    int results;
    int unknown;
    int control_failures;
    int failures;
    int reported;
    int cycle;
    int edge_number;
    string kind;

    function automatic string output_name(input int bit_index);
        if (bit_index < 78)
            return $sformatf("smp_out[%0d]", bit_index);
        if (bit_index < 116)
            return $sformatf("res_out[%0d]", bit_index - 78);
        return $sformatf("scan_out[%0d]", bit_index - 116);
    endfunction

    // Valid, type and tag of the sample bus, valid, tag and kind of the result bus
    function automatic bit is_control(input int bit_index);
        return (bit_index >= 72 && bit_index <= 77) || (bit_index >= 110 && bit_index <= 115);
    endfunction

    function automatic logic [77:0] sample_beat(input logic [2:0] beat_type, input logic [23:0] s0,
                                                input logic [23:0] s1, input logic [23:0] s2);
        return {1'b1, beat_type, OWN_TAG, s2, s1, s0};
    endfunction

    // Beat for this instance before an edge after the release, idle otherwise
    function automatic logic [77:0] scheduled_beat(input int edge_index);
        case (edge_index)
            // CONTROL: adaptation, residual reports, coherence reports and scheduler on
            WRITE_EDGE: return sample_beat(CONFIG_WRITE, {12'd0, CONTROL}, 24'hF, 24'd0);
            READ_EDGE: return sample_beat(CONFIG_READ, {12'd0, CONTROL}, 24'd0, 24'd0);
            SAMPLE_EDGE: return sample_beat(TIME_SAMPLE, 24'h012345, 24'hFEDCBA, 24'h0A0B0C);
            REAL_EDGE: return sample_beat(BAND_REAL, 24'h123456, 24'h654321, 24'd0);
            IMAGINARY_EDGE: return sample_beat(BAND_IMAGINARY, 24'hF00F00, 24'h0FF0FF, 24'd0);
            default: return '0;
        endcase
    endfunction

    // Send empty result slots with a rotating owner, as the west end of a row does
    task automatic step();
        logic [1:0] owner;
        owner = 2'(cycle);
        if (owner == OWN_TAG && edge_number >= TRAFFIC_START && edge_number < SLOTS_RESUME)
            owner = 2'd0;
        res_in = {1'b0, owner, 35'd0};
        #10 clk = 1'b1;
        #20 clk = 1'b0;
        #10;
        cycle++;
    endtask

    initial begin
        cycle = 0;
        edge_number = 0;
        failures = 0;
        control_failures = 0;
        for (int b = 0; b < OUTPUT_BITS; b++)
            unknown_cycles[b] = 0;
        results = 0;
        for (int k = 0; k < 8; k++)
            filled[k] = 0;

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

        // Run through the sweep and a configuration read, a sample and a band pair
        $display("reset: released, running %0d cycles with beats for tag %0d from edge %0d",
                 RUN_CYCLES, OWN_TAG, TRAFFIC_START);
        for (edge_number = 1; edge_number <= RUN_CYCLES; edge_number++) begin
            smp_in = scheduled_beat(edge_number);
            step();
            outputs = {scan_out, res_out, smp_out};
            for (int b = 0; b < OUTPUT_BITS; b++)
                if (outputs[b] === 1'bx || outputs[b] === 1'bz) begin
                    if (unknown_cycles[b] == 0)
                        first_unknown[b] = edge_number;
                    unknown_cycles[b]++;
                end

            // Count the results in this instance's slots
            if (res_out[37] === 1'b1 && res_out[36:35] === OWN_TAG && !$isunknown(res_out[34:32])) begin
                filled[res_out[34:32]]++;
                results++;
            end
            if (edge_number % 200 == 0)
                $display("reset: edge %0d, %0d results in slots of tag %0d so far", edge_number, results, OWN_TAG);
        end

        // Report the buses, and the scan outputs for information only
        reported = 0;
        for (int b = 0; b < BUS_BITS; b++) begin
            if (unknown_cycles[b] != 0) begin
                if (is_control(b))
                    kind = "control bit";
                else
                    kind = "data bit";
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

        // Require the results of the beats, so that the fill has run
        $display("reset: slots of tag %0d filled with %0d read data, %0d residual, %0d band coherence and %0d other results",
                 OWN_TAG, filled[5], filled[6], filled[7], results - filled[5] - filled[6] - filled[7]);
        if (filled[5] == 0 || filled[6] == 0 || filled[7] == 0) begin
            $display("reset: a read data, residual or band coherence result is missing from the slots of tag %0d",
                     OWN_TAG);
            failures++;
        end

        $display("reset: %s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
