package fpe_scoreboard_pkg;

  import fpe_model_pkg::*;

  localparam int KEYS = 4096;

  function automatic string port_name(int port);
    case (port)
      PORT_ACT: return "act_data";
      PORT_ACF: return "acf_data";
      default: return "prot_data";
    endcase
  endfunction

  // act: level * 1024 + index, acf: PW index, prot: group
  function automatic int key_of(int port, bit [31:0] data);
    case (port)
      PORT_ACT: return int'(data[27:26]) * 1024 + int'(data[25:16]);
      PORT_ACF: return int'(data[25:16]);
      default: return int'(data[7:0]);
    endcase
  endfunction

  function automatic string key_name(int port, int key);
    if (port == PORT_ACT && key / 1024 == 1) return $sformatf("LSP %0d", key % 1024);
    if (port == PORT_ACT && key / 1024 == 2) return $sformatf("PW %0d", key % 1024);
    if (port == PORT_ACT) return $sformatf("level %0d index %0d", key / 1024, key % 1024);
    if (port == PORT_ACF) return $sformatf("PW %0d", key);
    return $sformatf("group %0d", key);
  endfunction

  typedef struct packed {
    int port;
    int key;
    int position;
  } arrival_t;

  // words compared by entity, in order
  class fpe_scoreboard;

    fpe_model model;
    string    name;
    longint   now;
    int       key_count;
    int       failures;

    expected_t expect_list[3][KEYS][$];
    bit [31:0] got_list[3][KEYS][$];
    longint    got_cycle[3][KEYS][$];
    int        matched[3][KEYS];
    bit        ignored[3][KEYS];
    bit        captured[3][KEYS];
    bit        key_dirty[3][KEYS];
    int        dirty_keys[$];
    int        total_expected[3];
    int        total_got[3];
    int        ignored_words[3];
    arrival_t  arrivals[$];
    int        order_pointer[3];
    int        order_max[3];
    int        after_first[longint];
    int        undefined_total;
    bit        undefined_possible;
    longint    last_word_cycle;
    longint    last_transfer[3];
    int        transfers[3];
    bit [31:0] captured_data[$];
    int        captured_port[$];
    longint    captured_cycle[$];
    bit        observed_reported[KEYS];
    longint    first_valid[KEYS];
    int        refresh_key[$];
    longint    refresh_cycle[$];
    bit [31:0] refresh_data[$];
    bit        refresh_check_state;

    function new(fpe_model model_handle, string test_name);
      model = model_handle;
      name = test_name;
      now = 0;
      key_count = KEYS;
      failures = 0;
      undefined_total = 0;
      undefined_possible = 0;
      last_word_cycle = 0;
      refresh_check_state = 0;
      for (int port = 0; port < 3; port++) begin
        transfers[port] = 0;
        last_transfer[port] = 0;
        ignored_words[port] = 0;
        total_expected[port] = 0;
        total_got[port] = 0;
        order_pointer[port] = 0;
        order_max[port] = 0;
        for (int key = 0; key < key_count; key++) begin
          matched[port][key] = 0;
          ignored[port][key] = 0;
          captured[port][key] = 0;
          key_dirty[port][key] = 0;
        end
      end
      for (int key = 0; key < key_count; key++) begin
        observed_reported[key] = 0;
        first_valid[key] = 0;
      end
    endfunction

    function void fail(string message);
      $display("%s: %s at cycle %0d (%0t)", name, message, now, $time);
      $display("BENCH FAIL %s", name);
      failures++;
      $error("%s: %s", name, message);
      $finish;
    endfunction

    function void mark_dirty(int port, int key);
      if (!key_dirty[port][key]) begin
        key_dirty[port][key] = 1;
        dirty_keys.push_back(port * KEYS + key);
      end
    endfunction

    // elements of arrays of queues are replaced whole, because the simulator loses a push_back made on them in place
    function void push_expected(int port, int key, expected_t word);
      expected_t list[$];
      list = expect_list[port][key];
      list.push_back(word);
      expect_list[port][key] = list;
    endfunction

    function void push_got(int port, int key, bit [31:0] data, longint at);
      bit [31:0] list[$];
      longint times[$];
      list = got_list[port][key];
      list.push_back(data);
      got_list[port][key] = list;
      times = got_cycle[port][key];
      times.push_back(at);
      got_cycle[port][key] = times;
    endfunction

    function void clear_key(int port, int key);
      expected_t no_words[$];
      bit [31:0] no_data[$];
      longint no_times[$];
      expect_list[port][key] = no_words;
      got_list[port][key] = no_data;
      got_cycle[port][key] = no_times;
      matched[port][key] = 0;
    endfunction

    function void mismatch(int port, int key, int position);
      fail($sformatf("mismatch on %s for %s, word %0d: expected %h, seen %h at cycle %0d", port_name(port),
                     key_name(port, key), position, expect_list[port][key][position].data, got_list[port][key][position],
                     got_cycle[port][key][position]));
    endfunction

    function void unexpected(int port, int key, int position);
      fail($sformatf("unexpected word on %s for %s: seen %h at cycle %0d", port_name(port), key_name(port, key),
                     got_list[port][key][position], got_cycle[port][key][position]));
    endfunction

    function void check_prefix(int port, int key);
      for (int i = matched[port][key]; i < got_list[port][key].size(); i++) begin
        if (i >= expect_list[port][key].size()) begin
          unexpected(port, key, i);
          return;
        end
        if (got_list[port][key][i] != expect_list[port][key][i].data) begin
          mismatch(port, key, i);
          return;
        end
      end
    endfunction

    // entries the model stops predicting
    function void set_ignored(int port, int key);
      if (ignored[port][key]) return;
      check_prefix(port, key);
      total_expected[port] -= expect_list[port][key].size();
      total_got[port] -= got_list[port][key].size();
      ignored[port][key] = 1;
    endfunction

    function void sync_undefined();
      int count;
      count = 0;
      for (int i = 0; i < 1024; i++) count += model.lsp_undefined(i) + model.pw_undefined(i);
      if (count == undefined_total) return;
      undefined_total = count;
      for (int i = 0; i < 1024; i++) begin
        if (model.lsp_undefined(i)) set_ignored(PORT_ACT, 1024 + i);
        if (model.pw_undefined(i)) begin
          set_ignored(PORT_ACT, 2048 + i);
          set_ignored(PORT_ACF, i);
        end
      end
    endfunction

    function void pull();
      expected_t word;
      int key;
      if (undefined_possible) sync_undefined();
      for (int port = 0; port < 3; port++)
        while (model.expected_count(port) > 0) begin
          word = model.take_expected(port);
          key = key_of(port, word.data);
          if (ignored[port][key] || captured[port][key]) continue;
          push_expected(port, key, word);
          total_expected[port]++;
          mark_dirty(port, key);
        end
    endfunction

    // word taken at the next edge
    function void record(int port, bit [31:0] data);
      int key;
      key = key_of(port, data);
      transfers[port]++;
      last_transfer[port] = now + 1;
      if (port == PORT_ACT && data[31:28] == CODE_REFRESH) begin
        check_refresh(data);
        return;
      end
      last_word_cycle = now + 1;
      if (port == PORT_ACT) begin
        if (data[31:28] == CODE_AIS || data[31:28] == CODE_LDI) observed_reported[key] = 1;
        if (data[31:28] == CODE_CLEAR) observed_reported[key] = 0;
      end
      if (captured[port][key]) begin
        captured_data.push_back(data);
        captured_port.push_back(port);
        captured_cycle.push_back(now + 1);
        return;
      end
      if (ignored[port][key]) begin
        ignored_words[port]++;
        return;
      end
      push_got(port, key, data, now + 1);
      begin
        arrival_t arrival;
        arrival.port = port;
        arrival.key = key;
        arrival.position = got_list[port][key].size() - 1;
        arrivals.push_back(arrival);
      end
      total_got[port]++;
      mark_dirty(port, key);
    endfunction

    // first cycle of AIS or LDI offered
    function void offered(bit [31:0] data);
      int key;
      key = key_of(PORT_ACT, data);
      if ((data[31:28] == CODE_AIS || data[31:28] == CODE_LDI) && first_valid[key] == 0) first_valid[key] = now;
    endfunction

    function void check_refresh(bit [31:0] data);
      int key;
      int index;
      key = key_of(PORT_ACT, data);
      index = key % 1024;
      refresh_key.push_back(key);
      refresh_cycle.push_back(now + 1);
      refresh_data.push_back(data);
      if (data[27:26] != 2'd1 && data[27:26] != 2'd2) fail($sformatf("refresh word with level %0d: %h", data[27:26], data));
      if (data[13:0] != 0) fail($sformatf("refresh word with reserved bits set: %h", data));
      if (ignored[PORT_ACT][key] || captured[PORT_ACT][key]) return;
      if (!observed_reported[key])
        fail($sformatf("AIS refresh for %s, which is not in AIS or LDI: %h", key_name(PORT_ACT, key), data));
      if (refresh_check_state) begin
        bit own;
        bit server;
        if (key / 1024 == 1) begin
          own = model.lsp[index].own;
          server = model.lsp[index].server;
        end else begin
          own = model.pw[index].own;
          server = model.pw[index].server;
        end
        if (data[15] != own || data[14] != server)
          fail($sformatf("AIS refresh for %s carries own %0d server %0d, expected %0d %0d", key_name(PORT_ACT, key),
                         data[15], data[14], own, server));
      end
    endfunction

    function void compare();
      pull();
      while (dirty_keys.size() > 0) begin
        int port;
        int key;
        int common;
        port = dirty_keys[0] / KEYS;
        key = dirty_keys[0] % KEYS;
        dirty_keys.delete(0);
        key_dirty[port][key] = 0;
        if (ignored[port][key] || captured[port][key]) continue;
        common = got_list[port][key].size();
        if (expect_list[port][key].size() < common) common = expect_list[port][key].size();
        for (int i = matched[port][key]; i < common; i++)
          if (got_list[port][key][i] != expect_list[port][key][i].data) begin
            mismatch(port, key, i);
            return;
          end
        if (common > matched[port][key]) matched[port][key] = common;
        if (got_list[port][key].size() > expect_list[port][key].size()) begin
          unexpected(port, key, common);
          return;
        end
      end
      for (int port = 0; port < 2; port++) check_order(port);
    endfunction

    // pass order on one port
    function void check_order(int port);
      while (order_pointer[port] < arrivals.size()) begin
        arrival_t arrival;
        expected_t word;
        longint pass_key;
        int here;
        here = order_pointer[port];
        arrival = arrivals[here];
        if (arrival.port != port || ignored[port][arrival.key] || captured[port][arrival.key]) begin
          order_pointer[port]++;
          continue;
        end
        if (arrival.position >= matched[port][arrival.key]) break;
        word = expect_list[port][arrival.key][arrival.position];
        pass_key = longint'(port) * 64'h1_0000_0000 + longint'(word.pass_id);
        if (after_first.exists(pass_key) && after_first[pass_key] < here) begin
          fail($sformatf("word %h on %s belongs to a pass whose group event words left before it", word.data,
                         port_name(port)));
          return;
        end
        if (word.ordered) begin
          if (word.pass_id < order_max[port]) begin
            fail($sformatf("word %h on %s left after a word of a later pass", word.data, port_name(port)));
            return;
          end
          order_max[port] = word.pass_id;
        end
        if (word.after >= 0) begin
          pass_key = longint'(port) * 64'h1_0000_0000 + longint'(word.after);
          if (!after_first.exists(pass_key)) after_first[pass_key] = here;
        end
        order_pointer[port]++;
      end
    endfunction

    function bit complete();
      for (int port = 0; port < 3; port++)
        if (total_got[port] < total_expected[port]) return 0;
      return 1;
    endfunction

    function void report_missing();
      for (int port = 0; port < 3; port++)
        for (int key = 0; key < key_count; key++)
          if (!ignored[port][key] && !captured[port][key] && expect_list[port][key].size() > got_list[port][key].size())
            fail($sformatf("missing word on %s for %s: expected %h, %0d of %0d seen", port_name(port), key_name(port, key),
                           expect_list[port][key][got_list[port][key].size()].data, got_list[port][key].size(),
                           expect_list[port][key].size()));
    endfunction

    // words cut by a reset
    function void flush();
      pull();
      for (int port = 0; port < 3; port++) begin
        for (int key = 0; key < key_count; key++) begin
          if (!ignored[port][key] && !captured[port][key]) check_prefix(port, key);
          if (expect_list[port][key].size() > 0 || got_list[port][key].size() > 0) clear_key(port, key);
          matched[port][key] = 0;
          ignored[port][key] = 0;
          key_dirty[port][key] = 0;
        end
        order_pointer[port] = 0;
        order_max[port] = 0;
        total_expected[port] = 0;
        total_got[port] = 0;
      end
      dirty_keys.delete();
      arrivals.delete();
      after_first.delete();
      for (int key = 0; key < key_count; key++) observed_reported[key] = 0;
      undefined_total = 0;
    endfunction

    function void capture(int port, int key, bit on);
      compare();
      if (on) begin
        set_ignored(port, key);
      end else begin
        ignored[port][key] = 0;
        clear_key(port, key);
      end
      captured[port][key] = on;
    endfunction

    function longint last_cycle_of(int port, int first_key, int count);
      longint last;
      last = 0;
      for (int key = first_key; key < first_key + count; key++)
        foreach (got_cycle[port][key][i])
          if (got_cycle[port][key][i] > last) last = got_cycle[port][key][i];
      return last;
    endfunction

    // words predicted before another port's nth
    function int words_before(int port, int other, int nth, int from_order);
      int orders[$];
      int limit;
      int count;
      pull();
      for (int key = 0; key < key_count; key++)
        foreach (expect_list[other][key][i])
          if (expect_list[other][key][i].order >= from_order) orders.push_back(expect_list[other][key][i].order);
      orders.sort();
      if (orders.size() < nth) return 0;
      limit = orders[nth - 1];
      count = 0;
      for (int key = 0; key < key_count; key++)
        foreach (expect_list[port][key][i])
          if (expect_list[port][key][i].order >= from_order && expect_list[port][key][i].order < limit) count++;
      return count;
    endfunction

    function int captured_words(int port, int key, ref bit [31:0] words[$]);
      words.delete();
      foreach (captured_data[i])
        if (captured_port[i] == port && key_of(port, captured_data[i]) == key) words.push_back(captured_data[i]);
      return words.size();
    endfunction

  endclass

endpackage
