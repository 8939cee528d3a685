module cc_queue #(
    parameter WIDTH = 16,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output reg  [DEPTH-1:0] filled
);

    reg [WIDTH*DEPTH-1:0] store;
    reg [WIDTH*DEPTH-1:0] store_next;
    reg [DEPTH-1:0]       shifted_filled;
    reg [DEPTH-1:0]       write_slot;
    integer i;

    // the head stays in slot 0, so the output comes straight from flops
    assign head_valid = filled[0];
    assign head_data = store[WIDTH-1:0];

    always @(*) begin
        shifted_filled = pop ? (filled >> 1) : filled;
        store_next = pop ? (store >> WIDTH) : store;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (i == 0)
                write_slot[i] = push && !shifted_filled[0];
            else
                write_slot[i] = push && !shifted_filled[i] && shifted_filled[i-1];
            if (write_slot[i])
                store_next[i*WIDTH +: WIDTH] = push_data;
        end
    end

    // open for a push or a held word, so that no ready term reaches the enable
    wire queue_enable = push | filled[0];
    wire queue_clk;

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gclk        (queue_clk)
    );

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= {DEPTH{1'b0}};
            store <= {WIDTH*DEPTH{1'b0}};
        end else begin
            filled <= shifted_filled | write_slot;
            store <= store_next;
        end
    end

    // checked at the falling edge on the values that the next rising edge samples
    always @(negedge clk) begin
        gate_closed_in_reset: assert (rst_n !== 1'b0 || queue_enable === 1'b0);
    end

endmodule
