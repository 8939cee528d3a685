module cc_rx #(
    parameter CC_LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                cc_rx_valid,
    input  wire [63:0]         cc_rx_data,
    output reg                 cc_rx_ready,

    output reg  [CC_LANES-1:0] lane_rx_valid,
    output reg  [8:0]          lane_rx_word,
    output reg  [15:0]         lane_rx_mep,
    output reg                 lane_rx_rdi,
    input  wire [CC_LANES-1:0] lane_rx_ready,

    output reg                 drop_pulse
);

    localparam [3:0] DIVISOR = CC_LANES[3:0];

    // three bits of long division by the lane count
    function [5:0] divide_step;
        input [2:0] remainder_in;
        input [2:0] bits;
        reg   [3:0] partial;
        reg   [2:0] remainder;
        reg   [2:0] quotient;
        integer b;
        begin
            remainder = remainder_in;
            for (b = 2; b >= 0; b = b - 1) begin
                partial = {remainder, bits[b]};
                if (partial >= DIVISOR) begin
                    quotient[b] = 1'b1;
                    partial = partial - DIVISOR;
                end else begin
                    quotient[b] = 1'b0;
                end
                remainder = partial[2:0];
            end
            divide_step = {remainder, quotient};
        end
    endfunction

    // skid buffer at the pins
    reg        head_valid;
    reg [11:0] head_session;
    reg [15:0] head_mep;
    reg        head_rdi;
    reg        skid_valid;
    reg [11:0] skid_session;
    reg [15:0] skid_mep;
    reg        skid_rdi;

    wire out_blocked = |(lane_rx_valid & ~lane_rx_ready);
    wire advance = !out_blocked;
    wire take = cc_rx_valid && cc_rx_ready;
    wire head_pop = head_valid && advance;
    wire head_load = !head_valid || head_pop;
    wire skid_valid_next = skid_valid ? !head_pop : (take && !head_load);

    wire hold_clk;
    wire skid_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            cc_rx_ready <= 1'b0;
        end else begin
            if (head_load)
                head_valid <= skid_valid || take;
            skid_valid <= skid_valid_next;
            cc_rx_ready <= !skid_valid_next;
        end
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (take || skid_valid),
        .test_enable (scan_en),
        .gclk        (skid_clk)
    );

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_session <= 12'd0;
            head_mep <= 16'd0;
            head_rdi <= 1'b0;
        end else if (head_load && skid_valid) begin
            head_session <= skid_session;
            head_mep <= skid_mep;
            head_rdi <= skid_rdi;
        end else if (head_load && take) begin
            head_session <= cc_rx_data[11:0];
            head_mep <= cc_rx_data[31:16];
            head_rdi <= cc_rx_data[32];
        end
    end

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_session <= 12'd0;
            skid_mep <= 16'd0;
            skid_rdi <= 1'b0;
        end else if (take && !head_load) begin
            skid_session <= cc_rx_data[11:0];
            skid_mep <= cc_rx_data[31:16];
            skid_rdi <= cc_rx_data[32];
        end
    end

    // division, three quotient bits a stage
    // a valid session has s[11:9] below the lane count, so those bits are the first remainder
    reg        high_valid;
    reg        high_drop;
    reg [2:0]  high_remainder;
    reg [2:0]  high_quotient;
    reg [5:0]  high_rest;
    reg [15:0] high_mep;
    reg        high_rdi;

    reg        middle_valid;
    reg        middle_drop;
    reg [2:0]  middle_remainder;
    reg [5:0]  middle_quotient;
    reg [2:0]  middle_rest;
    reg [15:0] middle_mep;
    reg        middle_rdi;

    wire [5:0] high_step = divide_step(head_session[11:9], head_session[8:6]);
    wire [5:0] middle_step = divide_step(high_remainder, high_rest[5:3]);
    wire [5:0] low_step = divide_step(middle_remainder, middle_rest);

    wire high_clk;
    wire middle_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
            middle_valid <= 1'b0;
        end else if (advance) begin
            high_valid <= head_valid;
            middle_valid <= high_valid;
        end
    end

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (advance && head_valid),
        .test_enable (scan_en),
        .gclk        (high_clk)
    );

    always @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_drop <= 1'b0;
            high_remainder <= 3'd0;
            high_quotient <= 3'd0;
            high_rest <= 6'd0;
            high_mep <= 16'd0;
            high_rdi <= 1'b0;
        end else begin
            high_drop <= {1'b0, head_session[11:9]} >= DIVISOR;
            high_remainder <= high_step[5:3];
            high_quotient <= high_step[2:0];
            high_rest <= head_session[5:0];
            high_mep <= head_mep;
            high_rdi <= head_rdi;
        end
    end

    clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (advance && high_valid),
        .test_enable (scan_en),
        .gclk        (middle_clk)
    );

    always @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_drop <= 1'b0;
            middle_remainder <= 3'd0;
            middle_quotient <= 6'd0;
            middle_rest <= 3'd0;
            middle_mep <= 16'd0;
            middle_rdi <= 1'b0;
        end else begin
            middle_drop <= high_drop;
            middle_remainder <= middle_step[5:3];
            middle_quotient <= {high_quotient, middle_step[2:0]};
            middle_rest <= high_rest[2:0];
            middle_mep <= high_mep;
            middle_rdi <= high_rdi;
        end
    end

    // lane select and word to the lanes
    integer l;

    wire lane_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_rx_valid <= {CC_LANES{1'b0}};
            drop_pulse <= 1'b0;
        end else begin
            drop_pulse <= advance && middle_valid && middle_drop;
            if (advance) begin
                for (l = 0; l < CC_LANES; l = l + 1)
                    lane_rx_valid[l] <= middle_valid && !middle_drop && (low_step[5:3] == l[2:0]);
            end
        end
    end

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (advance && middle_valid),
        .test_enable (scan_en),
        .gclk        (lane_clk)
    );

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_rx_word <= 9'd0;
            lane_rx_mep <= 16'd0;
            lane_rx_rdi <= 1'b0;
        end else begin
            lane_rx_word <= {middle_quotient, low_step[2:0]};
            lane_rx_mep <= middle_mep;
            lane_rx_rdi <= middle_rdi;
        end
    end

endmodule
