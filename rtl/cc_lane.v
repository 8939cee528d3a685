module cc_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        rx_valid,
    input  wire [8:0]  rx_word,
    input  wire [15:0] rx_mep,
    input  wire        rx_rdi,
    output reg         rx_ready,

    input  wire        tick,
    output reg         overrun_pulse,
    output reg         mismatch_pulse,

    input  wire        cfg_req_valid,
    input  wire        cfg_req_write,
    input  wire [8:0]  cfg_req_word,
    input  wire [63:0] cfg_req_data,
    output reg         cfg_req_ready,
    output reg         cfg_rsp_valid,
    output wire [63:0] cfg_rsp_data,

    output wire        ev_valid,
    output wire [31:0] ev_data,
    input  wire        ev_ready,

    input  wire [14:0] bist_ctl,
    output wire        bist_fail
);

    localparam OP_SWEEP = 2'd0;
    localparam OP_RX = 2'd1;
    localparam OP_READ = 2'd2;
    localparam OP_WRITE = 2'd3;

    // session word: configuration in 35:0, state {mismatch, rdi, loc} in 58:56 and countdown in 49:40
    function [63:0] session_word;
        input [35:0] config_fields;
        input [12:0] state_fields;
        begin
            session_word = {5'b0, state_fields[12:10], 6'b0, state_fields[9:0], 4'b0, config_fields};
        end
    endfunction

    // receive buffer, two deep so a burst can take every slot it is given
    wire [1:0]  rx_filled;
    wire        rx_held;
    wire [25:0] rx_head;
    wire [8:0]  rx_held_word = rx_head[25:17];
    wire        rx_held_rdi = rx_head[16];
    wire [15:0] rx_held_mep = rx_head[15:0];

    // configuration holding register
    reg        cfg_held;
    reg        cfg_held_write;
    reg [8:0]  cfg_held_word;
    reg [35:0] cfg_held_data;

    // aging sweep
    reg        sweep_active;
    reg [8:0]  sweep_word;
    reg        tick_held;
    reg [2:0]  sweep_wait;

    // pipeline: issue, capture, update, write
    reg        capture_valid;
    reg [1:0]  capture_op;
    reg [8:0]  capture_word;
    reg [16:0] capture_arg;

    reg        update_valid;
    reg [1:0]  update_op;
    reg [8:0]  update_word;
    reg [16:0] update_arg;
    reg        update_hit;
    reg [35:0] read_config;
    reg [12:0] read_state;

    reg        write_valid;
    reg [8:0]  write_word;
    reg [35:0] write_config;
    reg [12:0] write_state;
    reg        write_config_mask;
    reg        write_state_mask;

    reg [35:0] written_config;
    reg [12:0] written_state;
    reg        written_config_mask;
    reg        written_state_mask;

    wire [3:0] event_filled;
    wire       event_head_valid;
    wire [11:0] event_head;

    // arbitration
    // reads never issue in consecutive cycles, so reads and writes alternate and sweeps follow each other without a gap
    wire sweep_forced = sweep_active && (sweep_wait == 3'd7);
    wire event_room = update_valid ? !event_filled[2] : !event_filled[3];
    wire slot_free = !write_valid && !capture_valid && event_room;

    wire grant_cfg = slot_free && cfg_held && !sweep_forced;
    wire grant_rx = slot_free && rx_held && !cfg_held && !sweep_forced;
    wire grant_sweep = slot_free && sweep_active && (sweep_forced || (!cfg_held && !rx_held));
    wire grant_any = grant_cfg || grant_rx || grant_sweep;

    reg [1:0]  issue_op;
    reg [8:0]  issue_word;
    wire [16:0] issue_arg = {rx_held_rdi, rx_held_mep};

    always @(*) begin
        if (grant_sweep) begin
            issue_op = OP_SWEEP;
            issue_word = sweep_word;
        end else if (grant_cfg) begin
            issue_op = cfg_held_write ? OP_WRITE : OP_READ;
            issue_word = cfg_held_word;
        end else begin
            issue_op = OP_RX;
            issue_word = rx_held_word;
        end
    end

    // receive and configuration intake
    wire rx_take = rx_valid && rx_ready;
    wire rx_full_next = rx_filled[1] ? !grant_rx : (rx_filled[0] && rx_take && !grant_rx);

    // one request at a time, so its data stays here until the response
    wire cfg_take = cfg_req_valid && cfg_req_ready;
    wire cfg_held_next = cfg_take || (cfg_held && !grant_cfg);
    wire respond = update_valid && (update_op == OP_READ || update_op == OP_WRITE);
    reg  cfg_busy;

    // registers that load in every cycle stop while the lane is held in reset
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready <= 1'b0;
            cfg_held <= 1'b0;
            cfg_busy <= 1'b0;
            cfg_req_ready <= 1'b0;
        end else begin
            rx_ready <= !rx_full_next;
            cfg_held <= cfg_held_next;
            cfg_busy <= cfg_take || (cfg_busy && !respond);
            cfg_req_ready <= !(cfg_take || (cfg_busy && !respond));
        end
    end

    cc_queue #(
        .WIDTH (26),
        .DEPTH (2)
    ) u_receive (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (rx_take),
        .push_data  ({rx_word, rx_rdi, rx_mep}),
        .pop        (grant_rx),
        .head_valid (rx_held),
        .head_data  (rx_head),
        .filled     (rx_filled)
    );

    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (cfg_take),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_held_write <= 1'b0;
            cfg_held_word <= 9'd0;
            cfg_held_data <= 36'd0;
        end else begin
            cfg_held_write <= cfg_req_write;
            cfg_held_word <= cfg_req_word;
            cfg_held_data <= cfg_req_data[35:0];
        end
    end

    // sweep pointer and tick hold
    wire sweep_last = grant_sweep && (sweep_word == 9'd511);
    wire sweep_start = (!sweep_active && tick) || (sweep_last && (tick_held || tick));

    // a tick starts the sweep from idle, and a held tick restarts it on the edge of its last grant
    wire sweep_enable = sweep_active | tick;
    wire sweep_clk;

    clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep_enable),
        .test_enable (scan_en),
        .gclk        (sweep_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            overrun_pulse <= 1'b0;
        else
            overrun_pulse <= tick && sweep_active;
    end

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_word <= 9'd0;
            tick_held <= 1'b0;
        end else begin
            if (sweep_start) begin
                sweep_active <= 1'b1;
                sweep_word <= 9'd0;
            end else if (sweep_last) begin
                sweep_active <= 1'b0;
            end else if (grant_sweep) begin
                sweep_word <= sweep_word + 9'd1;
            end
            if (sweep_last)
                tick_held <= 1'b0;
            else if (tick && sweep_active)
                tick_held <= 1'b1;
        end
    end

    // one grant in eight goes to the sweep while it runs, the first of them as the sweep starts,
    // so that 512 words under full receive load end 16 cycles before an 8,192-cycle tick
    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n)
            sweep_wait <= 3'd7;
        else if (!sweep_active)
            sweep_wait <= 3'd7;
        else if (grant_sweep)
            sweep_wait <= 3'd0;
        else if (grant_cfg || grant_rx)
            sweep_wait <= sweep_wait + 3'd1;
    end

    // bank port
    wire [63:0] bank_dout;
    wire        bank_men = write_valid || grant_any;
    wire        bank_wen = write_valid;
    wire        bank_ren = !write_valid && grant_any;
    wire [8:0]  bank_addr = write_valid ? write_word : issue_word;
    wire [63:0] bank_din = session_word(write_config, write_state);
    wire [63:0] bank_bm = session_word({36{write_config_mask}}, {13{write_state_mask}});

    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire [63:0] bist_din;
    wire [63:0] bist_bm;

    sram_sp_512x64 u_bank (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (bank_men),
        .wen       (bank_wen),
        .ren       (bank_ren),
        .addr      (bank_addr),
        .din       (bank_din),
        .bm        (bank_bm),
        .dout      (bank_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    mbist_collar #(
        .WIDTH     (64),
        .ADDR_BITS (9),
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
        .dout        (bank_dout),
        .fail        (bist_fail)
    );

    // capture stage
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (grant_any),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= grant_any;
    end

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_op <= OP_SWEEP;
            capture_word <= 9'd0;
            capture_arg <= 17'd0;
        end else begin
            capture_op <= issue_op;
            capture_word <= issue_word;
            capture_arg <= issue_arg;
        end
    end

    // read data is taken at the macro pins with no logic in front, and is held outside a valid capture
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_config <= 36'd0;
            read_state <= 13'd0;
        end else begin
            read_config <= bank_dout[35:0];
            read_state <= {bank_dout[58:56], bank_dout[49:40]};
        end
    end

    // a read misses only the write made in the cycle after it, which is kept for its update
    wire update_writes = update_valid && (update_op != OP_READ);

    wire update_clk;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gclk        (update_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_hit <= 1'b0;
        end else begin
            update_valid <= capture_valid;
            update_hit <= capture_valid && write_valid && (capture_word == write_word);
        end
    end

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_op <= OP_SWEEP;
            update_word <= 9'd0;
            update_arg <= 17'd0;
        end else begin
            update_op <= capture_op;
            update_word <= capture_word;
            update_arg <= capture_arg;
        end
    end

    // forwarding under the write's mask
    wire [35:0] old_config = (update_hit && written_config_mask) ? written_config : read_config;
    wire [12:0] old_state = (update_hit && written_state_mask) ? written_state : read_state;

    wire [15:0] old_mep = old_config[15:0];
    wire [7:0]  old_interval = old_config[23:16];
    wire        old_enable = old_config[24];
    wire        old_level = old_config[25];
    wire [9:0]  old_entity = old_config[35:26];
    wire [9:0]  old_countdown = old_state[9:0];
    wire        old_loc = old_state[10];
    wire        old_rdi = old_state[11];
    wire        old_mismatch = old_state[12];

    wire        op_write = update_op == OP_WRITE;

    // countdown reload, an interval of 0 acts as 1
    wire [7:0]  reload_interval = op_write ? cfg_held_data[23:16] : old_interval;
    wire [9:0]  reload = (reload_interval == 8'd0) ? 10'd3 : ({1'b0, reload_interval, 1'b0} + {2'b0, reload_interval});

    wire        restart = (cfg_held_data[35:24] != old_config[35:24]);
    wire        mep_match = (update_arg[15:0] == old_mep);
    wire        expire = (old_countdown <= 10'd1);

    reg [35:0]  new_config;
    reg [9:0]   new_countdown;
    reg         new_loc;
    reg         new_rdi;
    reg         new_mismatch;
    reg         new_restart;
    reg         raise_event;
    reg         event_defect;
    reg         raise_mismatch;

    always @(*) begin
        new_config = old_config;
        new_countdown = old_countdown;
        new_loc = old_loc;
        new_rdi = old_rdi;
        new_mismatch = old_mismatch;
        new_restart = 1'b0;
        raise_event = 1'b0;
        event_defect = 1'b0;
        raise_mismatch = 1'b0;
        case (update_op)
            OP_RX: begin
                if (old_enable && mep_match) begin
                    new_countdown = reload;
                    new_rdi = update_arg[16];
                    new_mismatch = 1'b0;
                    new_loc = 1'b0;
                    raise_event = old_loc;
                end else if (old_enable) begin
                    new_mismatch = 1'b1;
                    raise_mismatch = 1'b1;
                end
            end
            OP_SWEEP: begin
                if (old_enable && !old_loc) begin
                    if (expire) begin
                        new_countdown = 10'd0;
                        new_loc = 1'b1;
                        raise_event = 1'b1;
                        event_defect = 1'b1;
                    end else begin
                        new_countdown = old_countdown - 10'd1;
                    end
                end
            end
            OP_WRITE: begin
                new_config = cfg_held_data;
                if (restart) begin
                    new_restart = 1'b1;
                    new_countdown = reload;
                    new_loc = 1'b0;
                    new_rdi = 1'b0;
                    new_mismatch = 1'b0;
                    raise_event = old_enable && old_loc;
                end
            end
            default: begin
            end
        endcase
    end

    wire [12:0] new_state = {new_mismatch, new_rdi, new_loc, new_countdown};

    // write stage, then one more cycle for the update that missed it
    wire write_clk;
    wire written_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= update_writes;
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (update_writes),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 9'd0;
            write_config <= 36'd0;
            write_state <= 13'd0;
            write_config_mask <= 1'b0;
            write_state_mask <= 1'b0;
        end else begin
            write_word <= update_word;
            write_config <= new_config;
            write_state <= new_state;
            write_config_mask <= op_write;
            write_state_mask <= !op_write || new_restart;
        end
    end

    // update_hit needs write_valid, so the copy is clocked at every edge that can set the hit
    clock_gate u_written_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gclk        (written_clk)
    );

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_config <= 36'd0;
            written_state <= 13'd0;
            written_config_mask <= 1'b0;
            written_state_mask <= 1'b0;
        end else begin
            written_config <= write_config;
            written_state <= write_state;
            written_config_mask <= write_config_mask;
            written_state_mask <= write_state_mask;
        end
    end

    // configuration response carries the word after the operation
    reg [35:0] response_config;
    reg [12:0] response_state;
    wire       response_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            mismatch_pulse <= 1'b0;
        end else begin
            cfg_rsp_valid <= respond;
            mismatch_pulse <= update_valid && raise_mismatch;
        end
    end

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (respond),
        .test_enable (scan_en),
        .gclk        (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_config <= 36'd0;
            response_state <= 13'd0;
        end else begin
            response_config <= new_config;
            response_state <= new_state;
        end
    end

    assign cfg_rsp_data = session_word(response_config, response_state);

    // own-defect events
    wire event_push = update_valid && raise_event;
    wire event_pop = event_head_valid && ev_ready;

    cc_queue #(
        .WIDTH (12),
        .DEPTH (4)
    ) u_events (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (event_push),
        .push_data  ({old_level, event_defect, old_entity}),
        .pop        (event_pop),
        .head_valid (event_head_valid),
        .head_data  (event_head),
        .filled     (event_filled)
    );

    assign ev_valid = event_head_valid;
    assign ev_data = {4'd1, event_head[11] ? 2'd2 : 2'd1, event_head[10], 15'd0, event_head[9:0]};

    // gates closed in reset, and a held tick restarts the sweep on the edge of its last grant, checked at the
    // falling edge on the values that the next rising edge samples
    wire gate_enables = cfg_take | sweep_enable | grant_any | capture_valid | update_writes | write_valid | respond;
    reg  held_restart;

    always @(negedge clk) begin
        gates_closed_in_reset: assert (rst_n !== 1'b0 || gate_enables === 1'b0);
        held_tick_restart: assert (held_restart !== 1'b1 || rst_n !== 1'b1 || (sweep_active && sweep_word == 9'd0));
        held_restart <= sweep_last && (tick_held || tick);
    end

endmodule
