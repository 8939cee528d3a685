module seq #(
    parameter CC_LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  core_rst_n,
    input  wire                  scan_en,

    input  wire [CC_LANES-1:0]   lane_ev_valid,
    input  wire [CC_LANES*32-1:0] lane_ev_data,
    output wire [CC_LANES-1:0]   lane_ev_ready,

    input  wire                  sec_ev_valid,
    input  wire [31:0]           sec_ev_data,
    output wire                  sec_ev_ready,

    input  wire                  prot_ev_valid,
    input  wire [31:0]           prot_ev_data,
    output wire                  prot_ev_ready,

    input  wire                  cfg_ev_valid,
    input  wire [31:0]           cfg_ev_data,
    output wire                  cfg_ev_ready,

    output wire                  cmd_valid,
    output wire [31:0]           cmd_data,
    input  wire                  cmd_ready,

    input  wire [14:0]           bist_ctl,
    output wire                  bist_fail
);

    localparam SOURCES = CC_LANES + 3;

    // sources: lanes, section monitor, protection, configuration
    wire [SOURCES-1:0]    request = {cfg_ev_valid, prot_ev_valid, sec_ev_valid, lane_ev_valid};
    wire [SOURCES*32-1:0] words = {cfg_ev_data, prot_ev_data, sec_ev_data, lane_ev_data};

    reg  [SOURCES-1:0]    last_grant;
    wire [SOURCES-1:0]    later = ~((last_grant << 1) - {{(SOURCES - 1){1'b0}}, 1'b1});
    wire [SOURCES-1:0]    later_request = request & later;
    wire [SOURCES-1:0]    candidates = (later_request != {SOURCES{1'b0}}) ? later_request : request;
    wire [SOURCES-1:0]    grant = candidates & (~candidates + {{(SOURCES - 1){1'b0}}, 1'b1});

    reg  [31:0] word_in;
    integer i;

    always @(*) begin
        word_in = 32'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            word_in = word_in | (words[i*32 +: 32] & {32{grant[i]}});
        end
    end

    // queue state
    reg  [8:0]  write_pointer;
    reg  [8:0]  read_pointer;
    reg  [9:0]  stored;
    reg         read_issued;
    reg         capture_valid;
    reg  [31:0] capture;
    wire [31:0] rd_dout;

    // command registers, slot 0 drives the walker
    reg  [31:0] slot0;
    reg  [31:0] slot1;
    reg  [1:0]  fill;

    wire full = stored[9];
    wire accept = |request & ~full;
    wire [1:0] fill_count = {fill[1], fill[0] & ~fill[1]};
    wire [1:0] pending = fill_count + {1'b0, read_issued} + {1'b0, capture_valid};

    // an event skips the memory only when nothing older is stored or on its way out
    wire bypass = accept & (stored == 10'd0) & ~read_issued & ~capture_valid & ~fill[1];
    wire write = accept & ~bypass;
    wire read = (stored != 10'd0) & (pending < 2'd2);
    wire pop = cmd_ready & fill[0];
    wire push = bypass | capture_valid;
    wire [31:0] push_word = capture_valid ? capture : word_in;

    assign lane_ev_ready = grant[CC_LANES-1:0] & {CC_LANES{~full}};
    assign sec_ev_ready = grant[CC_LANES] & ~full;
    assign prot_ev_ready = grant[CC_LANES+1] & ~full;
    assign cfg_ev_ready = grant[CC_LANES+2] & ~full;

    assign cmd_valid = fill[0];
    assign cmd_data = slot0;

    wire hold_clk;
    wire queue_clk;
    wire capture_clk;
    wire command_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= {SOURCES{1'b0}};
            read_issued <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            if (accept) begin
                last_grant <= grant;
            end
            read_issued <= read;
            capture_valid <= read_issued;
        end
    end

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (write | read),
        .test_enable (scan_en),
        .gclk        (queue_clk)
    );

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            read_pointer <= 9'd0;
            stored <= 10'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 9'd1;
            end
            stored <= stored + {9'd0, write} - {9'd0, read};
        end
    end

    // read data register at the macro pins
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 32'd0;
        end else begin
            capture <= rd_dout;
        end
    end

    // cmd_ready is kept out of the enable, so a pop keeps its own condition
    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (push | fill[0]),
        .test_enable (scan_en),
        .gclk        (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0 <= 32'd0;
            slot1 <= 32'd0;
            fill <= 2'b00;
        end else begin
            if (pop & push & fill[1]) begin
                slot0 <= slot1;
                slot1 <= push_word;
            end else if (pop & push) begin
                slot0 <= push_word;
            end else if (pop) begin
                slot0 <= slot1;
                fill <= {1'b0, fill[1]};
            end else if (push & fill[0]) begin
                slot1 <= push_word;
                fill <= 2'b11;
            end else if (push) begin
                slot0 <= push_word;
                fill <= 2'b01;
            end
        end
    end

    wire        bist_en;
    wire        bist_a_men;
    wire        bist_a_wen;
    wire [8:0]  bist_a_addr;
    wire [31:0] bist_a_din;
    wire        bist_b_men;
    wire        bist_b_ren;
    wire [8:0]  bist_b_addr;

    sram_2p_512x32 u_evq_ram (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .wr_men      (write),
        .wr_addr     (write_pointer),
        .wr_din      (word_in),
        .rd_men      (read),
        .rd_addr     (read_pointer),
        .rd_dout     (rd_dout),
        .bist_en     (bist_en),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_b_addr)
    );

    mbist_collar #(
        .WIDTH     (32),
        .ADDR_BITS (9),
        .TWO_PORT  (1)
    ) u_collar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .bist_ctl    (bist_ctl),
        .bist_en     (bist_en),
        .bist_men    (bist_a_men),
        .bist_wen    (bist_a_wen),
        .bist_ren    (),
        .bist_addr   (bist_a_addr),
        .bist_din    (bist_a_din),
        .bist_bm     (),
        .bist_b_men  (bist_b_men),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_b_addr),
        .dout        (rd_dout),
        .fail        (bist_fail)
    );

endmodule
