module walker_port #(
    parameter ADDR_BITS = 9,
    parameter [63:0] STATE_MASK = 64'h0F00_0000_0000_0000
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 core_rst_n,
    input  wire                 hold_clk,
    input  wire                 scan_en,

    input  wire                 read,
    input  wire                 config_write,
    input  wire [ADDR_BITS-1:0] access_addr,
    input  wire [63:0]          config_data,
    input  wire [63:0]          config_mask,

    input  wire                 load,
    input  wire [ADDR_BITS-1:0] load_addr,
    input  wire [3:0]           load_state,

    output reg                  buffer_valid,
    output reg  [ADDR_BITS-1:0] buffer_addr,
    output reg  [3:0]           buffer_state,

    output wire [63:0]          dout,

    input  wire [14:0]          bist_ctl,
    output wire                 bist_fail
);

    wire                 drain;
    wire                 men;
    wire                 wen;
    wire [ADDR_BITS-1:0] addr;
    wire [63:0]          din;
    wire [63:0]          bm;

    wire                 bist_en;
    wire                 bist_men;
    wire                 bist_wen;
    wire                 bist_ren;
    wire [ADDR_BITS-1:0] bist_addr;
    wire [63:0]          bist_din;
    wire [63:0]          bist_bm;

    // write buffer drains in every cycle the walker leaves the macro free
    assign drain = buffer_valid & ~read & ~config_write;

    assign men = read | config_write | drain;
    assign wen = config_write | drain;
    assign addr = (read | config_write) ? access_addr : buffer_addr;
    assign din = config_write ? config_data : {4'b0000, buffer_state, 56'd0};
    assign bm = config_write ? config_mask : STATE_MASK;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else if (load) begin
            buffer_valid <= 1'b1;
        end else if (drain) begin
            buffer_valid <= 1'b0;
        end
    end

    // the buffer keeps its address and state after draining, so the update stage can still forward them
    wire buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_addr <= {ADDR_BITS{1'b0}};
            buffer_state <= 4'd0;
        end else begin
            buffer_addr <= load_addr;
            buffer_state <= load_state;
        end
    end

    generate
        if (ADDR_BITS == 6) begin : g_section
            sram_sp_64x64 u_ram (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .men       (men),
                .wen       (wen),
                .ren       (read),
                .addr      (addr),
                .din       (din),
                .bm        (bm),
                .dout      (dout),
                .bist_en   (bist_en),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );
        end else begin : g_entry
            sram_sp_512x64 u_ram (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .men       (men),
                .wen       (wen),
                .ren       (read),
                .addr      (addr),
                .din       (din),
                .bm        (bm),
                .dout      (dout),
                .bist_en   (bist_en),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );
        end
    endgenerate

    mbist_collar #(
        .WIDTH     (64),
        .ADDR_BITS (ADDR_BITS),
        .TWO_PORT  (0)
    ) u_collar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .bist_ctl    (bist_ctl),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .bist_bm     (bist_bm),
        .bist_b_men  (),
        .bist_b_ren  (),
        .bist_b_addr (),
        .dout        (dout),
        .fail        (bist_fail)
    );

endmodule
