module act (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        act_push_valid,
    input  wire [31:0] act_push_data,
    input  wire        acf_push_valid,
    input  wire [31:0] acf_push_data,
    output reg  [8:0]  act_space,
    output reg  [8:0]  acf_space,

    output wire        act_valid,
    output wire [31:0] act_data,
    input  wire        act_ready,
    output wire        acf_valid,
    output wire [31:0] acf_data,
    input  wire        acf_ready,

    input  wire [14:0] bist_ctl,
    output wire        bist_fail
);

    // region 0 holds action words, region 1 ac-fault words
    reg  [7:0]  act_write_pointer;
    reg  [7:0]  act_read_pointer;
    reg  [7:0]  acf_write_pointer;
    reg  [7:0]  acf_read_pointer;

    reg         read_issued;
    reg         read_region;
    reg         capture_valid;
    reg         capture_region;
    reg  [31:0] capture;
    reg         turn_acf;
    wire [31:0] rd_dout;

    // output queues, slot 0 drives the port
    reg  [31:0] act_slot0;
    reg  [31:0] act_slot1;
    reg  [1:0]  act_fill;
    reg  [31:0] acf_slot0;
    reg  [31:0] acf_slot1;
    reg  [1:0]  acf_fill;

    wire act_stored = (act_space != 9'd256);
    wire acf_stored = (acf_space != 9'd256);
    wire act_in_flight = (read_issued & ~read_region) | (capture_valid & ~capture_region);
    wire acf_in_flight = (read_issued & read_region) | (capture_valid & capture_region);

    wire [2:0] act_pending = {2'd0, act_fill[0]} + {2'd0, act_fill[1]} + {2'd0, read_issued & ~read_region} + {2'd0, capture_valid & ~capture_region};
    wire [2:0] acf_pending = {2'd0, acf_fill[0]} + {2'd0, acf_fill[1]} + {2'd0, read_issued & read_region} + {2'd0, capture_valid & capture_region};

    // the walker pushes at most one word a cycle, so one write port serves both regions
    wire act_bypass = act_push_valid & ~act_stored & ~act_in_flight & ~act_fill[1];
    wire acf_bypass = acf_push_valid & ~acf_stored & ~acf_in_flight & ~acf_fill[1];
    wire act_write = act_push_valid & ~act_bypass;
    wire acf_write = acf_push_valid & ~acf_bypass;
    wire write = act_write | acf_write;
    wire [8:0] write_addr = acf_write ? {1'b1, acf_write_pointer} : {1'b0, act_write_pointer};
    wire [31:0] write_word = acf_write ? acf_push_data : act_push_data;

    wire act_read_ok = act_stored & (act_pending < 3'd2);
    wire acf_read_ok = acf_stored & (acf_pending < 3'd2);
    wire read_acf = acf_read_ok & (~act_read_ok | turn_acf);
    wire read_act = act_read_ok & ~read_acf;
    wire read = read_act | read_acf;
    wire [8:0] read_addr = read_acf ? {1'b1, acf_read_pointer} : {1'b0, act_read_pointer};

    wire act_pop = act_valid & act_ready;
    wire acf_pop = acf_valid & acf_ready;
    wire act_push = act_bypass | (capture_valid & ~capture_region);
    wire acf_push = acf_bypass | (capture_valid & capture_region);
    wire [31:0] act_push_word = (capture_valid & ~capture_region) ? capture : act_push_data;
    wire [31:0] acf_push_word = (capture_valid & capture_region) ? capture : acf_push_data;

    assign act_valid = act_fill[0];
    assign act_data = act_slot0;
    assign acf_valid = acf_fill[0];
    assign acf_data = acf_slot0;

    wire hold_clk;
    wire pointer_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (write | read),
        .test_enable (scan_en),
        .gclk        (pointer_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_region <= 1'b0;
            capture_valid <= 1'b0;
            capture_region <= 1'b0;
            turn_acf <= 1'b0;
        end else begin
            read_issued <= read;
            read_region <= read_acf;
            capture_valid <= read_issued;
            capture_region <= read_region;
            if (read) begin
                turn_acf <= read_act;
            end
        end
    end

    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            act_write_pointer <= 8'd0;
            act_read_pointer <= 8'd0;
            acf_write_pointer <= 8'd0;
            acf_read_pointer <= 8'd0;
            act_space <= 9'd256;
            acf_space <= 9'd256;
        end else begin
            if (act_write) begin
                act_write_pointer <= act_write_pointer + 8'd1;
            end
            if (acf_write) begin
                acf_write_pointer <= acf_write_pointer + 8'd1;
            end
            if (read_act) begin
                act_read_pointer <= act_read_pointer + 8'd1;
            end
            if (read_acf) begin
                acf_read_pointer <= acf_read_pointer + 8'd1;
            end
            act_space <= act_space - {8'd0, act_write} + {8'd0, read_act};
            acf_space <= acf_space - {8'd0, acf_write} + {8'd0, read_acf};
        end
    end

    // read data register at the macro pins
    wire capture_clk;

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

    wire act_output_clk;
    wire acf_output_clk;

    clock_gate u_act_output_gate (
        .clk         (clk),
        .enable      (act_push | act_fill[0]),
        .test_enable (scan_en),
        .gclk        (act_output_clk)
    );

    clock_gate u_acf_output_gate (
        .clk         (clk),
        .enable      (acf_push | acf_fill[0]),
        .test_enable (scan_en),
        .gclk        (acf_output_clk)
    );

    always @(posedge act_output_clk or negedge rst_n) begin
        if (!rst_n) begin
            act_slot0 <= 32'd0;
            act_slot1 <= 32'd0;
            act_fill <= 2'b00;
        end else begin
            if (act_pop & act_push & act_fill[1]) begin
                act_slot0 <= act_slot1;
                act_slot1 <= act_push_word;
            end else if (act_pop & act_push) begin
                act_slot0 <= act_push_word;
            end else if (act_pop) begin
                act_slot0 <= act_slot1;
                act_fill <= {1'b0, act_fill[1]};
            end else if (act_push & act_fill[0]) begin
                act_slot1 <= act_push_word;
                act_fill <= 2'b11;
            end else if (act_push) begin
                act_slot0 <= act_push_word;
                act_fill <= 2'b01;
            end
        end
    end

    always @(posedge acf_output_clk or negedge rst_n) begin
        if (!rst_n) begin
            acf_slot0 <= 32'd0;
            acf_slot1 <= 32'd0;
            acf_fill <= 2'b00;
        end else begin
            if (acf_pop & acf_push & acf_fill[1]) begin
                acf_slot0 <= acf_slot1;
                acf_slot1 <= acf_push_word;
            end else if (acf_pop & acf_push) begin
                acf_slot0 <= acf_push_word;
            end else if (acf_pop) begin
                acf_slot0 <= acf_slot1;
                acf_fill <= {1'b0, acf_fill[1]};
            end else if (acf_push & acf_fill[0]) begin
                acf_slot1 <= acf_push_word;
                acf_fill <= 2'b11;
            end else if (acf_push) begin
                acf_slot0 <= acf_push_word;
                acf_fill <= 2'b01;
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

    sram_2p_512x32 u_actq_ram (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .wr_men      (write),
        .wr_addr     (write_addr),
        .wr_din      (write_word),
        .rd_men      (read),
        .rd_addr     (read_addr),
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
