module walker_fifo #(
    parameter WIDTH = 16,
    parameter DEPTH = 8,
    parameter POINTER_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  hold_clk,
    input  wire                  scan_en,
    input  wire                  store_enable,

    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,

    output wire                  out_valid,
    output wire [WIDTH-1:0]      out_data,
    output wire [POINTER_BITS:0] free
);

    wire [WIDTH*DEPTH-1:0]  words;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS:0]   count;

    wire empty;
    wire pass_through;
    wire stored_push;
    wire stored_pop;

    assign empty = (count == 0);
    assign free = DEPTH[POINTER_BITS:0] - count;

    // an empty queue hands the incoming word straight to its reader
    assign out_valid = ~empty | push;
    assign out_data = empty ? push_data : words[read_pointer*WIDTH +: WIDTH];

    assign pass_through = empty & push & pop;
    assign stored_push = push & ~pass_through;
    assign stored_pop = pop & ~empty;

    // one gate an entry, because the queue takes a word in most cycles of a pass
    genvar i;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] word;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (store_enable & (write_pointer == i)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= {WIDTH{1'b0}};
                end else if (stored_push & (write_pointer == i)) begin
                    word <= push_data;
                end
            end

            assign words[i*WIDTH +: WIDTH] = word;
        end
    endgenerate

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (stored_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (stored_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {{POINTER_BITS{1'b0}}, stored_push} - {{POINTER_BITS{1'b0}}, stored_pop};
        end
    end

endmodule
