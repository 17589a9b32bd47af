// Bus interface and result queue

module ancd_bus_if (
    input  logic        clk,
    // rst_n clears the fill and the queue synchronously, and the rest asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic [1:0]  inst_tag,
    input  logic        consume_en,

    input  logic [77:0] smp_in,
    input  logic [37:0] res_in,
    output logic [77:0] smp_out,
    output logic [37:0] res_out,

    output logic        beat_valid,
    output logic [2:0]  beat_type,
    output logic [23:0] beat_s0,
    output logic [23:0] beat_s1,
    output logic [23:0] beat_s2,

    input  logic        rd_valid,
    input  logic [31:0] rd_payload,
    input  logic        res_valid,
    input  logic [31:0] res_payload,
    input  logic        coh_valid,
    input  logic [31:0] coh_payload,
    input  logic        wind_valid,
    input  logic [31:0] wind_payload,
    input  logic        margin_valid,
    input  logic [31:0] margin_payload,
    input  logic        fit_valid,
    input  logic [31:0] fit_payload,

    input  logic        set_valid,
    input  logic [2:0]  set_kind,
    input  logic [31:0] set_payload,
    output logic        set_ready,

    output logic [2:0]  result_drop
);

    localparam int SOURCES = 7;
    localparam int DEPTH = 16;

    // Bus stages, without reset
    logic [77:0] smp_west;
    logic [77:0] smp_middle;
    logic [77:0] smp_east;
    logic [37:0] res_west;
    logic [37:0] res_middle;
    logic [37:0] res_east;

    // Queue head and storage
    logic                 head_valid;
    logic [2:0]           head_kind;
    logic [31:0]          head_payload;
    logic [34:0]          store [DEPTH-1];
    logic [3:0]           read_pointer;
    logic [3:0]           write_pointer;
    logic [3:0]           stored;
    logic                 queue_full;
    logic                 head_load;
    logic                 head_from_store;
    logic                 head_from_push;
    logic                 store_push;

    // Holding registers, index 0 has the highest priority
    logic [SOURCES-1:0]   source_valid;
    logic [31:0]          source_payload [SOURCES];
    logic [2:0]           source_kind [SOURCES];
    logic [SOURCES-1:0]   hold_valid;
    logic [31:0]          hold_payload [SOURCES];
    logic [2:0]           hold_kind [SOURCES];
    logic [SOURCES-1:0]   grant;
    logic [SOURCES-1:0]   drop;
    logic [2:0]           drop_count;
    logic                 push;
    logic [34:0]          push_entry;

    logic                 fill_en;
    logic                 fill;
    logic [1:0]           own_tag;

    // Pass the sample bus
    always_ff @(posedge clk) begin
        smp_west <= smp_in;
        smp_middle <= smp_west;
        smp_east <= smp_middle;
    end

    assign smp_out = smp_east;

    // Register the strap
    // inst_tag is timed as a late west input, so only this register may read it. It
    // has no reset, and the fill and the decode stay off until long after it settles.
    always_ff @(posedge clk) begin
        own_tag <= inst_tag;
    end

    // Decode beats for this instance
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_type <= 3'd0;
            beat_s0 <= 24'd0;
            beat_s1 <= 24'd0;
            beat_s2 <= 24'd0;
        end else begin
            beat_valid <= consume_en & smp_west[77] & (smp_west[73:72] == own_tag);
            beat_type <= smp_west[76:74];
            beat_s0 <= smp_west[23:0];
            beat_s1 <= smp_west[47:24];
            beat_s2 <= smp_west[71:48];
        end
    end

    // Enable the fill after reset and sweep
    always_ff @(posedge clk) begin
        fill_en <= rst_n & consume_en;
    end

    // Fill an empty slot of this instance. scan_en stops the fill at once and not
    // through fill_en, so that every bus bit is a plain three-flop shift chain in shift.
    assign fill = fill_en & ~scan_en & ~res_west[37] & (res_west[36:35] == own_tag) & head_valid;

    // Pass the result bus
    always_ff @(posedge clk) begin
        res_west <= res_in;
        if (fill) begin
            res_middle <= {1'b1, res_west[36:35], head_kind, head_payload};
        end else begin
            res_middle <= res_west;
        end
        res_east <= res_middle;
    end

    assign res_out = res_east;

    // Collect the result sources
    assign source_valid = {set_valid & set_ready, fit_valid, margin_valid, wind_valid,
                           coh_valid, res_valid, rd_valid};
    assign source_payload[0] = rd_payload;
    assign source_payload[1] = res_payload;
    assign source_payload[2] = coh_payload;
    assign source_payload[3] = wind_payload;
    assign source_payload[4] = margin_payload;
    assign source_payload[5] = fit_payload;
    assign source_payload[6] = set_payload;
    assign source_kind[0] = 3'd5;
    assign source_kind[1] = 3'd6;
    assign source_kind[2] = 3'd7;
    assign source_kind[3] = 3'd3;
    assign source_kind[4] = 3'd1;
    assign source_kind[5] = 3'd2;
    assign source_kind[6] = set_kind;

    // Grant the highest priority holding register
    assign queue_full = head_valid & (stored == 4'(DEPTH - 1));

    always_comb begin
        grant = '0;
        for (int i = SOURCES - 1; i >= 0; i--) begin
            if (hold_valid[i] && !queue_full) begin
                grant = '0;
                grant[i] = 1'b1;
            end
        end
    end

    always_comb begin
        push_entry = '0;
        for (int i = 0; i < SOURCES; i++) begin
            if (grant[i]) begin
                push_entry = {hold_kind[i], hold_payload[i]};
            end
        end
    end

    assign push = |grant;

    // Ready for a set beat when its holding register frees
    assign set_ready = ~hold_valid[6] | grant[6];

    // Load the holding registers
    assign drop = source_valid & hold_valid & ~grant;

    // Count the drops of one cycle
    always_comb begin
        drop_count = 3'd0;
        for (int i = 0; i < SOURCES; i++) begin
            drop_count = drop_count + {2'd0, drop[i]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= '0;
            result_drop <= 3'd0;
            for (int i = 0; i < SOURCES; i++) begin
                hold_payload[i] <= 32'd0;
                hold_kind[i] <= 3'd0;
            end
        end else begin
            result_drop <= drop_count;
            for (int i = 0; i < SOURCES; i++) begin
                if (source_valid[i] && (!hold_valid[i] || grant[i])) begin
                    hold_valid[i] <= 1'b1;
                    hold_payload[i] <= source_payload[i];
                    hold_kind[i] <= source_kind[i];
                end else if (grant[i]) begin
                    hold_valid[i] <= 1'b0;
                end
            end
        end
    end

    // Move the head on a fill or when empty
    assign head_load = ~head_valid | fill;
    assign head_from_store = head_load & (stored != 4'd0);
    assign head_from_push = head_load & (stored == 4'd0) & push;
    assign store_push = push & ~head_from_push;

    // Advance the queue. The head and the pointers, like fill_en, clear at a clock edge
    // and not through an asynchronous clear, so the fill never sends a half-cleared head.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_kind <= 3'd0;
            head_payload <= 32'd0;
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
            stored <= 4'd0;
        end else begin
            if (head_from_store) begin
                head_valid <= 1'b1;
                {head_kind, head_payload} <= store[read_pointer];
                read_pointer <= (read_pointer == 4'(DEPTH - 2)) ? 4'd0 : read_pointer + 4'd1;
            end else if (head_from_push) begin
                head_valid <= 1'b1;
                {head_kind, head_payload} <= push_entry;
            end else if (head_load) begin
                head_valid <= 1'b0;
            end

            if (store_push) begin
                write_pointer <= (write_pointer == 4'(DEPTH - 2)) ? 4'd0 : write_pointer + 4'd1;
            end

            if (store_push && !head_from_store) begin
                stored <= stored + 4'd1;
            end else if (head_from_store && !store_push) begin
                stored <= stored - 4'd1;
            end
        end
    end

    // Write queue storage
    always_ff @(posedge clk) begin
        if (store_push) begin
            store[write_pointer] <= push_entry;
        end
    end

endmodule
