module walker_fifo #(
    parameter WIDTH = 16,
    parameter DEPTH = 8,
    parameter POINTER_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,

    output wire                  out_valid,
    output wire [WIDTH-1:0]      out_data,
    output wire [POINTER_BITS:0] free
);

    reg [WIDTH-1:0]        store [0:DEPTH-1];
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS:0]   count;

    wire empty;
    wire pass_through;
    wire stored_push;
    wire stored_pop;

    integer i;

    assign empty = (count == 0);
    assign free = DEPTH[POINTER_BITS:0] - count;

    // an empty queue hands the incoming word straight to its reader
    assign out_valid = ~empty | push;
    assign out_data = empty ? push_data : store[read_pointer];

    assign pass_through = empty & push & pop;
    assign stored_push = push & ~pass_through;
    assign stored_pop = pop & ~empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                store[i] <= {WIDTH{1'b0}};
            end
            read_pointer <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (stored_push) begin
                store[write_pointer] <= push_data;
                write_pointer <= write_pointer + 1'b1;
            end
            if (stored_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {{POINTER_BITS{1'b0}}, stored_push} - {{POINTER_BITS{1'b0}}, stored_pop};
        end
    end

endmodule
