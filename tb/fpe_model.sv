package fpe_model_pkg;

  localparam int MAX_SESSIONS = 6 * 512;
  localparam int VISIT_LIMIT = 2049;

  localparam int PORT_ACT = 0;
  localparam int PORT_ACF = 1;
  localparam int PORT_PROT = 2;

  localparam bit [3:0] CODE_AIS = 4'd1;
  localparam bit [3:0] CODE_LDI = 4'd2;
  localparam bit [3:0] CODE_CLEAR = 4'd3;
  localparam bit [3:0] CODE_REFRESH = 4'd4;
  localparam bit [3:0] CODE_RAISE = 4'd5;
  localparam bit [3:0] CODE_AC_CLEAR = 4'd6;
  localparam bit [3:0] CODE_PROTECTION = 4'd7;

  localparam bit [1:0] PHASE_IDLE = 2'd0;
  localparam bit [1:0] PHASE_HOLD_OFF = 2'd1;
  localparam bit [1:0] PHASE_WTR = 2'd2;

  localparam bit [23:0] RESET_CC_DIV = 24'd115000;
  localparam bit [23:0] RESET_PROT_DIV = 24'd115000;
  localparam bit [31:0] RESET_AIS_DIV = 32'd115000000;
  localparam bit [63:0] ID_WORD = 64'h0000_0000_CF9E_0300;

  typedef struct packed {
    bit [6:0]  reserved_high;
    bit        own;
    bit [34:0] reserved_low;
    bit [10:0] tunnel_count;
    bit [9:0]  tunnel_first;
  } section_word_t;

  typedef struct packed {
    bit [3:0]  reserved_high;
    bit        passed;
    bit        reported;
    bit        server;
    bit        own;
    bit [2:0]  reserved_low;
    bit        role;
    bit [7:0]  group;
    bit        member;
    bit        kind;
    bit [10:0] inner_count;
    bit [9:0]  inner_first;
    bit [10:0] pw_count;
    bit [9:0]  pw_first;
  } lsp_word_t;

  typedef struct packed {
    bit [4:0]  reserved_high;
    bit        reported;
    bit        server;
    bit        own;
    bit [39:0] reserved_low;
    bit [15:0] ac_id;
  } pw_word_t;

  typedef struct packed {
    bit [4:0]  reserved_high;
    bit        mismatch;
    bit        rdi;
    bit        loc;
    bit [5:0]  reserved_middle;
    bit [9:0]  countdown;
    bit [3:0]  reserved_low;
    bit [9:0]  entity;
    bit        level;
    bit        enable;
    bit [7:0]  interval;
    bit [15:0] mep_id;
  } session_word_t;

  typedef struct packed {
    bit [15:0] reserved_high;
    bit [7:0]  timer;
    bit [1:0]  phase;
    bit        selected;
    bit        enable;
    bit [7:0]  wtr;
    bit [7:0]  hold_off;
    bit [9:0]  protection;
    bit [9:0]  working;
  } group_word_t;

  localparam bit [63:0] SECTION_CONFIG = 64'h0000_0000_001F_FFFF;
  localparam bit [63:0] LSP_CONFIG = 64'h001F_FFFF_FFFF_FFFF;
  localparam bit [63:0] PW_CONFIG = 64'h0000_0000_0000_FFFF;
  localparam bit [63:0] SESSION_CONFIG = 64'h0000_000F_FFFF_FFFF;
  localparam bit [63:0] GROUP_CONFIG = 64'h0000_001F_FFFF_FFFF;

  typedef struct packed {
    bit [31:0] data;
    int        pass_id;
    int        after;
    bit        ordered;
    int        order;
  } expected_t;

  typedef struct packed {
    bit [63:0] header;
    bit [63:0] data;
    bit [63:0] care;
  } response_t;

  typedef struct packed {
    bit [7:0] group;
    bit       client;
    bit [9:0] working;
    int       after;
  } group_event_t;

  function automatic bit [31:0] action_word(bit [3:0] code, bit is_pw, int index, bit own, bit server);
    bit [31:0] word;
    word = '0;
    word[31:28] = code;
    word[27:26] = is_pw ? 2'd2 : 2'd1;
    word[25:16] = index[9:0];
    word[15] = own;
    word[14] = server;
    return word;
  endfunction

  function automatic bit [31:0] ac_fault_word(bit raise, int index, bit [15:0] ac_id);
    bit [31:0] word;
    word = '0;
    word[31:28] = raise ? CODE_RAISE : CODE_AC_CLEAR;
    word[27:26] = 2'd2;
    word[25:16] = index[9:0];
    word[15:0] = ac_id;
    return word;
  endfunction

  function automatic bit [31:0] protection_word(bit [1:0] reason, bit selected, int lsp, int group);
    bit [31:0] word;
    word = '0;
    word[31:28] = CODE_PROTECTION;
    word[27:26] = reason;
    word[24] = selected;
    word[17:8] = lsp[9:0];
    word[7:0] = group[7:0];
    return word;
  endfunction

  class fpe_model;

    section_word_t sec[64];
    lsp_word_t lsp[1024];
    pw_word_t pw[1024];
    group_word_t grp[256];
    session_word_t sess[MAX_SESSIONS];
    int lanes;
    int sessions;
    bit lanes_known;

    bit sf_working[256];
    bit sf_protection[256];
    bit dirty[256];
    bit client[256];

    bit [23:0] cc_div;
    bit [23:0] prot_div;
    bit [31:0] ais_div;
    bit [15:0] drops;
    bit [15:0] mismatches;
    bit        status_cap;

    bit [63:0] sec_applied;
    int        sec_last;

    bit        in_packet;
    bit [63:0] packet_header;
    bit [63:0] packet_data;
    int        packet_beats;

    bit undefined_lsp[1024];
    bit undefined_pw[1024];

    bit exact_countdown;
    bit exact_overruns;
    bit divider_written[4];
    bit [7:0] aging_overruns;
    bit [7:0] prot_overruns;
    bit [7:0] refresh_overruns;

    expected_t expected_act[$];
    expected_t expected_acf[$];
    expected_t expected_prot[$];
    int order;
    int pass_id;
    int visits;
    bit capped;
    bit pass_ordered;
    int pass_after;
    bit config_pass;
    int pass_root_kind;
    int pass_root_index;
    int touched_lsp[$];
    int touched_pw[$];
    int visits_lsp[1024];
    int visits_pw[1024];
    group_event_t group_events[$];
    int caps;

    function new();
      lanes = 3;
      sessions = 3 * 512;
      lanes_known = 0;
      pass_id = 0;
      order = 0;
      caps = 0;
      reset();
    endfunction

    // reset and the memory clear
    function void reset();
      foreach (sec[i]) sec[i] = '0;
      foreach (lsp[i]) lsp[i] = '0;
      foreach (pw[i]) pw[i] = '0;
      foreach (grp[i]) grp[i] = '0;
      foreach (sess[i]) sess[i] = '0;
      foreach (sf_working[i]) begin
        sf_working[i] = 0;
        sf_protection[i] = 0;
        dirty[i] = 0;
        client[i] = 0;
      end
      foreach (undefined_lsp[i]) begin
        undefined_lsp[i] = 0;
        undefined_pw[i] = 0;
        visits_lsp[i] = 0;
        visits_pw[i] = 0;
      end
      cc_div = RESET_CC_DIV;
      prot_div = RESET_PROT_DIV;
      ais_div = RESET_AIS_DIV;
      drops = 0;
      mismatches = 0;
      status_cap = 0;
      aging_overruns = 0;
      prot_overruns = 0;
      refresh_overruns = 0;
      sec_applied = '0;
      sec_last = 63;
      in_packet = 0;
      packet_beats = 0;
      exact_countdown = 0;
      exact_overruns = 0;
      divider_written = '{0, 0, 0, 0};
      touched_lsp.delete();
      touched_pw.delete();
      group_events.delete();
      expected_act.delete();
      expected_acf.delete();
      expected_prot.delete();
    endfunction

    // lane count from the id register
    function void set_lanes(int count);
      lanes = count;
      sessions = count * 512;
      lanes_known = 1;
    endfunction

    function bit lsp_undefined(int index);
      return undefined_lsp[index];
    endfunction

    function bit pw_undefined(int index);
      return undefined_pw[index];
    endfunction

    // expected words
    function void emit(int port, bit [31:0] data);
      expected_t word;
      word.data = data;
      word.pass_id = pass_id;
      word.after = pass_after;
      word.ordered = pass_ordered;
      word.order = order;
      order++;
      if (port == PORT_ACT) expected_act.push_back(word);
      else expected_acf.push_back(word);
    endfunction

    // predicted words for the scoreboard
    function int expected_count(int port);
      case (port)
        PORT_ACT: return expected_act.size();
        PORT_ACF: return expected_acf.size();
        default: return expected_prot.size();
      endcase
    endfunction

    function expected_t take_expected(int port);
      expected_t word;
      if (port == PORT_ACT) begin
        word = expected_act[0];
        expected_act.delete(0);
      end else if (port == PORT_ACF) begin
        word = expected_acf[0];
        expected_acf.delete(0);
      end else begin
        word = expected_prot[0];
        expected_prot.delete(0);
      end
      return word;
    endfunction

    function void emit_command(bit [1:0] reason, bit selected, int lsp_index, int group);
      expected_t word;
      word.data = protection_word(reason, selected, lsp_index, group);
      word.pass_id = -1;
      word.after = -1;
      word.ordered = 0;
      word.order = order;
      order++;
      expected_prot.push_back(word);
    endfunction

    // passes
    function void begin_pass(bit ordered, int after, bit from_config);
      pass_id++;
      visits = 0;
      capped = 0;
      pass_ordered = ordered;
      pass_after = after;
      config_pass = from_config;
      touched_lsp.delete();
      touched_pw.delete();
    endfunction

    function bit count_visit();
      if (visits >= VISIT_LIMIT) begin
        capped = 1;
        return 0;
      end
      visits++;
      return 1;
    endfunction

    function void end_pass();
      int ended;
      bit lost;
      ended = pass_id;
      lost = 0;
      foreach (touched_lsp[i]) begin
        if (visits_lsp[touched_lsp[i]] > 1) begin
          undefined_lsp[touched_lsp[i]] = 1;
          lost = 1;
        end
        visits_lsp[touched_lsp[i]] = 0;
      end
      foreach (touched_pw[i]) begin
        if (visits_pw[touched_pw[i]] > 1) begin
          undefined_pw[touched_pw[i]] = 1;
          lost = 1;
        end
        visits_pw[touched_pw[i]] = 0;
      end
      if (capped) begin
        status_cap = 1;
        caps++;
        mark_reachable_undefined(pass_root_kind, pass_root_index);
        lost = 1;
      end
      if (lost) drop_undefined_words(ended);
      touched_lsp.delete();
      touched_pw.delete();
      evaluate_dirty(ended);
    endfunction

    // entries left undefined by a pass
    function void drop_undefined_words(int ended);
      expected_t kept[$];
      kept.delete();
      foreach (expected_act[i])
        if (!(expected_act[i].pass_id == ended && word_undefined(expected_act[i].data))) kept.push_back(expected_act[i]);
      expected_act = kept;
      kept.delete();
      foreach (expected_acf[i])
        if (!(expected_acf[i].pass_id == ended && undefined_pw[expected_acf[i].data[25:16]])) kept.push_back(expected_acf[i]);
      expected_acf = kept;
    endfunction

    function bit word_undefined(bit [31:0] data);
      if (data[27:26] == 2'd2) return undefined_pw[data[25:16]];
      return undefined_lsp[data[25:16]];
    endfunction

    // root kind 0 section, 1 tunnel-level LSP, 2 inner-level LSP, 3 PW
    function void mark_reachable_undefined(int kind, int index);
      bit seen_lsp[1024];
      int tunnels[$];
      int inners[$];
      foreach (seen_lsp[i]) seen_lsp[i] = 0;
      if (kind == 0) begin
        for (int t = sec[index].tunnel_first; t < sec[index].tunnel_first + sec[index].tunnel_count && t < 1024; t++)
          tunnels.push_back(t);
      end else if (kind == 1) begin
        tunnels.push_back(index);
      end else if (kind == 2) begin
        inners.push_back(index);
      end else begin
        undefined_pw[index] = 1;
      end
      foreach (tunnels[i]) begin
        int t;
        t = tunnels[i];
        undefined_lsp[t] = 1;
        for (int p = lsp[t].pw_first; p < lsp[t].pw_first + lsp[t].pw_count && p < 1024; p++) undefined_pw[p] = 1;
        for (int n = lsp[t].inner_first; n < lsp[t].inner_first + lsp[t].inner_count && n < 1024; n++)
          if (!seen_lsp[n]) begin
            seen_lsp[n] = 1;
            inners.push_back(n);
          end
      end
      foreach (inners[i]) begin
        int n;
        n = inners[i];
        undefined_lsp[n] = 1;
        for (int p = lsp[n].pw_first; p < lsp[n].pw_first + lsp[n].pw_count && p < 1024; p++) undefined_pw[p] = 1;
      end
    endfunction

    function void visit_pw(int index, bit server, bit unknown);
      bit effective;
      if (!count_visit()) return;
      if (visits_pw[index] == 0) touched_pw.push_back(index);
      visits_pw[index]++;
      if (unknown) undefined_pw[index] = 1;
      pw[index].server = server;
      effective = pw[index].own | pw[index].server;
      if (!pw[index].reported && effective) begin
        if (!undefined_pw[index]) begin
          emit(PORT_ACT, action_word(pw[index].server ? CODE_AIS : CODE_LDI, 1, index, pw[index].own, pw[index].server));
          emit(PORT_ACF, ac_fault_word(1, index, pw[index].ac_id));
        end
        pw[index].reported = 1;
      end else if (pw[index].reported && !effective) begin
        if (!undefined_pw[index]) begin
          emit(PORT_ACT, action_word(CODE_CLEAR, 1, index, 0, 0));
          emit(PORT_ACF, ac_fault_word(0, index, pw[index].ac_id));
        end
        pw[index].reported = 0;
      end
    endfunction

    // one LSP visit, 0 at the visit limit
    function bit visit_lsp_entry(int index, bit server, bit unknown, bit from_group, bit group_client,
                                 output bit pass_value, output bit descend);
      bit effective;
      int group;
      pass_value = 0;
      descend = 0;
      if (!count_visit()) return 0;
      if (visits_lsp[index] == 0) touched_lsp.push_back(index);
      visits_lsp[index]++;
      if (unknown) undefined_lsp[index] = 1;
      if (!from_group) lsp[index].server = server;
      effective = lsp[index].own | lsp[index].server;
      if (!lsp[index].reported && effective) begin
        if (!undefined_lsp[index])
          emit(PORT_ACT, action_word(lsp[index].server ? CODE_AIS : CODE_LDI, 0, index, lsp[index].own, lsp[index].server));
        lsp[index].reported = 1;
      end else if (lsp[index].reported && !effective) begin
        if (!undefined_lsp[index]) emit(PORT_ACT, action_word(CODE_CLEAR, 0, index, 0, 0));
        lsp[index].reported = 0;
      end
      pass_value = effective;
      descend = 1;
      if (lsp[index].member) begin
        group = lsp[index].group;
        if (lsp[index].role) sf_protection[group] = effective;
        else sf_working[group] = effective;
        dirty[group] = 1;
        if (grp[group].enable) begin
          pass_value = from_group ? group_client : client[group];
          if (pass_value == lsp[index].passed && !config_pass) descend = 0;
        end
      end
      if (descend) lsp[index].passed = pass_value;
      return 1;
    endfunction

    function void visit_inner(int index, bit server, bit unknown, bit from_group, bit group_client);
      bit pass_value;
      bit descend;
      bit below_unknown;
      if (!visit_lsp_entry(index, server, unknown, from_group, group_client, pass_value, descend)) return;
      if (!descend) return;
      below_unknown = undefined_lsp[index];
      for (int p = lsp[index].pw_first; p < lsp[index].pw_first + lsp[index].pw_count; p++) begin
        if (capped) return;
        visit_pw(p, pass_value, below_unknown);
      end
    endfunction

    function void visit_tunnel(int index, bit server, bit unknown, bit from_group, bit group_client);
      bit pass_value;
      bit descend;
      bit below_unknown;
      if (!visit_lsp_entry(index, server, unknown, from_group, group_client, pass_value, descend)) return;
      if (!descend) return;
      below_unknown = undefined_lsp[index];
      for (int p = lsp[index].pw_first; p < lsp[index].pw_first + lsp[index].pw_count; p++) begin
        if (capped) return;
        visit_pw(p, pass_value, below_unknown);
      end
      for (int n = lsp[index].inner_first; n < lsp[index].inner_first + lsp[index].inner_count; n++) begin
        if (capped) return;
        visit_inner(n, pass_value, below_unknown, 0, 0);
      end
    endfunction

    // pass from an LSP, ranges by kind
    function void visit_lsp_root(int index, bit server, bit from_group, bit group_client);
      pass_root_kind = lsp[index].kind ? 2 : 1;
      pass_root_index = index;
      if (lsp[index].kind) visit_inner(index, server, undefined_lsp[index], from_group, group_client);
      else visit_tunnel(index, server, undefined_lsp[index], from_group, group_client);
    endfunction

    function void section_pass(int index);
      pass_root_kind = 0;
      pass_root_index = index;
      void'(count_visit());
      for (int t = sec[index].tunnel_first; t < sec[index].tunnel_first + sec[index].tunnel_count; t++) begin
        if (capped) break;
        visit_tunnel(t, sec[index].own, 0, 0, 0);
      end
    endfunction

    // protection
    function void evaluate_dirty(int after);
      for (int g = 0; g < 256; g++)
        if (dirty[g]) begin
          dirty[g] = 0;
          evaluate_group(g, after);
        end
    endfunction

    function void switch_path(int g, bit selected, bit [1:0] reason);
      grp[g].selected = selected;
      grp[g].phase = PHASE_IDLE;
      emit_command(reason, selected, selected ? grp[g].protection : grp[g].working, g);
    endfunction

    // one evaluation, marked or on a tick, keyed on the state and the wtr it reads
    function void evaluate_group(int g, int after, bit tick = 0);
      bit old_selected;
      bit working_fails;
      bit protection_fails;
      bit non_revertive;
      if (!grp[g].enable) return;
      old_selected = grp[g].selected;
      working_fails = sf_working[g];
      protection_fails = sf_protection[g];
      non_revertive = grp[g].wtr == 8'd255;
      if (!grp[g].selected) begin
        if (grp[g].phase == PHASE_IDLE) begin
          if (working_fails && !protection_fails) begin
            if (grp[g].hold_off == 0) begin
              switch_path(g, 1, 2'd0);
            end else begin
              grp[g].phase = PHASE_HOLD_OFF;
              grp[g].timer = grp[g].hold_off;
            end
          end
        end else if (grp[g].phase == PHASE_HOLD_OFF) begin
          if (!(working_fails && !protection_fails)) grp[g].phase = PHASE_IDLE;
          else if (tick && grp[g].timer == 1) switch_path(g, 1, 2'd0);
          else if (tick && grp[g].timer > 1) grp[g].timer--;
        end
      end else begin
        if (grp[g].phase == PHASE_IDLE) begin
          if (!working_fails) begin
            if (protection_fails) begin
              switch_path(g, 0, 2'd2);
            end else if (grp[g].wtr == 0) begin
              switch_path(g, 0, 2'd1);
            end else if (!non_revertive) begin
              grp[g].phase = PHASE_WTR;
              grp[g].timer = grp[g].wtr;
            end
          end
        end else if (grp[g].phase == PHASE_WTR) begin
          if (working_fails) grp[g].phase = PHASE_IDLE;
          else if (protection_fails) switch_path(g, 0, 2'd2);
          else if (non_revertive) grp[g].phase = PHASE_IDLE;
          else if (tick && grp[g].timer == 1) switch_path(g, 0, 2'd1);
          else if (tick && grp[g].timer > 1) grp[g].timer--;
        end
      end
      finish_group(g, old_selected, after);
    endfunction

    function void finish_group(int g, bit old_selected, int after);
      bit new_client;
      group_event_t event_word;
      new_client = grp[g].selected ? sf_protection[g] : sf_working[g];
      if (new_client != client[g] || grp[g].selected != old_selected) begin
        client[g] = new_client;
        event_word.group = g[7:0];
        event_word.client = new_client;
        event_word.working = grp[g].working;
        event_word.after = after;
        group_events.push_back(event_word);
      end
    endfunction

    function void group_pass(group_event_t event_word);
      begin_pass(0, event_word.after, 0);
      visit_lsp_root(event_word.working, 0, 1, event_word.client);
      end_pass();
    endfunction

    function void drain();
      while (group_events.size() > 0) begin
        group_event_t event_word;
        event_word = group_events[0];
        group_events.delete(0);
        group_pass(event_word);
      end
    endfunction

    // timer sweep of one group
    function void protection_tick(int g);
      evaluate_group(g, -1, 1);
      drain();
    endfunction

    // events
    function void section_event(int index, bit level);
      sec_applied[index] = level;
      sec_last = index;
      begin_pass(1, -1, 0);
      sec[index].own = level;
      section_pass(index);
      end_pass();
      drain();
    endfunction

    // sec_fault at one sampling edge
    function void section_sample(bit [63:0] level);
      bit [63:0] changed;
      int start;
      changed = level ^ sec_applied;
      if (changed == 0) return;
      start = sec_last;
      for (int step = 1; step <= 64; step++) begin
        int s;
        s = (start + step) % 64;
        if (changed[s]) section_event(s, level[s]);
      end
    endfunction

    function void own_event(bit is_pw, int index, bit value);
      begin_pass(0, -1, 0);
      if (is_pw) begin
        pass_root_kind = 3;
        pass_root_index = index;
        pw[index].own = value;
        visit_pw(index, pw[index].server, undefined_pw[index]);
      end else begin
        lsp[index].own = value;
        visit_lsp_root(index, lsp[index].server, 0, 0);
      end
      end_pass();
      drain();
    endfunction

    function void aging_overrun();
      for (int lane = 0; lane < lanes; lane++)
        if (aging_overruns != 8'hFF) aging_overruns++;
    endfunction

    // cc sessions
    function bit [9:0] reload(int s);
      return 10'(3 * ((sess[s].interval == 0) ? 1 : int'(sess[s].interval)));
    endfunction

    function void receive(bit [63:0] word);
      int s;
      s = word[11:0];
      if (s >= sessions) begin
        if (drops != 16'hFFFF) drops++;
        return;
      end
      if (!sess[s].enable) return;
      if (word[31:16] == sess[s].mep_id) begin
        sess[s].countdown = reload(s);
        sess[s].rdi = word[32];
        sess[s].mismatch = 0;
        if (sess[s].loc) begin
          sess[s].loc = 0;
          own_event(sess[s].level, sess[s].entity, 0);
        end
      end else begin
        sess[s].mismatch = 1;
        if (mismatches != 16'hFFFF) mismatches++;
      end
    endfunction

    function void aging(int lane, int word);
      int s;
      s = word * lanes + lane;
      if (!sess[s].enable || sess[s].loc) return;
      if (sess[s].countdown > 0) sess[s].countdown--;
      if (sess[s].countdown == 0) begin
        sess[s].loc = 1;
        own_event(sess[s].level, sess[s].entity, 1);
      end
    endfunction

    function void write_session(int s, bit [63:0] data);
      session_word_t next;
      bit restart;
      next = data;
      restart = next.enable != sess[s].enable || next.level != sess[s].level || next.entity != sess[s].entity;
      if (restart && sess[s].enable && sess[s].loc) own_event(sess[s].level, sess[s].entity, 0);
      sess[s] = (sess[s] & ~SESSION_CONFIG) | (data & SESSION_CONFIG);
      if (restart) begin
        sess[s].loc = 0;
        sess[s].rdi = 0;
        sess[s].mismatch = 0;
        sess[s].countdown = reload(s);
      end
    endfunction

    // walker tables
    function bit [7:0] write_section(int s, bit [63:0] data);
      section_word_t next;
      section_word_t old;
      next = data;
      old = sec[s];
      if (int'(next.tunnel_first) + int'(next.tunnel_count) > 1024) return 8'd2;
      if (next.tunnel_first != old.tunnel_first || next.tunnel_count != old.tunnel_count)
        for (int t = old.tunnel_first; t < old.tunnel_first + old.tunnel_count; t++)
          if (!inside_range(t, next.tunnel_first, next.tunnel_count)) begin
            begin_pass(1, -1, 1);
            visit_lsp_root(t, 0, 0, 0);
            end_pass();
          end
      sec[s] = (sec[s] & ~SECTION_CONFIG) | (data & SECTION_CONFIG);
      begin_pass(1, -1, 1);
      section_pass(s);
      end_pass();
      drain();
      return 8'd0;
    endfunction

    function bit inside_range(int index, int first, int count);
      return index >= first && index < first + count;
    endfunction

    function bit [7:0] write_lsp(int l, bit [63:0] data);
      lsp_word_t next;
      lsp_word_t old;
      bit changed;
      next = data;
      old = lsp[l];
      if (next.kind && next.inner_count != 0) return 8'd3;
      if (int'(next.pw_first) + int'(next.pw_count) > 1024) return 8'd2;
      if (int'(next.inner_first) + int'(next.inner_count) > 1024) return 8'd2;
      changed = next.pw_first != old.pw_first || next.pw_count != old.pw_count ||
                next.inner_first != old.inner_first || next.inner_count != old.inner_count ||
                next.member != old.member || next.group != old.group || next.role != old.role;
      if (changed) begin
        for (int p = old.pw_first; p < old.pw_first + old.pw_count; p++)
          if (!inside_range(p, next.pw_first, next.pw_count)) begin
            begin_pass(1, -1, 1);
            pass_root_kind = 3;
            pass_root_index = p;
            visit_pw(p, 0, undefined_pw[p]);
            end_pass();
          end
        if (!old.kind)
          for (int n = old.inner_first; n < old.inner_first + old.inner_count; n++)
            if (!inside_range(n, next.inner_first, next.inner_count)) begin
              begin_pass(1, -1, 1);
              visit_lsp_root(n, 0, 0, 0);
              end_pass();
            end
        if (old.member && (!next.member || next.group != old.group || next.role != old.role)) begin
          if (old.role) sf_protection[old.group] = 0;
          else sf_working[old.group] = 0;
          dirty[old.group] = 1;
        end
      end
      lsp[l] = (lsp[l] & ~LSP_CONFIG) | (data & LSP_CONFIG);
      if (changed) begin
        begin_pass(1, -1, 1);
        visit_lsp_root(l, lsp[l].server, 0, 0);
        end_pass();
      end
      drain();
      return 8'd0;
    endfunction

    // A write that changes enable sets the client defect itself and queues a group event ahead of its marked
    // evaluation, since the working member then passes its own effective defect or the client defect instead of the
    // other. A disable on the protection path sends a command to the written working member with reason 3.
    function void write_group(int g, bit [63:0] data);
      group_word_t next;
      bit old_enable;
      bit old_selected;
      group_event_t event_word;
      next = data;
      old_enable = grp[g].enable;
      old_selected = grp[g].selected;
      grp[g] = (grp[g] & ~GROUP_CONFIG) | (data & GROUP_CONFIG);
      if (next.enable != old_enable) begin
        grp[g].selected = 0;
        grp[g].phase = PHASE_IDLE;
        if (!next.enable && old_selected) emit_command(2'd3, 0, grp[g].working, g);
        client[g] = next.enable && sf_working[g];
        event_word.group = g[7:0];
        event_word.client = client[g];
        event_word.working = grp[g].working;
        event_word.after = -1;
        group_events.push_back(event_word);
      end
      dirty[g] = 1;
      evaluate_dirty(-1);
      drain();
    endfunction

    // configuration requests
    function int table_size(int table_number);
      case (table_number)
        0: return 6;
        1: return sessions;
        2: return 64;
        3: return 1024;
        4: return 1024;
        5: return 256;
        default: return 0;
      endcase
    endfunction

    function bit [63:0] counters_word();
      bit [63:0] word;
      word = '0;
      word[15:0] = drops;
      word[31:16] = mismatches;
      word[39:32] = aging_overruns;
      word[47:40] = prot_overruns;
      word[55:48] = refresh_overruns;
      return word;
    endfunction

    function bit [63:0] read_word(int table_number, int index, output bit [63:0] care);
      care = '1;
      case (table_number)
        0: begin
          case (index)
            0: begin
              if (!lanes_known) care[7:0] = '0;
              return ID_WORD | 64'(lanes);
            end
            1: return {40'b0, cc_div};
            2: return {40'b0, prot_div};
            3: return {32'b0, ais_div};
            4: begin
              if (!exact_overruns) care[55:32] = '0;
              return counters_word();
            end
            default: return {63'b0, status_cap};
          endcase
        end
        1: begin
          if (!exact_countdown) care[49:40] = '0;
          return sess[index];
        end
        2: return sec[index];
        3: begin
          lsp_word_t word;
          word = lsp[index];
          if (undefined_lsp[index]) care[59:56] = '0;
          if (!word.member) care[59] = 0;
          return word;
        end
        4: begin
          if (undefined_pw[index]) care[58:56] = '0;
          return pw[index];
        end
        default: begin
          care[47:40] = '0;
          return grp[index];
        end
      endcase
    endfunction

    function bit [7:0] write_word(int table_number, int index, bit [63:0] data);
      case (table_number)
        0: begin
          if (index >= 1 && index <= 3) divider_written[index] = 1;
          case (index)
            0, 4: return 8'd5;
            1: cc_div = data[23:0];
            2: prot_div = data[23:0];
            3: ais_div = data[31:0];
            default: if (data[0]) status_cap = 0;
          endcase
          return 8'd0;
        end
        1: begin
          write_session(index, data);
          return 8'd0;
        end
        2: return write_section(index, data);
        3: return write_lsp(index, data);
        4: begin
          pw[index] = (pw[index] & ~PW_CONFIG) | (data & PW_CONFIG);
          return 8'd0;
        end
        default: begin
          write_group(index, data);
          return 8'd0;
        end
      endcase
    endfunction

    function response_t request(bit [63:0] header, bit [63:0] data, int beats, bit cut);
      response_t response;
      bit [3:0] opcode;
      int table_number;
      int index;
      bit [7:0] status;
      bit [63:0] word;
      bit [63:0] care;
      opcode = header[63:60];
      table_number = header[59:56];
      index = header[11:0];
      status = 0;
      word = '0;
      care = '1;
      if (cut || !(opcode == 1 || opcode == 2) || table_number > 5 || (opcode == 2 && beats != 1) || (opcode == 1 && beats != 2))
        status = 8'd4;
      else if (index >= table_size(table_number))
        status = 8'd1;
      else if (opcode == 2)
        word = read_word(table_number, index, care);
      else
        status = write_word(table_number, index, data);
      response.header = '0;
      response.header[63:60] = (opcode == 1) ? 4'd9 : 4'd10;
      response.header[59:56] = header[59:56];
      response.header[55:48] = header[55:48];
      response.header[47:40] = status;
      response.header[11:0] = header[11:0];
      response.data = (status == 0) ? word : 64'b0;
      response.care = (status == 0) ? care : '1;
      return response;
    endfunction

    // one cfg_in beat, bit 0 a packet cut by sop, bit 1 a packet ended by eop
    function int config_beat(bit [63:0] data, bit sop, bit eop, output response_t cut, output response_t response);
      int ended;
      ended = 0;
      cut = '0;
      response = '0;
      if (in_packet && sop) begin
        in_packet = 0;
        cut = request(packet_header, packet_data, packet_beats, 1);
        ended = 1;
      end
      if (!in_packet) begin
        if (!sop) return ended;
        in_packet = 1;
        packet_header = data;
        packet_data = '0;
        packet_beats = 1;
      end else begin
        packet_beats++;
        if (packet_beats == 2) packet_data = data;
      end
      if (!eop) return ended;
      in_packet = 0;
      response = request(packet_header, packet_data, packet_beats, 0);
      return ended | 2;
    endfunction

  endclass

endpackage
