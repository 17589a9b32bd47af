// Reset flush of a row of four ancd instances

`timescale 1ns / 1ps

module row_tb;

    localparam int COUNT = 4;
    localparam int SWEEP_CYCLES = 256;

    logic        clk = 1'b0;
    logic        rst_n [COUNT];
    logic [77:0] smp [COUNT + 1];
    logic [37:0] res [COUNT + 1];
    real         period = 6.781;
    int          reset_cycles = 16;
    int          seed = 1;
    int          seen_valid = 0;
    longint      cycle = 0;
    bit          watching = 1'b0;

    // Instances abutted east to west
    for (genvar i = 0; i < COUNT; i++) begin : row
        ancd inst (
            .clk(clk),
            .rst_n(rst_n[i]),
            .inst_tag(2'(i)),
            .scan_en(1'b0),
            .test_mode(1'b0),
            .scan_in(8'd0),
            .scan_out(),
            .smp_in(smp[i]),
            .res_in(res[i]),
            .smp_out(smp[i + 1]),
            .res_out(res[i + 1])
        );
    end

    always begin
        #(period / 2.0);
        clk = ~clk;
    end

    // Receiver at the east end
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (watching && (smp[COUNT][77] || res[COUNT][37])) begin
            seen_valid++;
            if (seen_valid <= 5)
                $display("cycle %0d: valid beat at the east end, smp %020h res %010h", cycle,
                         smp[COUNT], res[COUNT]);
        end
    end

    task automatic set_resets(input logic value);
        for (int i = 0; i < COUNT; i++)
            rst_n[i] = value;
    endtask

    // Drive the source for one cycle
    task automatic drive(input bit busy);
        logic [77:0] beat;
        logic [37:0] slot;
        beat = {$urandom, $urandom, $urandom};
        slot = {$urandom, $urandom};
        beat[77] = busy;
        slot[37] = busy;
        if (!busy)
            slot[36:35] = 2'(cycle + 1);
        smp[0] <= beat;
        res[0] <= slot;
        @(posedge clk);
    endtask

    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        smp[0] = '0;
        res[0] = '0;
        set_resets(1'b0);

        // power up and sweep
        repeat (20) drive(1'b0);
        set_resets(1'b1);
        repeat (SWEEP_CYCLES + 20) drive(1'b0);
        $display("row: sweep done, random traffic for 300 cycles");

        // random contents on every bus stage
        repeat (300 + $urandom_range(31)) drive(1'b1);

        // reset the whole row with the source idle
        fork
            begin
                #(period * 0.4);
                set_resets(1'b0);
            end
        join_none
        repeat (reset_cycles) drive(1'b0);
        #(period * 0.2);
        set_resets(1'b1);
        watching = 1'b1;
        $display("row: resets released after %0d cycles at cycle %0d", reset_cycles, cycle);
        repeat (SWEEP_CYCLES + 100) drive(1'b0);
        $display("row: %0d valid beats at the east end after the release", seen_valid);
        if (seen_valid == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
