module prot_pick (
    input  wire       clk,
    input  wire       hold_clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       walker_mark,
    input  wire [7:0] walker_group,
    input  wire       config_mark,
    input  wire [7:0] config_group,
    input  wire       take,
    output reg        pick_valid,
    output reg  [7:0] pick_group
);

    wire [255:0] dirty;

    // first stage: round robin over sixteen chunks of sixteen groups
    reg        chunk_valid;
    reg [3:0]  chunk_chosen;
    reg [15:0] chunk_above;

    reg [15:0] chunk_any;
    reg [15:0] chunk_high;
    reg [15:0] chunk_before_high;
    reg [15:0] chunk_before_all;
    reg        use_high;
    reg [15:0] chunk_first;
    reg [3:0]  chunk_index;
    integer i;
    integer k;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            chunk_any[i] = |dirty[i*16 +: 16];
        chunk_high = chunk_any & chunk_above;
        chunk_before_high = chunk_high << 1;
        chunk_before_all = chunk_any << 1;
        for (k = 1; k < 16; k = k * 2) begin
            chunk_before_high = chunk_before_high | (chunk_before_high << k);
            chunk_before_all = chunk_before_all | (chunk_before_all << k);
        end
        use_high = |chunk_high;
        chunk_first = use_high ? (chunk_high & ~chunk_before_high) : (chunk_any & ~chunk_before_all);
        chunk_index = 4'd0;
        for (i = 0; i < 16; i = i + 1)
            if (chunk_first[i])
                chunk_index = chunk_index | i[3:0];
    end

    // second stage: lowest dirty group in the chosen chunk
    wire        pick_free = !pick_valid || take;
    wire        pick_fire = chunk_valid && pick_free;
    wire        chunk_load = !chunk_valid || pick_fire;
    wire [15:0] member_dirty = dirty[chunk_chosen*16 +: 16];

    reg [15:0] member_before;
    reg [15:0] member_first;
    reg [3:0]  member_index;

    always @(*) begin
        member_before = member_dirty << 1;
        for (k = 1; k < 16; k = k * 2)
            member_before = member_before | (member_before << k);
        member_first = member_dirty & ~member_before;
        member_index = 4'd0;
        for (i = 0; i < 16; i = i + 1)
            if (member_first[i])
                member_index = member_index | i[3:0];
    end

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_valid <= 1'b0;
            pick_valid <= 1'b0;
        end else begin
            if (chunk_load)
                chunk_valid <= |chunk_any;
            if (pick_fire)
                pick_valid <= |member_dirty;
            else if (take)
                pick_valid <= 1'b0;
        end
    end

    wire pick_clk;

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      ((|chunk_any) || chunk_valid),
        .test_enable (scan_en),
        .gclk        (pick_clk)
    );

    always @(posedge pick_clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_chosen <= 4'd0;
            chunk_above <= 16'd0;
            pick_group <= 8'd0;
        end else begin
            if (chunk_load && (|chunk_any)) begin
                chunk_chosen <= chunk_index;
                chunk_above <= use_high ? chunk_before_high : chunk_before_all;
            end
            if (pick_fire)
                pick_group <= {chunk_chosen, member_index};
        end
    end

    // a mark in the cycle of the pick wins, so the group is served again
    reg [255:0] clear;
    reg [255:0] mark;

    always @(*) begin
        clear = 256'd0;
        // a shift, because Yosys writes a variable part-select on the left back out as a select at a
        // negative offset, which Verilator reads as offset 0
        if (pick_fire)
            clear = {240'd0, member_first} << {chunk_chosen, 4'd0};
        mark = 256'd0;
        if (walker_mark)
            mark[walker_group] = 1'b1;
        if (config_mark)
            mark[config_group] = 1'b1;
    end

    // marks gated by chunk, open for a mark in the chunk or a pick from it
    genvar chunk;

    generate
        for (chunk = 0; chunk < 16; chunk = chunk + 1) begin : g_marks
            wire       marks_clk;
            reg [15:0] marked;

            clock_gate u_marks_gate (
                .clk         (clk),
                .enable      ((walker_mark && walker_group[7:4] == chunk) || (config_mark && config_group[7:4] == chunk) ||
                              (chunk_valid && chunk_chosen == chunk)),
                .test_enable (scan_en),
                .gclk        (marks_clk)
            );

            always @(posedge marks_clk or negedge rst_n) begin
                if (!rst_n)
                    marked <= 16'd0;
                else
                    marked <= (marked & ~clear[chunk*16 +: 16]) | mark[chunk*16 +: 16];
            end

            assign dirty[chunk*16 +: 16] = marked;
        end
    endgenerate

endmodule
