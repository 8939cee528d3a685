module walker #(
    parameter WORD_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         cmd_valid,
    input  wire [31:0]  cmd_data,
    output wire         cmd_ready,

    input  wire [63:0]  cfg_wdata,
    output reg          cfg_rsp_valid,
    output wire [7:0]   cfg_rsp_status,
    output wire [63:0]  cfg_rsp_data,

    output reg          act_push_valid,
    output wire [31:0]  act_push_data,
    output reg          acf_push_valid,
    output wire [31:0]  acf_push_data,
    input  wire [8:0]   act_space,
    input  wire [8:0]   acf_space,

    output reg          sf_valid,
    output reg  [7:0]   sf_group,
    output reg          sf_role,
    output reg          sf_value,
    input  wire [255:0] client_defect,
    input  wire [255:0] group_enable,

    input  wire         ais_tick,
    output reg          refresh_overrun_pulse,
    output reg          cap_pulse,

    input  wire [14:0]  bist_ctl,
    output wire [4:0]   bist_fail
);

    localparam TABLE_SECTION = 2'd0;
    localparam TABLE_LSP = 2'd1;
    localparam TABLE_PW = 2'd2;

    localparam OP_VISIT = 2'd0;
    localparam OP_SCAN = 2'd1;
    localparam OP_READ = 2'd2;
    localparam OP_OLD = 2'd3;

    localparam CS_IDLE = 4'd0;
    localparam CS_READ = 4'd1;
    localparam CS_OLD = 4'd2;
    localparam CS_OLD_WAIT = 4'd3;
    localparam CS_ENDS = 4'd4;
    localparam CS_BOUND = 4'd5;
    localparam CS_PUSH = 4'd6;
    localparam CS_DRAIN = 4'd7;
    localparam CS_WRITE = 4'd8;
    localparam CS_PASS = 4'd9;

    localparam [11:0] VISIT_LIMIT = 12'd2049;

    localparam [63:0] SECTION_CONFIG_MASK = 64'h0000_0000_001F_FFFF;
    localparam [63:0] LSP_CONFIG_MASK = 64'h001F_FFFF_FFFF_FFFF;
    localparam [63:0] PW_CONFIG_MASK = 64'h0000_0000_0000_FFFF;

    localparam WORD_BITS = (WORD_DEPTH > 8) ? 4 : 3;

    // port of an entry, one-hot: section, lsp even, lsp odd, pw even, pw odd
    function [4:0] port_of;
        input [1:0] table_id;
        input       odd;
        begin
            port_of = 5'b00000;
            port_of[0] = (table_id == TABLE_SECTION);
            port_of[1] = (table_id == TABLE_LSP) & ~odd;
            port_of[2] = (table_id == TABLE_LSP) & odd;
            port_of[3] = (table_id == TABLE_PW) & ~odd;
            port_of[4] = (table_id == TABLE_PW) & odd;
        end
    endfunction

    // macro ports
    wire [4:0]  port_read;
    wire        config_write;
    wire [4:0]  port_config_write;
    wire [4:0]  port_load;
    wire [8:0]  access_addr;
    wire [63:0] config_mask;

    wire [4:0]  buffer_valid;
    wire [5:0]  buffer_addr_section;
    wire [8:0]  buffer_addr_lsp0;
    wire [8:0]  buffer_addr_lsp1;
    wire [8:0]  buffer_addr_pw0;
    wire [8:0]  buffer_addr_pw1;
    wire [3:0]  buffer_state_section;
    wire [3:0]  buffer_state_lsp0;
    wire [3:0]  buffer_state_lsp1;
    wire [3:0]  buffer_state_pw0;
    wire [3:0]  buffer_state_pw1;

    wire [63:0] dout_section;
    wire [63:0] dout_lsp0;
    wire [63:0] dout_lsp1;
    wire [63:0] dout_pw0;
    wire [63:0] dout_pw1;

    // read data registers at the macro pins
    reg  [21:0] capture_section;
    reg  [56:0] capture_lsp0;
    reg  [56:0] capture_lsp1;
    reg  [18:0] capture_pw0;
    reg  [18:0] capture_pw1;

    // access stage
    reg         s1_valid;
    reg  [1:0]  s1_op;
    reg  [1:0]  s1_table;
    reg  [9:0]  s1_index;
    reg  [4:0]  s1_port;
    reg         s1_root;
    reg         s1_own_set;
    reg         s1_group_root;
    reg  [7:0]  s1_event_group;
    reg         s1_value;
    reg         s1_wide;
    reg         s1_noskip;

    // update stage
    reg         s2_valid;
    reg         s2_kill;
    reg  [1:0]  s2_op;
    reg  [1:0]  s2_table;
    reg  [9:0]  s2_index;
    reg  [4:0]  s2_port;
    reg         s2_root;
    reg         s2_own_set;
    reg         s2_group_root;
    reg  [7:0]  s2_event_group;
    reg         s2_value;
    reg         s2_wide;
    reg         s2_noskip;
    reg         s2_old_hit;
    reg  [3:0]  s2_old_state;
    reg         s2_new_hit;

    // killed root waiting to be issued again
    reg         replay_valid;
    reg  [1:0]  replay_table;
    reg  [9:0]  replay_index;
    reg         replay_own_set;
    reg         replay_group_root;
    reg  [7:0]  replay_event_group;
    reg         replay_value;

    reg         descend;
    reg  [11:0] visits;
    reg  [11:0] visits_saved;
    reg         capped;

    // tunnel range of the section being walked
    reg         tunnel_busy;
    reg  [10:0] tunnel_first;
    reg  [10:0] tunnel_count;
    reg         tunnel_value;
    reg         tunnel_noskip;

    // children of tunnels, children of inner lsps
    wire [47:0] child_head;
    wire [2:0]  child_fill;
    wire [23:0] leaf_head;
    wire [2:0]  leaf_fill;

    // configuration sequence
    reg  [3:0]  cs_state;
    reg  [1:0]  cs_table;
    reg  [9:0]  cs_index;
    reg  [1:0]  cs_segment;
    reg  [9:0]  cs_old_a_first;
    reg  [10:0] cs_old_a_count;
    reg  [9:0]  cs_old_b_first;
    reg  [10:0] cs_old_b_count;
    reg         cs_old_member;
    reg  [7:0]  cs_old_group;
    reg         cs_old_role;
    reg  [10:0] cs_old_a_end;
    reg  [10:0] cs_new_a_end;
    reg  [10:0] cs_old_b_end;
    reg  [10:0] cs_new_b_end;
    reg  [10:0] cs_segment_start;
    reg  [10:0] cs_segment_end;

    // refresh scan
    reg         scan_busy;
    reg         scan_held;
    reg  [10:0] scan_index;

    // word queues
    wire                act_queue_valid;
    wire [15:0]         act_queue_data;
    wire [WORD_BITS:0]  act_queue_free;
    wire                acf_queue_valid;
    wire [26:0]         acf_queue_data;
    wire [WORD_BITS:0]  acf_queue_free;
    reg                 turn_acf;
    reg  [15:0]         act_push_word;
    reg  [26:0]         acf_push_word;
    reg  [56:0]         response_word;

    // command decode
    wire [3:0] cmd_kind = cmd_data[31:28];
    wire       cmd_own_lsp = (cmd_kind == 4'd1) & (cmd_data[27:26] == 2'd1);
    wire       cmd_own_pw = (cmd_kind == 4'd1) & (cmd_data[27:26] == 2'd2);
    wire       cmd_section = (cmd_kind == 4'd2);
    wire       cmd_group = (cmd_kind == 4'd3);
    wire       cmd_pass = cmd_own_lsp | cmd_own_pw | cmd_section | cmd_group;
    wire [3:0] cmd_config_table = cmd_data[27:24];
    wire       cmd_config_section = (cmd_config_table == 4'd2);
    wire       cmd_config_lsp = (cmd_config_table == 4'd3);
    wire       cmd_config_pw = (cmd_config_table == 4'd4);
    wire       cmd_config_known = cmd_config_section | cmd_config_lsp | cmd_config_pw;
    wire       cmd_config_write = (cmd_kind == 4'd4) & cmd_config_known;
    wire       cmd_config_read = (cmd_kind == 4'd5) & cmd_config_known;
    wire       cmd_config = cmd_config_write | cmd_config_read;
    wire       cmd_null = ~cmd_pass & ~cmd_config;

    wire [1:0] cmd_root_table = cmd_section ? TABLE_SECTION : (cmd_own_pw ? TABLE_PW : TABLE_LSP);
    wire [9:0] cmd_root_index = cmd_section ? {4'd0, cmd_data[5:0]} : (cmd_group ? cmd_data[17:8] : cmd_data[9:0]);
    wire [1:0] cmd_config_table_id = cmd_config_section ? TABLE_SECTION : (cmd_config_pw ? TABLE_PW : TABLE_LSP);
    wire [9:0] cmd_config_index = cmd_config_section ? {4'd0, cmd_data[5:0]} : cmd_data[9:0];

    // level queue heads
    wire [10:0] child_pw_first = child_head[10:0];
    wire [10:0] child_pw_count = child_head[21:11];
    wire        child_pw_busy = child_head[22];
    wire [10:0] child_inner_first = child_head[33:23];
    wire [10:0] child_inner_count = child_head[44:34];
    wire        child_inner_busy = child_head[45];
    wire        child_value = child_head[46];
    wire        child_noskip = child_head[47];

    wire [10:0] leaf_first = leaf_head[10:0];
    wire [10:0] leaf_count = leaf_head[21:11];
    wire        leaf_value = leaf_head[22];
    wire        leaf_noskip = leaf_head[23];

    wire        child_pw_ready = child_fill[0] & child_pw_busy;
    wire        child_inner_ready = child_fill[0] & ~child_pw_busy & child_inner_busy;
    wire        levels_empty = ~tunnel_busy & ~child_fill[0] & ~leaf_fill[0];

    // in-flight entries that may still push children or words
    wire s1_visit_lsp = s1_valid & (s1_op == OP_VISIT) & (s1_table == TABLE_LSP);
    wire s2_live = s2_valid & ~s2_kill;
    wire s2_visit = s2_live & (s2_op == OP_VISIT);
    wire s2_visit_lsp = s2_visit & (s2_table == TABLE_LSP);
    wire s1_may_descend = s1_valid & (s1_op == OP_VISIT) & (s1_table != TABLE_PW);

    wire [1:0] child_producers = {1'b0, s1_visit_lsp & (s1_wide | s1_root)} + {1'b0, s2_visit_lsp & (s2_wide | s2_root)};
    wire [1:0] leaf_producers = {1'b0, s1_visit_lsp & (~s1_wide | s1_root)} + {1'b0, s2_visit_lsp & (~s2_wide | s2_root)};
    wire [1:0] child_free = {~child_fill[1], ~child_fill[2] & (child_fill[1] | ~child_fill[0])};
    wire [1:0] leaf_free = {~leaf_fill[1], ~leaf_fill[2] & (leaf_fill[1] | ~leaf_fill[0])};
    wire       child_room = (child_free > child_producers);
    wire       leaf_room = (leaf_free > leaf_producers);

    wire [WORD_BITS:0] in_flight = {{WORD_BITS{1'b0}}, s1_valid} + {{WORD_BITS{1'b0}}, s2_valid};
    wire       words_room = (act_queue_free > in_flight) & (acf_queue_free > in_flight);

    // a macro whose buffer must take the update of this cycle cannot be read
    wire [4:0] s2_writes = s2_port & {5{s2_visit}};
    wire [4:0] port_free = ~(buffer_valid & s2_writes);

    wire [4:0] leaf_port = port_of(TABLE_PW, leaf_first[0]);
    wire [4:0] child_pw_port = port_of(TABLE_PW, child_pw_first[0]);
    wire [4:0] child_inner_port = port_of(TABLE_LSP, child_inner_first[0]);
    wire [4:0] tunnel_port = port_of(TABLE_LSP, tunnel_first[0]);
    wire [4:0] replay_port = port_of(replay_table, replay_index[0]);
    wire [4:0] cmd_port = port_of(cmd_root_table, cmd_root_index[0]);
    wire [4:0] cs_port = port_of(cs_table, cs_index[0]);
    wire [4:0] scan_port = port_of(scan_index[10] ? TABLE_PW : TABLE_LSP, scan_index[0]);

    wire cap_reached = (visits >= VISIT_LIMIT);
    wire cap_now = cap_reached & ~levels_empty;
    wire level_go = words_room & ~cap_reached;

    wire ok_leaf = leaf_fill[0] & |(leaf_port & port_free);
    wire ok_child_pw = child_pw_ready & |(child_pw_port & port_free);
    wire ok_child_inner = child_inner_ready & leaf_room & |(child_inner_port & port_free);
    wire ok_tunnel = tunnel_busy & child_room & |(tunnel_port & port_free);

    wire pick_leaf = level_go & ok_leaf;
    wire pick_child_pw = level_go & ~ok_leaf & ok_child_pw;
    wire pick_child_inner = level_go & ~ok_leaf & ~ok_child_pw & ok_child_inner;
    wire pick_tunnel = level_go & ~ok_leaf & ~ok_child_pw & ~ok_child_inner & ok_tunnel;
    wire pick_level = pick_leaf | pick_child_pw | pick_child_inner | pick_tunnel;

    // a root may issue while the entry ahead of it is still updating, and is killed and replayed if that entry descends
    wire cs_idle = (cs_state == CS_IDLE);
    wire pipe_idle = levels_empty & ~s1_valid & ~s2_valid;
    wire root_gate = levels_empty & ~s1_may_descend & words_room & ~capped;
    wire pick_replay = replay_valid & root_gate & |(replay_port & port_free);
    wire pick_cs_root = (cs_state == CS_PASS) & root_gate & |(cs_port & port_free);
    wire pick_cmd_root = cmd_valid & cmd_pass & ~replay_valid & cs_idle & root_gate & |(cmd_port & port_free);
    wire take_null = cmd_valid & cmd_null & ~replay_valid & cs_idle;
    wire take_config = cmd_valid & cmd_config & ~replay_valid & cs_idle & pipe_idle;
    wire pick_cs_read = ((cs_state == CS_READ) | (cs_state == CS_OLD)) & |(cs_port & port_free);
    wire pick_root = pick_replay | pick_cs_root | pick_cmd_root;
    wire pick_scan = scan_busy & ~replay_valid & ~cmd_valid & cs_idle & levels_empty & ~capped & words_room & |(scan_port & port_free);

    assign config_write = (cs_state == CS_WRITE) & |(cs_port & port_free);
    assign cmd_ready = pick_cmd_root | take_null | take_config;

    // issue selection
    reg        issue_valid;
    reg  [1:0] issue_op;
    reg  [1:0] issue_table;
    reg  [9:0] issue_index;
    reg        issue_root;
    reg        issue_own_set;
    reg        issue_group_root;
    reg  [7:0] issue_event_group;
    reg        issue_value;
    reg        issue_wide;
    reg        issue_noskip;

    always @(*) begin
        issue_valid = pick_level | pick_root | pick_cs_read | pick_scan;
        issue_op = OP_VISIT;
        issue_table = TABLE_LSP;
        issue_index = 10'd0;
        issue_root = 1'b0;
        issue_own_set = 1'b0;
        issue_group_root = 1'b0;
        issue_event_group = 8'd0;
        issue_value = 1'b0;
        issue_wide = 1'b0;
        issue_noskip = 1'b0;

        if (pick_leaf) begin
            issue_table = TABLE_PW;
            issue_index = leaf_first[9:0];
            issue_value = leaf_value;
            issue_noskip = leaf_noskip;
        end else if (pick_child_pw) begin
            issue_table = TABLE_PW;
            issue_index = child_pw_first[9:0];
            issue_value = child_value;
            issue_noskip = child_noskip;
        end else if (pick_child_inner) begin
            issue_index = child_inner_first[9:0];
            issue_value = child_value;
            issue_noskip = child_noskip;
        end else if (pick_tunnel) begin
            issue_index = tunnel_first[9:0];
            issue_value = tunnel_value;
            issue_noskip = tunnel_noskip;
            issue_wide = 1'b1;
        end else if (pick_replay) begin
            issue_root = 1'b1;
            issue_table = replay_table;
            issue_index = replay_index;
            issue_own_set = replay_own_set;
            issue_group_root = replay_group_root;
            issue_event_group = replay_event_group;
            issue_value = replay_value;
        end else if (pick_cs_root) begin
            issue_root = 1'b1;
            issue_table = cs_table;
            issue_index = cs_index;
            issue_noskip = 1'b1;
        end else if (pick_cmd_root) begin
            issue_root = 1'b1;
            issue_table = cmd_root_table;
            issue_index = cmd_root_index;
            issue_own_set = ~cmd_group;
            issue_group_root = cmd_group;
            issue_event_group = cmd_data[7:0];
            issue_value = cmd_data[25];
        end else if (pick_cs_read) begin
            issue_op = (cs_state == CS_READ) ? OP_READ : OP_OLD;
            issue_table = cs_table;
            issue_index = cs_index;
        end else if (pick_scan) begin
            issue_op = OP_SCAN;
            issue_table = scan_index[10] ? TABLE_PW : TABLE_LSP;
            issue_index = scan_index[9:0];
        end
    end

    wire [4:0] issue_port = port_of(issue_table, issue_index[0]);

    assign port_read = issue_port & {5{issue_valid}};
    assign port_config_write = cs_port & {5{config_write}};
    assign access_addr = config_write ? ((cs_table == TABLE_SECTION) ? {3'd0, cs_index[5:0]} : cs_index[9:1])
                                      : ((issue_table == TABLE_SECTION) ? {3'd0, issue_index[5:0]} : issue_index[9:1]);
    assign config_mask = (cs_table == TABLE_SECTION) ? SECTION_CONFIG_MASK : ((cs_table == TABLE_PW) ? PW_CONFIG_MASK : LSP_CONFIG_MASK);

    // update stage
    wire [56:0] lsp_word = s2_index[0] ? capture_lsp1 : capture_lsp0;
    wire [18:0] pw_word = s2_index[0] ? capture_pw1 : capture_pw0;

    reg  [3:0] buffer_state_s2;
    reg  [3:0] stored_state;

    always @(*) begin
        buffer_state_s2 = 4'd0;
        if (s2_port[0]) begin
            buffer_state_s2 = buffer_state_section;
        end
        if (s2_port[1]) begin
            buffer_state_s2 = buffer_state_lsp0;
        end
        if (s2_port[2]) begin
            buffer_state_s2 = buffer_state_lsp1;
        end
        if (s2_port[3]) begin
            buffer_state_s2 = buffer_state_pw0;
        end
        if (s2_port[4]) begin
            buffer_state_s2 = buffer_state_pw1;
        end

        if (s2_table == TABLE_SECTION) begin
            stored_state = {3'd0, capture_section[21]};
        end else if (s2_table == TABLE_LSP) begin
            stored_state = lsp_word[56:53];
        end else begin
            stored_state = {1'b0, pw_word[18:16]};
        end
    end

    // only state bits are forwarded, because configuration writes reach the macro directly once the pipeline has drained
    wire [3:0] state = s2_new_hit ? buffer_state_s2 : (s2_old_hit ? s2_old_state : stored_state);

    wire own_old = state[0];
    wire server_old = state[1];
    wire reported_old = state[2];
    wire passed_old = state[3];

    wire own_new = (s2_root & s2_own_set) ? s2_value : own_old;
    wire server_new = s2_root ? server_old : s2_value;
    wire effective = own_new | server_new;
    wire entity_change = s2_visit & (s2_table != TABLE_SECTION) & (effective ^ reported_old);

    wire [9:0]  lsp_pw_first = lsp_word[9:0];
    wire [10:0] lsp_pw_count = lsp_word[20:10];
    wire [9:0]  lsp_inner_first = lsp_word[30:21];
    wire [10:0] lsp_inner_count = lsp_word[41:31];
    wire        lsp_kind = lsp_word[42];
    wire        lsp_member = lsp_word[43];
    wire [7:0]  lsp_group = lsp_word[51:44];
    wire        lsp_role = lsp_word[52];

    // look up both macros' groups before the even/odd select, to keep the select off the skip path
    // a member of a disabled group passes its effective defect and is never skipped
    wire group_client_even = client_defect[capture_lsp0[51:44]];
    wire group_client_odd = client_defect[capture_lsp1[51:44]];
    wire protected_even = capture_lsp0[43] & group_enable[capture_lsp0[51:44]];
    wire protected_odd = capture_lsp1[43] & group_enable[capture_lsp1[51:44]];
    wire group_client = s2_index[0] ? group_client_odd : group_client_even;
    wire lsp_protected = s2_index[0] ? protected_odd : protected_even;
    wire event_client = s2_group_root & (lsp_group == s2_event_group);
    wire client = event_client ? s2_value : group_client;
    wire pass_value = lsp_protected ? client : effective;
    wire skip = lsp_protected & ~s2_noskip & (client == passed_old);
    wire wide = s2_root ? ~lsp_kind : s2_wide;
    wire has_pw = (lsp_pw_count != 11'd0);
    wire has_inner = wide & (lsp_inner_count != 11'd0);
    wire lsp_descend = s2_visit_lsp & ~skip & ~capped & (has_pw | has_inner);
    wire push_child = lsp_descend & wide;
    wire push_leaf = lsp_descend & ~wide;

    wire [10:0] section_count = capture_section[20:10];
    wire push_tunnel = s2_visit & (s2_table == TABLE_SECTION) & ~capped & (section_count != 11'd0);

    wire [47:0] child_push_data = {s2_noskip, pass_value, has_inner, lsp_inner_count, 1'b0, lsp_inner_first,
                                   has_pw, lsp_pw_count, 1'b0, lsp_pw_first};
    wire [23:0] leaf_push_data = {s2_noskip, pass_value, lsp_pw_count, 1'b0, lsp_pw_first};

    wire [3:0] load_state = (s2_table == TABLE_LSP) ? {pass_value, effective, server_new, own_new}
                                                     : ((s2_table == TABLE_PW) ? {1'b0, effective, server_new, own_new}
                                                                               : {3'd0, own_new});
    assign port_load = s2_writes;
    wire [8:0] load_addr = (s2_table == TABLE_SECTION) ? {3'd0, s2_index[5:0]} : s2_index[9:1];

    // action and ac-fault words
    wire scan_word = s2_live & (s2_op == OP_SCAN) & reported_old;
    wire act_word_push = entity_change | scan_word;
    wire [2:0] act_code = scan_word ? 3'd4 : (effective ? (server_new ? 3'd1 : 3'd2) : 3'd3);
    wire [15:0] act_word = {act_code, s2_table == TABLE_PW, s2_index,
                            scan_word ? own_old : own_new, scan_word ? server_old : server_new};
    wire acf_word_push = entity_change & (s2_table == TABLE_PW);
    wire [26:0] acf_word = {effective, s2_index, pw_word[15:0]};

    // word of a configuration read without its reserved bits 63:60 and 55:53
    reg [56:0] read_word;

    always @(*) begin
        read_word = 57'd0;
        if (s2_table == TABLE_SECTION) begin
            read_word[20:0] = capture_section[20:0];
            read_word[53] = state[0];
        end else if (s2_table == TABLE_LSP) begin
            read_word = {state, lsp_word[52:0]};
        end else begin
            read_word[15:0] = pw_word[15:0];
            read_word[55:53] = state[2:0];
        end
    end

    // a buffered word is copied along with the entry, since it may drain to the macro after this read and before the update
    reg        old_hit;
    reg  [3:0] old_state;

    always @(*) begin
        old_hit = 1'b0;
        old_state = 4'd0;
        if (s1_port[0]) begin
            old_hit = buffer_valid[0] & (buffer_addr_section == s1_index[5:0]);
            old_state = buffer_state_section;
        end
        if (s1_port[1]) begin
            old_hit = buffer_valid[1] & (buffer_addr_lsp0 == s1_index[9:1]);
            old_state = buffer_state_lsp0;
        end
        if (s1_port[2]) begin
            old_hit = buffer_valid[2] & (buffer_addr_lsp1 == s1_index[9:1]);
            old_state = buffer_state_lsp1;
        end
        if (s1_port[3]) begin
            old_hit = buffer_valid[3] & (buffer_addr_pw0 == s1_index[9:1]);
            old_state = buffer_state_pw0;
        end
        if (s1_port[4]) begin
            old_hit = buffer_valid[4] & (buffer_addr_pw1 == s1_index[9:1]);
            old_state = buffer_state_pw1;
        end
    end

    // the buffer in the next cycle holds this cycle's update if it goes to the same macro, else what it holds now
    wire s2_same_macro = |(s2_writes & s1_port);
    wire s2_same_entry = (s2_table == s1_table) & (s2_index == s1_index);
    wire new_hit = s2_same_macro ? s2_same_entry : old_hit;

    wire kill = s1_valid & s1_root & descend;

    wire hold_clk;
    wire access_clk;
    wire update_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s2_kill <= 1'b0;
        end else begin
            s1_valid <= issue_valid;
            s2_valid <= s1_valid;
            s2_kill <= kill;
        end
    end

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gclk        (access_clk)
    );

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_op <= OP_VISIT;
            s1_table <= TABLE_LSP;
            s1_index <= 10'd0;
            s1_port <= 5'd0;
            s1_root <= 1'b0;
            s1_own_set <= 1'b0;
            s1_group_root <= 1'b0;
            s1_event_group <= 8'd0;
            s1_value <= 1'b0;
            s1_wide <= 1'b0;
            s1_noskip <= 1'b0;
        end else begin
            s1_op <= issue_op;
            s1_table <= issue_table;
            s1_index <= issue_index;
            s1_port <= issue_port;
            s1_root <= issue_root;
            s1_own_set <= issue_own_set;
            s1_group_root <= issue_group_root;
            s1_event_group <= issue_event_group;
            s1_value <= issue_value;
            s1_wide <= issue_wide;
            s1_noskip <= issue_noskip;
        end
    end

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gclk        (update_clk)
    );

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_op <= OP_VISIT;
            s2_table <= TABLE_LSP;
            s2_index <= 10'd0;
            s2_port <= 5'd0;
            s2_root <= 1'b0;
            s2_own_set <= 1'b0;
            s2_group_root <= 1'b0;
            s2_event_group <= 8'd0;
            s2_value <= 1'b0;
            s2_wide <= 1'b0;
            s2_noskip <= 1'b0;
            s2_old_hit <= 1'b0;
            s2_old_state <= 4'd0;
            s2_new_hit <= 1'b0;
        end else begin
            s2_op <= s1_op;
            s2_table <= s1_table;
            s2_index <= s1_index;
            s2_port <= s1_port;
            s2_root <= s1_root;
            s2_own_set <= s1_own_set;
            s2_group_root <= s1_group_root;
            s2_event_group <= s1_event_group;
            s2_value <= s1_value;
            s2_wide <= s1_wide;
            s2_noskip <= s1_noskip;
            s2_old_hit <= old_hit;
            s2_old_state <= old_state;
            s2_new_hit <= new_hit;
        end
    end

    // read data registers, each loaded in the cycle after its macro is read
    wire [4:0] capture_clk;

    clock_gate u_capture_section_gate (
        .clk         (clk),
        .enable      (s1_valid & s1_port[0]),
        .test_enable (scan_en),
        .gclk        (capture_clk[0])
    );

    always @(posedge capture_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            capture_section <= 22'd0;
        end else begin
            capture_section <= {dout_section[56], dout_section[20:0]};
        end
    end

    clock_gate u_capture_lsp0_gate (
        .clk         (clk),
        .enable      (s1_valid & s1_port[1]),
        .test_enable (scan_en),
        .gclk        (capture_clk[1])
    );

    always @(posedge capture_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            capture_lsp0 <= 57'd0;
        end else begin
            capture_lsp0 <= {dout_lsp0[59:56], dout_lsp0[52:0]};
        end
    end

    clock_gate u_capture_lsp1_gate (
        .clk         (clk),
        .enable      (s1_valid & s1_port[2]),
        .test_enable (scan_en),
        .gclk        (capture_clk[2])
    );

    always @(posedge capture_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            capture_lsp1 <= 57'd0;
        end else begin
            capture_lsp1 <= {dout_lsp1[59:56], dout_lsp1[52:0]};
        end
    end

    clock_gate u_capture_pw0_gate (
        .clk         (clk),
        .enable      (s1_valid & s1_port[3]),
        .test_enable (scan_en),
        .gclk        (capture_clk[3])
    );

    always @(posedge capture_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            capture_pw0 <= 19'd0;
        end else begin
            capture_pw0 <= {dout_pw0[58:56], dout_pw0[15:0]};
        end
    end

    clock_gate u_capture_pw1_gate (
        .clk         (clk),
        .enable      (s1_valid & s1_port[4]),
        .test_enable (scan_en),
        .gclk        (capture_clk[4])
    );

    always @(posedge capture_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            capture_pw1 <= 19'd0;
        end else begin
            capture_pw1 <= {dout_pw1[58:56], dout_pw1[15:0]};
        end
    end

    // replay, descent flag, visit count
    wire replay_clk;
    wire visits_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
            descend <= 1'b0;
            capped <= 1'b0;
            cap_pulse <= 1'b0;
        end else begin
            descend <= push_child | push_leaf | push_tunnel;
            cap_pulse <= cap_now;

            if (kill) begin
                replay_valid <= 1'b1;
            end else if (pick_replay) begin
                replay_valid <= 1'b0;
            end

            if (cap_now) begin
                capped <= 1'b1;
            end else if (~s1_valid & ~s2_valid) begin
                capped <= 1'b0;
            end
        end
    end

    clock_gate u_replay_gate (
        .clk         (clk),
        .enable      (kill),
        .test_enable (scan_en),
        .gclk        (replay_clk)
    );

    always @(posedge replay_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_table <= TABLE_LSP;
            replay_index <= 10'd0;
            replay_own_set <= 1'b0;
            replay_group_root <= 1'b0;
            replay_event_group <= 8'd0;
            replay_value <= 1'b0;
        end else begin
            replay_table <= s1_table;
            replay_index <= s1_index;
            replay_own_set <= s1_own_set;
            replay_group_root <= s1_group_root;
            replay_event_group <= s1_event_group;
            replay_value <= s1_value;
        end
    end

    clock_gate u_visits_gate (
        .clk         (clk),
        .enable      (issue_valid | kill | (cs_state == CS_PUSH)),
        .test_enable (scan_en),
        .gclk        (visits_clk)
    );

    always @(posedge visits_clk or negedge rst_n) begin
        if (!rst_n) begin
            visits <= 12'd0;
            visits_saved <= 12'd0;
        end else begin
            if (pick_root) begin
                visits <= 12'd1;
                visits_saved <= visits;
            end else if (kill) begin
                visits <= visits_saved + {11'd0, pick_level};
            end else if (cs_state == CS_PUSH) begin
                visits <= 12'd0;
            end else if (pick_level) begin
                visits <= visits + 12'd1;
            end
        end
    end

    // every root issue restarts the count, through an open gate
    reg root_issued;

    always @(posedge clk) begin
        visit_count_restart: assert (rst_n !== 1'b1 || root_issued !== 1'b1 || visits === 12'd1);
        root_issued <= rst_n && pick_root;
    end

    // tunnel range
    wire [10:0] tunnel_first_next = tunnel_first + 11'd1;
    wire [10:0] tunnel_count_next = tunnel_count - 11'd1;
    wire        tunnel_last = (tunnel_count == 11'd1) | (tunnel_first[9:0] == 10'h3FF);

    // a tunnel or inner lsp that leaves a range gets a pass of its own, so that its subtree's words leave ahead of the
    // next one's, while the pws of a segment have no subtree and go in one push
    wire cs_single = (cs_table == TABLE_SECTION) | cs_segment[1];
    wire cs_push_now = (cs_state == CS_PUSH) & (cs_segment_end > cs_segment_start);
    wire [10:0] cs_segment_count = cs_single ? 11'd1 : (cs_segment_end - cs_segment_start);
    wire [10:0] cs_segment_next = cs_segment_start + 11'd1;
    wire cs_segment_more = cs_single & (cs_segment_end > cs_segment_next);
    wire cs_push_tunnel = cs_push_now & (cs_table == TABLE_SECTION);
    wire cs_push_child = cs_push_now & (cs_table == TABLE_LSP) & cs_segment[1];
    wire cs_push_leaf = cs_push_now & (cs_table == TABLE_LSP) & ~cs_segment[1];

    wire tunnel_clk;

    clock_gate u_tunnel_gate (
        .clk         (clk),
        .enable      (tunnel_busy | push_tunnel | cs_push_tunnel),
        .test_enable (scan_en),
        .gclk        (tunnel_clk)
    );

    always @(posedge tunnel_clk or negedge rst_n) begin
        if (!rst_n) begin
            tunnel_busy <= 1'b0;
            tunnel_first <= 11'd0;
            tunnel_count <= 11'd0;
            tunnel_value <= 1'b0;
            tunnel_noskip <= 1'b0;
        end else if (cap_now) begin
            tunnel_busy <= 1'b0;
        end else if (push_tunnel) begin
            tunnel_busy <= 1'b1;
            tunnel_first <= {1'b0, capture_section[9:0]};
            tunnel_count <= section_count;
            tunnel_value <= own_new;
            tunnel_noskip <= s2_noskip;
        end else if (cs_push_tunnel) begin
            tunnel_busy <= 1'b1;
            tunnel_first <= cs_segment_start;
            tunnel_count <= cs_segment_count;
            tunnel_value <= 1'b0;
            tunnel_noskip <= 1'b0;
        end else if (pick_tunnel) begin
            tunnel_busy <= ~tunnel_last;
            tunnel_first <= tunnel_first_next;
            tunnel_count <= tunnel_count_next;
        end
    end

    // tunnel children, pws first
    wire [10:0] child_pw_first_next = child_pw_first + 11'd1;
    wire [10:0] child_pw_count_next = child_pw_count - 11'd1;
    wire        child_pw_last = (child_pw_count == 11'd1) | (child_pw_first[9:0] == 10'h3FF);
    wire [10:0] child_inner_first_next = child_inner_first + 11'd1;
    wire [10:0] child_inner_count_next = child_inner_count - 11'd1;
    wire        child_inner_last = (child_inner_count == 11'd1) | (child_inner_first[9:0] == 10'h3FF);

    wire        child_step = pick_child_pw | pick_child_inner;
    wire [47:0] child_step_data = pick_child_pw
        ? {child_noskip, child_value, child_inner_busy, child_inner_count, child_inner_first,
           ~child_pw_last, child_pw_count_next, child_pw_first_next}
        : {child_noskip, child_value, ~child_inner_last, child_inner_count_next, child_inner_first_next,
           1'b0, child_pw_count, child_pw_first};
    wire        child_pop = (pick_child_pw & child_pw_last & ~child_inner_busy) | (pick_child_inner & child_inner_last);
    wire [47:0] cs_child_data = {1'b0, 1'b0, 1'b1, cs_segment_count, cs_segment_start, 1'b0, 11'd0, 11'd0};

    walker_slots #(
        .WIDTH (48)
    ) u_children (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (child_fill[0] | s2_visit_lsp | (cs_state == CS_PUSH)),
        .push      (push_child | cs_push_child),
        .push_data (cs_push_child ? cs_child_data : child_push_data),
        .step      (child_step),
        .step_data (child_step_data),
        .pop       (child_pop),
        .flush     (cap_now),
        .head      (child_head),
        .fill      (child_fill)
    );

    // pws of inner lsps
    wire [10:0] leaf_first_next = leaf_first + 11'd1;
    wire [10:0] leaf_count_next = leaf_count - 11'd1;
    wire        leaf_last = (leaf_count == 11'd1) | (leaf_first[9:0] == 10'h3FF);
    wire [23:0] cs_leaf_data = {1'b0, 1'b0, cs_segment_count, cs_segment_start};

    walker_slots #(
        .WIDTH (24)
    ) u_leaves (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (leaf_fill[0] | s2_visit_lsp | (cs_state == CS_PUSH)),
        .push      (push_leaf | cs_push_leaf),
        .push_data (cs_push_leaf ? cs_leaf_data : leaf_push_data),
        .step      (pick_leaf),
        .step_data ({leaf_noskip, leaf_value, leaf_count_next, leaf_first_next}),
        .pop       (pick_leaf & leaf_last),
        .flush     (cap_now),
        .head      (leaf_head),
        .fill      (leaf_fill)
    );

    // configuration sequence
    wire [9:0]  new_a_first = cfg_wdata[9:0];
    wire [10:0] new_a_count = cfg_wdata[20:10];
    wire [9:0]  new_b_first = cfg_wdata[30:21];
    wire [10:0] new_b_count = ((cs_table == TABLE_LSP) & ~cfg_wdata[42]) ? cfg_wdata[41:31] : 11'd0;
    wire        new_member = cfg_wdata[43];
    wire [7:0]  new_group = cfg_wdata[51:44];
    wire        new_role = cfg_wdata[52];
    wire        group_moved = (cs_table == TABLE_LSP) & cs_old_member & ((new_member != cs_old_member) | (new_group != cs_old_group) | (new_role != cs_old_role));

    wire [10:0] bound_old_first = cs_segment[1] ? {1'b0, cs_old_b_first} : {1'b0, cs_old_a_first};
    wire [10:0] bound_old_end = cs_segment[1] ? cs_old_b_end : cs_old_a_end;
    wire [10:0] bound_new_first = cs_segment[1] ? {1'b0, new_b_first} : {1'b0, new_a_first};
    wire [10:0] bound_new_end = cs_segment[1] ? cs_new_b_end : cs_new_a_end;
    wire [10:0] low_end = (bound_old_end < bound_new_first) ? bound_old_end : bound_new_first;
    wire [10:0] high_start = (bound_old_first > bound_new_end) ? bound_old_first : bound_new_end;
    wire        last_segment = (cs_segment == 2'd3) | ((cs_table == TABLE_SECTION) & (cs_segment == 2'd1));
    wire [3:0]  after_segment = last_segment ? CS_WRITE : CS_BOUND;

    wire s2_old = s2_live & (s2_op == OP_OLD);

    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      ((cs_state != CS_IDLE) | take_config),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_state <= CS_IDLE;
            cs_table <= TABLE_LSP;
            cs_index <= 10'd0;
            cs_segment <= 2'd0;
            cs_old_a_first <= 10'd0;
            cs_old_a_count <= 11'd0;
            cs_old_b_first <= 10'd0;
            cs_old_b_count <= 11'd0;
            cs_old_member <= 1'b0;
            cs_old_group <= 8'd0;
            cs_old_role <= 1'b0;
            cs_old_a_end <= 11'd0;
            cs_new_a_end <= 11'd0;
            cs_old_b_end <= 11'd0;
            cs_new_b_end <= 11'd0;
            cs_segment_start <= 11'd0;
            cs_segment_end <= 11'd0;
        end else begin
            if (take_config) begin
                cs_table <= cmd_config_table_id;
                cs_index <= cmd_config_index;
            end

            if (s2_old) begin
                if (s2_table == TABLE_SECTION) begin
                    cs_old_a_first <= capture_section[9:0];
                    cs_old_a_count <= capture_section[20:10];
                    cs_old_b_count <= 11'd0;
                    cs_old_member <= 1'b0;
                end else begin
                    cs_old_a_first <= lsp_pw_first;
                    cs_old_a_count <= lsp_pw_count;
                    cs_old_b_count <= lsp_kind ? 11'd0 : lsp_inner_count;
                    cs_old_member <= lsp_member;
                end
                cs_old_b_first <= lsp_inner_first;
                cs_old_group <= lsp_group;
                cs_old_role <= lsp_role;
            end

            case (cs_state)
                CS_IDLE: begin
                    if (take_config) begin
                        if (cmd_config_read) begin
                            cs_state <= CS_READ;
                        end else if (cmd_config_pw) begin
                            cs_state <= CS_WRITE;
                        end else begin
                            cs_state <= CS_OLD;
                        end
                    end
                end
                CS_READ: begin
                    if (pick_cs_read) begin
                        cs_state <= CS_IDLE;
                    end
                end
                CS_OLD: begin
                    if (pick_cs_read) begin
                        cs_state <= CS_OLD_WAIT;
                    end
                end
                CS_OLD_WAIT: begin
                    if (s2_old) begin
                        cs_state <= CS_ENDS;
                    end
                end
                CS_ENDS: begin
                    cs_old_a_end <= {1'b0, cs_old_a_first} + cs_old_a_count;
                    cs_new_a_end <= {1'b0, new_a_first} + new_a_count;
                    cs_old_b_end <= {1'b0, cs_old_b_first} + cs_old_b_count;
                    cs_new_b_end <= {1'b0, new_b_first} + new_b_count;
                    cs_segment <= 2'd0;
                    cs_state <= CS_BOUND;
                end
                CS_BOUND: begin
                    cs_segment_start <= cs_segment[0] ? high_start : bound_old_first;
                    cs_segment_end <= cs_segment[0] ? bound_old_end : low_end;
                    cs_state <= CS_PUSH;
                end
                CS_PUSH: begin
                    if (cs_push_now) begin
                        cs_state <= CS_DRAIN;
                    end else begin
                        cs_segment <= cs_segment + 2'd1;
                        cs_state <= after_segment;
                    end
                end
                CS_DRAIN: begin
                    if (pipe_idle & cs_segment_more) begin
                        cs_segment_start <= cs_segment_next;
                        cs_state <= CS_PUSH;
                    end else if (pipe_idle) begin
                        cs_segment <= cs_segment + 2'd1;
                        cs_state <= after_segment;
                    end
                end
                CS_WRITE: begin
                    if (config_write) begin
                        cs_state <= (cs_table == TABLE_PW) ? CS_IDLE : CS_PASS;
                    end
                end
                CS_PASS: begin
                    if (pick_cs_root) begin
                        cs_state <= CS_IDLE;
                    end
                end
                default: begin
                    cs_state <= CS_IDLE;
                end
            endcase
        end
    end

    // responses and signal-fail updates
    assign cfg_rsp_status = 8'd0;
    assign cfg_rsp_data = {4'd0, response_word[56:53], 3'd0, response_word[52:0]};

    wire response_clk;
    wire sf_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            sf_valid <= 1'b0;
        end else begin
            cfg_rsp_valid <= (s2_live & (s2_op == OP_READ)) | pick_cs_root | (config_write & (cs_table == TABLE_PW));

            // members of disabled groups report too, so a group that is enabled later starts from its paths' states
            sf_valid <= (s2_visit_lsp & lsp_member) | (config_write & group_moved);
        end
    end

    // a write response carries no data, so the word of the last read may stay
    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (s2_live & (s2_op == OP_READ)),
        .test_enable (scan_en),
        .gclk        (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_word <= 57'd0;
        end else begin
            response_word <= read_word;
        end
    end

    clock_gate u_sf_gate (
        .clk         (clk),
        .enable      (s2_visit_lsp | config_write),
        .test_enable (scan_en),
        .gclk        (sf_clk)
    );

    always @(posedge sf_clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_group <= 8'd0;
            sf_role <= 1'b0;
            sf_value <= 1'b0;
        end else if (config_write) begin
            sf_group <= cs_old_group;
            sf_role <= cs_old_role;
            sf_value <= 1'b0;
        end else begin
            sf_group <= lsp_group;
            sf_role <= lsp_role;
            sf_value <= effective;
        end
    end

    // refresh scan over both entry tables in idle cycles
    wire scan_last = pick_scan & (scan_index == 11'h7FF);

    wire scan_clk;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_overrun_pulse <= 1'b0;
        end else begin
            refresh_overrun_pulse <= ais_tick & scan_busy;
        end
    end

    clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (scan_busy | ais_tick),
        .test_enable (scan_en),
        .gclk        (scan_clk)
    );

    always @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_busy <= 1'b0;
            scan_held <= 1'b0;
            scan_index <= 11'd0;
        end else begin
            if (pick_scan) begin
                scan_index <= scan_index + 11'd1;
            end
            if (scan_last) begin
                scan_busy <= scan_held | ais_tick;
                scan_held <= 1'b0;
            end else if (ais_tick) begin
                scan_busy <= 1'b1;
                scan_held <= scan_busy;
            end
        end
    end

    // a held or new tick restarts the scan at the edge that ends the last one, through an open gate
    reg scan_restart;

    always @(posedge clk) begin
        held_scan_restart: assert (rst_n !== 1'b1 || scan_restart !== 1'b1 || (scan_busy && scan_index == 11'd0) === 1'b1);
        scan_restart <= rst_n && scan_last && (scan_held || ais_tick);
    end

    // word queues and the push registers towards the action queue
    // the word in the push register is not yet counted in the space
    wire act_can = act_queue_valid & (act_space > {8'd0, act_push_valid});
    wire acf_can = acf_queue_valid & (acf_space > {8'd0, acf_push_valid});
    wire pop_acf = acf_can & (~act_can | turn_acf);
    wire pop_act = act_can & ~pop_acf;

    walker_fifo #(
        .WIDTH        (16),
        .DEPTH        (WORD_DEPTH),
        .POINTER_BITS (WORD_BITS)
    ) u_act_words (
        .clk          (clk),
        .rst_n        (rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .store_enable (s2_live),
        .push         (act_word_push),
        .push_data    (act_word),
        .pop          (pop_act),
        .out_valid    (act_queue_valid),
        .out_data     (act_queue_data),
        .free         (act_queue_free)
    );

    walker_fifo #(
        .WIDTH        (27),
        .DEPTH        (WORD_DEPTH),
        .POINTER_BITS (WORD_BITS)
    ) u_acf_words (
        .clk          (clk),
        .rst_n        (rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .store_enable (s2_live),
        .push         (acf_word_push),
        .push_data    (acf_word),
        .pop          (pop_acf),
        .out_valid    (acf_queue_valid),
        .out_data     (acf_queue_data),
        .free         (acf_queue_free)
    );

    wire act_push_clk;
    wire acf_push_clk;
    wire act_stored = (act_queue_free != WORD_DEPTH[WORD_BITS:0]);
    wire acf_stored = (acf_queue_free != WORD_DEPTH[WORD_BITS:0]);

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_acf <= 1'b0;
            act_push_valid <= 1'b0;
            acf_push_valid <= 1'b0;
        end else begin
            if (pop_act | pop_acf) begin
                turn_acf <= pop_act;
            end
            act_push_valid <= pop_act;
            acf_push_valid <= pop_acf;
        end
    end

    // a pop needs a stored word or one pushed in this cycle, so the gates keep the space inputs out of their enables
    clock_gate u_act_push_gate (
        .clk         (clk),
        .enable      (s2_live | act_stored),
        .test_enable (scan_en),
        .gclk        (act_push_clk)
    );

    always @(posedge act_push_clk or negedge rst_n) begin
        if (!rst_n) begin
            act_push_word <= 16'd0;
        end else begin
            act_push_word <= act_queue_data;
        end
    end

    clock_gate u_acf_push_gate (
        .clk         (clk),
        .enable      (s2_live | acf_stored),
        .test_enable (scan_en),
        .gclk        (acf_push_clk)
    );

    always @(posedge acf_push_clk or negedge rst_n) begin
        if (!rst_n) begin
            acf_push_word <= 27'd0;
        end else begin
            acf_push_word <= acf_queue_data;
        end
    end

    // code, level, index, own, server
    assign act_push_data = {1'b0, act_push_word[15:13], act_push_word[12] ? 2'd2 : 2'd1,
                            act_push_word[11:2], act_push_word[1:0], 14'd0};

    // raise is code 5, clear code 6
    assign acf_push_data = {2'b01, ~acf_push_word[26], acf_push_word[26], 2'd2, acf_push_word[25:0]};

    walker_port #(
        .ADDR_BITS  (6),
        .STATE_MASK (64'h0100_0000_0000_0000)
    ) u_section (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (core_rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .read         (port_read[0]),
        .config_write (port_config_write[0]),
        .access_addr  (access_addr[5:0]),
        .config_data  (cfg_wdata),
        .config_mask  (config_mask),
        .load         (port_load[0]),
        .load_addr    (load_addr[5:0]),
        .load_state   (load_state),
        .buffer_valid (buffer_valid[0]),
        .buffer_addr  (buffer_addr_section),
        .buffer_state (buffer_state_section),
        .dout         (dout_section),
        .bist_ctl     (bist_ctl),
        .bist_fail    (bist_fail[0])
    );

    walker_port #(
        .ADDR_BITS  (9),
        .STATE_MASK (64'h0F00_0000_0000_0000)
    ) u_lsp0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (core_rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .read         (port_read[1]),
        .config_write (port_config_write[1]),
        .access_addr  (access_addr),
        .config_data  (cfg_wdata),
        .config_mask  (config_mask),
        .load         (port_load[1]),
        .load_addr    (load_addr),
        .load_state   (load_state),
        .buffer_valid (buffer_valid[1]),
        .buffer_addr  (buffer_addr_lsp0),
        .buffer_state (buffer_state_lsp0),
        .dout         (dout_lsp0),
        .bist_ctl     (bist_ctl),
        .bist_fail    (bist_fail[1])
    );

    walker_port #(
        .ADDR_BITS  (9),
        .STATE_MASK (64'h0F00_0000_0000_0000)
    ) u_lsp1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (core_rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .read         (port_read[2]),
        .config_write (port_config_write[2]),
        .access_addr  (access_addr),
        .config_data  (cfg_wdata),
        .config_mask  (config_mask),
        .load         (port_load[2]),
        .load_addr    (load_addr),
        .load_state   (load_state),
        .buffer_valid (buffer_valid[2]),
        .buffer_addr  (buffer_addr_lsp1),
        .buffer_state (buffer_state_lsp1),
        .dout         (dout_lsp1),
        .bist_ctl     (bist_ctl),
        .bist_fail    (bist_fail[2])
    );

    walker_port #(
        .ADDR_BITS  (9),
        .STATE_MASK (64'h0700_0000_0000_0000)
    ) u_pw0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (core_rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .read         (port_read[3]),
        .config_write (port_config_write[3]),
        .access_addr  (access_addr),
        .config_data  (cfg_wdata),
        .config_mask  (config_mask),
        .load         (port_load[3]),
        .load_addr    (load_addr),
        .load_state   (load_state),
        .buffer_valid (buffer_valid[3]),
        .buffer_addr  (buffer_addr_pw0),
        .buffer_state (buffer_state_pw0),
        .dout         (dout_pw0),
        .bist_ctl     (bist_ctl),
        .bist_fail    (bist_fail[3])
    );

    walker_port #(
        .ADDR_BITS  (9),
        .STATE_MASK (64'h0700_0000_0000_0000)
    ) u_pw1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (core_rst_n),
        .hold_clk     (hold_clk),
        .scan_en      (scan_en),
        .read         (port_read[4]),
        .config_write (port_config_write[4]),
        .access_addr  (access_addr),
        .config_data  (cfg_wdata),
        .config_mask  (config_mask),
        .load         (port_load[4]),
        .load_addr    (load_addr),
        .load_state   (load_state),
        .buffer_valid (buffer_valid[4]),
        .buffer_addr  (buffer_addr_pw1),
        .buffer_state (buffer_state_pw1),
        .dout         (dout_pw1),
        .bist_ctl     (bist_ctl),
        .bist_fail    (bist_fail[4])
    );

endmodule
