module prot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         sf_valid,
    input  wire [7:0]   sf_group,
    input  wire         sf_role,
    input  wire         sf_value,
    output wire [255:0] client_defect,
    output wire [255:0] group_enable,

    input  wire         tick,
    output reg          overrun_pulse,

    output wire         ev_valid,
    output wire [31:0]  ev_data,
    input  wire         ev_ready,

    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [7:0]   cfg_req_word,
    input  wire [47:0]  cfg_req_data,
    output reg          cfg_req_ready,
    output reg          cfg_rsp_valid,
    output reg  [47:0]  cfg_rsp_data,

    output wire         cmd_valid,
    output wire [31:0]  cmd_data,
    input  wire         cmd_ready,

    input  wire [14:0]  bist_ctl,
    output wire         bist_fail
);

    localparam OP_SWEEP = 2'd0;
    localparam OP_EVAL = 2'd1;
    localparam OP_READ = 2'd2;
    localparam OP_WRITE = 2'd3;

    localparam PHASE_IDLE = 2'd0;
    localparam PHASE_HOLD_OFF = 2'd1;
    localparam PHASE_WTR = 2'd2;

    localparam REASON_SF = 2'd0;
    localparam REASON_WTR = 2'd1;
    localparam REASON_PROTECTION = 2'd2;
    localparam REASON_DISABLED = 2'd3;

    // registers that load in every cycle
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    // signal-fail bits, one pair per group, gated by chunk of sixteen groups
    wire [255:0] sf_working;
    wire [255:0] sf_protection;

    genvar chunk;

    generate
        for (chunk = 0; chunk < 16; chunk = chunk + 1) begin : g_sf
            wire       sf_clk;
            reg [15:0] working;
            reg [15:0] protection;

            clock_gate u_sf_gate (
                .clk         (clk),
                .enable      (sf_valid && sf_group[7:4] == chunk),
                .test_enable (scan_en),
                .gclk        (sf_clk)
            );

            always @(posedge sf_clk or negedge rst_n) begin
                if (!rst_n) begin
                    working <= 16'd0;
                    protection <= 16'd0;
                end else if (sf_role) begin
                    protection[sf_group[3:0]] <= sf_value;
                end else begin
                    working[sf_group[3:0]] <= sf_value;
                end
            end

            assign sf_working[chunk*16 +: 16] = working;
            assign sf_protection[chunk*16 +: 16] = protection;
        end
    endgenerate

    // configuration holding register
    reg        cfg_held;
    reg        cfg_held_write;
    reg [7:0]  cfg_held_word;
    reg [36:0] cfg_held_data;

    // timer sweep
    reg        sweep_active;
    reg [7:0]  sweep_word;
    reg        tick_held;

    // pipeline: issue, capture, update, write
    reg        capture_valid;
    reg [1:0]  capture_op;
    reg [7:0]  capture_word;

    reg        update_valid;
    reg [1:0]  update_op;
    reg [7:0]  update_word;
    reg        update_hit;
    reg        update_sf_working;
    reg        update_sf_protection;
    reg        update_client;
    reg [47:0] read_data;

    reg        write_valid;
    reg [7:0]  write_word;
    reg [47:0] write_data;
    reg        write_config_mask;
    reg        write_state_mask;
    reg        write_client;
    reg        write_event;
    reg        write_command;
    reg [1:0]  write_reason;

    reg [47:0] written_data;
    reg        written_config_mask;
    reg        written_state_mask;
    reg        written_client;

    wire       pick_valid;
    wire [7:0] pick_group;
    wire [3:0] event_filled;
    wire [3:0] command_filled;

    // arbitration: configuration, then marked groups, then the sweep
    // reads never issue in consecutive cycles, so reads and writes alternate and sweeps follow each other without a gap
    wire queue_room = update_valid ? (!event_filled[2] && !command_filled[2]) : (!event_filled[3] && !command_filled[3]);
    wire slot_free = !write_valid && !capture_valid && queue_room;

    wire grant_cfg = slot_free && cfg_held;
    wire grant_pick = slot_free && !cfg_held && pick_valid;
    wire grant_sweep = slot_free && !cfg_held && !pick_valid && sweep_active;
    wire grant_any = grant_cfg || grant_pick || grant_sweep;

    reg [1:0] issue_op;
    reg [7:0] issue_word;

    always @(*) begin
        if (grant_cfg) begin
            issue_op = cfg_held_write ? OP_WRITE : OP_READ;
            issue_word = cfg_held_word;
        end else if (grant_pick) begin
            issue_op = OP_EVAL;
            issue_word = pick_group;
        end else begin
            issue_op = OP_SWEEP;
            issue_word = sweep_word;
        end
    end

    // one request at a time, so its data stays here until the response
    wire cfg_take = cfg_req_valid && cfg_req_ready;
    wire cfg_held_next = cfg_take || (cfg_held && !grant_cfg);
    wire respond = update_valid && (update_op == OP_READ || update_op == OP_WRITE);
    reg  cfg_busy;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_held <= 1'b0;
            cfg_busy <= 1'b0;
            cfg_req_ready <= 1'b0;
        end else begin
            cfg_held <= cfg_held_next;
            cfg_busy <= cfg_take || (cfg_busy && !respond);
            cfg_req_ready <= !(cfg_take || (cfg_busy && !respond));
        end
    end

    wire cfg_held_clk;

    clock_gate u_cfg_held_gate (
        .clk         (clk),
        .enable      (cfg_take),
        .test_enable (scan_en),
        .gclk        (cfg_held_clk)
    );

    always @(posedge cfg_held_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_held_write <= 1'b0;
            cfg_held_word <= 8'd0;
            cfg_held_data <= 37'd0;
        end else begin
            cfg_held_write <= cfg_req_write;
            cfg_held_word <= cfg_req_word;
            cfg_held_data <= cfg_req_data[36:0];
        end
    end

    // sweep pointer and tick hold
    wire sweep_last = grant_sweep && (sweep_word == 8'd255);
    wire sweep_start = (!sweep_active && tick) || (sweep_last && (tick_held || tick));

    wire sweep_enable = sweep_active || tick;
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
            sweep_word <= 8'd0;
            tick_held <= 1'b0;
        end else begin
            if (sweep_start) begin
                sweep_active <= 1'b1;
                sweep_word <= 8'd0;
            end else if (sweep_last) begin
                sweep_active <= 1'b0;
            end else if (grant_sweep) begin
                sweep_word <= sweep_word + 8'd1;
            end
            if (sweep_last)
                tick_held <= 1'b0;
            else if (tick && sweep_active)
                tick_held <= 1'b1;
        end
    end

    // a held tick restarts the sweep at the edge of the last grant, through an open gate
    always @(posedge clk) begin
        held_tick_restart: assert (rst_n !== 1'b1 || (sweep_last && (tick_held || tick)) !== 1'b1 || (sweep_start && sweep_enable) === 1'b1);
    end

    // marked groups
    wire update_marks;

    prot_pick u_pick (
        .clk          (clk),
        .hold_clk     (hold_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .walker_mark  (sf_valid),
        .walker_group (sf_group),
        .config_mark  (update_marks),
        .config_group (update_word),
        .take         (grant_pick),
        .pick_valid   (pick_valid),
        .pick_group   (pick_group)
    );

    // table port
    wire [47:0] table_dout;
    wire        table_men = write_valid || grant_any;
    wire        table_wen = write_valid;
    wire        table_ren = !write_valid && grant_any;
    wire [7:0]  table_addr = write_valid ? write_word : issue_word;
    wire [47:0] table_bm = {{11{write_state_mask}}, {37{write_config_mask}}};

    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire [47:0] bist_din;
    wire [47:0] bist_bm;

    sram_sp_256x48 u_table (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (table_men),
        .wen       (table_wen),
        .ren       (table_ren),
        .addr      (table_addr),
        .din       (write_data),
        .bm        (table_bm),
        .dout      (table_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    mbist_collar #(
        .WIDTH     (48),
        .ADDR_BITS (8),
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
        .dout        (table_dout),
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
            capture_word <= 8'd0;
        end else begin
            capture_op <= issue_op;
            capture_word <= issue_word;
        end
    end

    // read data is taken at the macro pins with no logic in front
    wire read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gclk        (read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 48'd0;
        else
            read_data <= table_dout;
    end

    // the signal-fail bits are taken as they stand in the update cycle, and a later change marks the group again
    wire update_writes = update_valid && (update_op != OP_READ);
    wire sf_same_group = sf_valid && (sf_group == capture_word);
    wire sf_working_now = (sf_same_group && !sf_role) ? sf_value : sf_working[capture_word];
    wire sf_protection_now = (sf_same_group && sf_role) ? sf_value : sf_protection[capture_word];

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
            update_word <= 8'd0;
            update_sf_working <= 1'b0;
            update_sf_protection <= 1'b0;
            update_client <= 1'b0;
        end else begin
            update_op <= capture_op;
            update_word <= capture_word;
            update_sf_working <= sf_working_now;
            update_sf_protection <= sf_protection_now;
            update_client <= client_defect[capture_word];
        end
    end

    // a read misses only the write made in the cycle after it, taken under its mask
    wire [47:0] old_word;

    assign old_word[36:0] = (update_hit && written_config_mask) ? written_data[36:0] : read_data[36:0];
    assign old_word[47:37] = (update_hit && written_state_mask) ? written_data[47:37] : read_data[47:37];

    wire [7:0] old_hold_off = old_word[27:20];
    wire [7:0] old_wtr = old_word[35:28];
    wire       old_enable = old_word[36];
    wire       old_selected = old_word[37];
    wire [1:0] old_phase = old_word[39:38];
    wire [7:0] old_timer = old_word[47:40];

    // the client bit of that write reached the array at the edge of the sample
    wire old_client = update_hit ? written_client : update_client;

    wire working_fails = update_sf_working;
    wire protection_fails = update_sf_protection;
    wire switch_condition = working_fails && !protection_fails;
    wire tick_now = update_op == OP_SWEEP;
    wire timer_expired = old_timer <= 8'd1;
    wire [7:0] timer_less = old_timer - 8'd1;
    wire       non_revertive = old_wtr == 8'd255;

    reg [36:0] new_config;
    reg        new_selected;
    reg [1:0]  new_phase;
    reg [7:0]  new_timer;
    reg        new_reset;
    reg        send_command;
    reg [1:0]  command_reason;

    always @(*) begin
        new_config = old_word[36:0];
        new_selected = old_selected;
        new_phase = old_phase;
        new_timer = old_timer;
        new_reset = 1'b0;
        send_command = 1'b0;
        command_reason = REASON_SF;
        if (update_op == OP_WRITE) begin
            new_config = cfg_held_data;
            if (cfg_held_data[36] != old_enable) begin
                new_reset = 1'b1;
                new_selected = 1'b0;
                new_phase = PHASE_IDLE;
                new_timer = 8'd0;
            end
        end else if (update_op != OP_READ && old_enable) begin
            if (!old_selected) begin
                if (old_phase == PHASE_HOLD_OFF) begin
                    if (!switch_condition) begin
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                    end else if (tick_now && timer_expired) begin
                        new_selected = 1'b1;
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                        send_command = 1'b1;
                    end else if (tick_now) begin
                        new_timer = timer_less;
                    end
                end else if (switch_condition) begin
                    if (old_hold_off == 8'd0) begin
                        new_selected = 1'b1;
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                        send_command = 1'b1;
                    end else begin
                        new_phase = PHASE_HOLD_OFF;
                        new_timer = old_hold_off;
                    end
                end else begin
                    new_phase = PHASE_IDLE;
                    new_timer = 8'd0;
                end
            end else begin
                // a failed protection path reverts at once, in wait-to-restore as in idle
                if (old_phase == PHASE_WTR) begin
                    if (working_fails) begin
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                    end else if (protection_fails) begin
                        new_selected = 1'b0;
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                        send_command = 1'b1;
                        command_reason = REASON_PROTECTION;
                    end else if (non_revertive) begin
                        // made non-revertive in wait-to-restore, so stay on protection
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                    end else if (tick_now && timer_expired) begin
                        new_selected = 1'b0;
                        new_phase = PHASE_IDLE;
                        new_timer = 8'd0;
                        send_command = 1'b1;
                        command_reason = REASON_WTR;
                    end else if (tick_now) begin
                        new_timer = timer_less;
                    end
                end else if (!working_fails && protection_fails) begin
                    new_selected = 1'b0;
                    new_phase = PHASE_IDLE;
                    new_timer = 8'd0;
                    send_command = 1'b1;
                    command_reason = REASON_PROTECTION;
                end else if (!working_fails && non_revertive) begin
                    new_phase = PHASE_IDLE;
                    new_timer = 8'd0;
                end else if (!working_fails && old_wtr == 8'd0) begin
                    // a wait-to-restore time of 0 reverts without waiting for a tick
                    new_selected = 1'b0;
                    new_phase = PHASE_IDLE;
                    new_timer = 8'd0;
                    send_command = 1'b1;
                    command_reason = REASON_WTR;
                end else if (!working_fails) begin
                    new_phase = PHASE_WTR;
                    new_timer = old_wtr;
                end else begin
                    new_phase = PHASE_IDLE;
                    new_timer = 8'd0;
                end
            end
        end
    end

    // Release 3.1: a write that clears enable while the group is on protection sends a command
    // to the working path with reason 3 (disabled). The term is ORed into the command and both
    // reason bits, as the metal change builds it; a write sends no other command, so the reason
    // reads 3.
    wire disable_command = (update_op == OP_WRITE) && old_selected && !cfg_held_data[36];

    // a disabled group has no client defect, so its signal-fail updates queue no group events
    // A configuration write that leaves the group enabled keeps the client defect of the last
    // evaluation. Taken from signal-fail bits that the marked evaluation has not yet acted on,
    // it raised and cleared a defect around a switch with hold-off 0.
    wire        fresh_client = new_config[36] && (new_selected ? protection_fails : working_fails);
    wire        new_client = (update_op == OP_WRITE && !new_reset) ? old_client : fresh_client;
    wire [47:0] new_word = {new_timer, new_phase, new_selected, new_config};

    assign update_marks = update_valid && (update_op == OP_WRITE);

    // write stage, then one more cycle for the update that missed it
    wire write_clk;
    wire written_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (update_writes),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    clock_gate u_written_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gclk        (written_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= update_writes;
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 8'd0;
            write_data <= 48'd0;
            write_config_mask <= 1'b0;
            write_state_mask <= 1'b0;
            write_client <= 1'b0;
            write_event <= 1'b0;
            write_command <= 1'b0;
            write_reason <= REASON_SF;
        end else begin
            write_word <= update_word;
            write_data <= new_word;
            write_config_mask <= update_op == OP_WRITE;
            write_state_mask <= update_op != OP_WRITE || new_reset;
            write_client <= new_client;
            // a change of enable also changes what the working member passes
            write_event <= (new_client != old_client) || (new_selected != old_selected) || new_reset;
            write_command <= send_command || disable_command;
            write_reason <= command_reason | (disable_command ? REASON_DISABLED : REASON_SF);
        end
    end

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_client <= 1'b0;
            written_data <= 48'd0;
            written_config_mask <= 1'b0;
            written_state_mask <= 1'b0;
        end else begin
            written_data <= write_data;
            written_client <= write_client;
            written_config_mask <= write_config_mask;
            written_state_mask <= write_state_mask;
        end
    end

    // client defect and enable to the walker, gated by chunk like the signal-fail bits
    generate
        for (chunk = 0; chunk < 16; chunk = chunk + 1) begin : g_client
            wire       client_clk;
            reg [15:0] client;
            reg [15:0] enabled;

            clock_gate u_client_gate (
                .clk         (clk),
                .enable      (write_valid && write_word[7:4] == chunk),
                .test_enable (scan_en),
                .gclk        (client_clk)
            );

            always @(posedge client_clk or negedge rst_n) begin
                if (!rst_n) begin
                    client <= 16'd0;
                    enabled <= 16'd0;
                end else begin
                    client[write_word[3:0]] <= write_client;
                    enabled[write_word[3:0]] <= write_data[36];
                end
            end

            assign client_defect[chunk*16 +: 16] = client;
            assign group_enable[chunk*16 +: 16] = enabled;
        end
    endgenerate

    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (respond),
        .test_enable (scan_en),
        .gclk        (response_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            cfg_rsp_valid <= 1'b0;
        else
            cfg_rsp_valid <= respond;
    end

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n)
            cfg_rsp_data <= 48'd0;
        else
            cfg_rsp_data <= new_word;
    end

    // group events
    wire event_push = write_valid && write_event;
    wire event_head_valid;
    wire [18:0] event_head;

    cc_queue #(
        .WIDTH (19),
        .DEPTH (4)
    ) u_events (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (event_push),
        .push_data  ({write_client, write_data[9:0], write_word}),
        .pop        (event_head_valid && ev_ready),
        .head_valid (event_head_valid),
        .head_data  (event_head),
        .filled     (event_filled)
    );

    assign ev_valid = event_head_valid;
    assign ev_data = {4'd3, 2'd0, event_head[18], 7'd0, event_head[17:8], event_head[7:0]};

    // protection commands
    wire command_push = write_valid && write_command;
    wire [9:0] command_path = write_data[37] ? write_data[19:10] : write_data[9:0];
    wire command_head_valid;
    wire [20:0] command_head;

    cc_queue #(
        .WIDTH (21),
        .DEPTH (4)
    ) u_commands (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (command_push),
        .push_data  ({write_reason, write_data[37], command_path, write_word}),
        .pop        (command_head_valid && cmd_ready),
        .head_valid (command_head_valid),
        .head_data  (command_head),
        .filled     (command_filled)
    );

    assign cmd_valid = command_head_valid;
    assign cmd_data = {4'd7, command_head[20:19], 1'b0, command_head[18], 6'd0, command_head[17:8], command_head[7:0]};

endmodule
