module walker_slots #(
    parameter WIDTH = 24
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             enable,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             step,
    input  wire [WIDTH-1:0] step_data,
    input  wire             pop,
    input  wire             flush,

    output wire [WIDTH-1:0] head,
    output reg  [2:0]       fill
);

    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg [WIDTH-1:0] slot2;

    reg [WIDTH-1:0] slot0_next;
    reg [WIDTH-1:0] slot1_next;
    reg [WIDTH-1:0] slot2_next;
    reg [2:0]       fill_next;

    assign head = slot0;

    // fill is a thermometer code, slot 0 is the head
    always @(*) begin
        slot0_next = slot0;
        slot1_next = slot1;
        slot2_next = slot2;
        fill_next = fill;

        if (step) begin
            slot0_next = step_data;
        end

        if (pop) begin
            slot0_next = slot1;
            slot1_next = slot2;
            fill_next = {1'b0, fill[2:1]};
        end

        if (push) begin
            if (!fill_next[0]) begin
                slot0_next = push_data;
            end else if (!fill_next[1]) begin
                slot1_next = push_data;
            end else begin
                slot2_next = push_data;
            end
            fill_next = {fill_next[1:0], 1'b1};
        end

        if (flush) begin
            fill_next = 3'b000;
        end
    end

    wire slots_clk;

    clock_gate u_slots_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (slots_clk)
    );

    always @(posedge slots_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0 <= {WIDTH{1'b0}};
            slot1 <= {WIDTH{1'b0}};
            slot2 <= {WIDTH{1'b0}};
            fill <= 3'b000;
        end else begin
            slot0 <= slot0_next;
            slot1 <= slot1_next;
            slot2 <= slot2_next;
            fill <= fill_next;
        end
    end

endmodule
