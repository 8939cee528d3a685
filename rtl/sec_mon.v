module sec_mon (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [63:0] sec_fault,
    output reg         ev_valid,
    output wire [31:0] ev_data,
    input  wire        ev_ready
);

    reg [63:0] sampled;
    reg [63:0] applied;
    reg [63:0] above_last;
    reg        event_level;
    reg [5:0]  event_section;

    wire hold_clk;
    wire served_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    // port register
    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            sampled <= 64'd0;
        else
            sampled <= sec_fault;
    end

    // round robin, starting after the section served last
    wire [63:0] changed = sampled ^ applied;
    wire [63:0] changed_high = changed & above_last;

    reg [63:0] before_high;
    reg [63:0] before_all;
    reg [63:0] first;
    reg [5:0]  first_index;
    reg        use_high;
    integer k;
    integer i;

    always @(*) begin
        before_high = changed_high << 1;
        before_all = changed << 1;
        for (k = 1; k < 64; k = k * 2) begin
            before_high = before_high | (before_high << k);
            before_all = before_all | (before_all << k);
        end
        use_high = |changed_high;
        first = use_high ? (changed_high & ~before_high) : (changed & ~before_all);
        first_index = 6'd0;
        for (i = 0; i < 64; i = i + 1)
            if (first[i])
                first_index = first_index | i[5:0];
    end

    wire load = !ev_valid || ev_ready;
    wire serve = load && (|changed);
    wire level = |(first & sampled);

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            ev_valid <= 1'b0;
        else if (load)
            ev_valid <= |changed;
    end

    // ev_ready is kept out of the enable, so serve stays as the load condition
    clock_gate u_served_gate (
        .clk         (clk),
        .enable      (|changed | ev_valid),
        .test_enable (scan_en),
        .gclk        (served_clk)
    );

    always @(posedge served_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_level <= 1'b0;
            event_section <= 6'd0;
            applied <= 64'd0;
            above_last <= 64'd0;
        end else if (serve) begin
            event_level <= level;
            event_section <= first_index;
            applied <= applied ^ first;
            above_last <= use_high ? before_high : before_all;
        end
    end

    assign ev_data = {4'd2, 2'd0, event_level, 19'd0, event_section};

endmodule
