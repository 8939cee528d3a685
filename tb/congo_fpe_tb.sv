`timescale 1ns/1ps

module congo_fpe_tb;

  import fpe_model_pkg::*;
  import fpe_scoreboard_pkg::*;

  localparam int T_CONTROL = 0;
  localparam int T_SESSION = 1;
  localparam int T_SECTION = 2;
  localparam int T_LSP = 3;
  localparam int T_PW = 4;
  localparam int T_GROUP = 5;

  localparam int READY_ACT = 0;
  localparam int READY_ACF = 1;
  localparam int READY_PROT = 2;
  localparam int READY_CFG = 3;
  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int RANDOM = 2;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STAT = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE = 32'h1CF9E001;

  localparam int CC_SWEEP_LAG = 1;
  localparam int PROT_SWEEP_LAG = 1;

  // the owner's read of a group word is searched for between the first two offsets, and writes land up to RACE_SPAN
  // cycles either side of it
  localparam int RACE_EARLY = -24;
  localparam int RACE_LATE = 40;
  localparam int RACE_SPAN = 8;
  localparam int RACE_KINDS = 9;

  // under full receive load the sweep reads its last word 16 cycles before an 8,192-cycle tick, so this leaves 8
  localparam int FULL_LOAD_DIVIDER = 8192 - 16 + 8;

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        cc_rx_valid = 0;
  wire         cc_rx_ready;
  logic [63:0] cc_rx_data = '0;
  logic [63:0] sec_fault = '0;
  logic        cfg_in_valid = 0;
  wire         cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic        cfg_in_sop = 0;
  logic        cfg_in_eop = 0;
  wire         cfg_out_valid;
  logic        cfg_out_ready = 0;
  wire  [63:0] cfg_out_data;
  wire         cfg_out_sop;
  wire         cfg_out_eop;
  wire         act_valid;
  logic        act_ready = 0;
  wire  [31:0] act_data;
  wire         acf_valid;
  logic        acf_ready = 0;
  wire  [31:0] acf_data;
  wire         prot_valid;
  logic        prot_ready = 0;
  wire  [31:0] prot_data;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  congo_fpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cc_rx_valid   (cc_rx_valid),
    .cc_rx_ready   (cc_rx_ready),
    .cc_rx_data    (cc_rx_data),
    .sec_fault     (sec_fault),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_eop    (cfg_in_eop),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_eop   (cfg_out_eop),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .acf_valid     (acf_valid),
    .acf_ready     (acf_ready),
    .acf_data      (acf_data),
    .prot_valid    (prot_valid),
    .prot_ready    (prot_ready),
    .prot_data     (prot_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  fpe_model model;
  string test_name = "";
  real period_ns = 8.695;

  // clocks
  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // jtag_tck stops low, as IEEE 1149.1 allows
  bit tck_stopped = 0;
  initial forever #20 jtag_tck = tck_stopped ? 1'b0 : ~jtag_tck;

  longint cycle = 0;
  longint watchdog_cycles = 400000;
  event sampled;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
  end

  int failures = 0;

  function automatic void fail(string message);
    $display("%s: %s at cycle %0d (%0t)", test_name, message, cycle, $time);
    $display("BENCH FAIL %s", test_name);
    failures++;
    $error("%s: %s", test_name, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  // figure and timing checks fail at the end of the run
  int deferred = 0;
  bit trace = 0;
  function automatic void defer(string message);
    $display("%s: check failed: %s at cycle %0d", test_name, message, cycle);
    deferred++;
  endfunction

  // run state
  bit     functional = 0;
  bit     clear_check = 0;
  bit     cut_allowed = 0;
  bit     expect_drop = 0;
  longint drop_deadline = 0;
  longint clear_start = 0;
  longint release_cycle = 0;
  longint release_min = 512;
  longint release_max = 560;
  int     releases = 0;
  int     ready_mode[4] = '{HIGH, HIGH, HIGH, HIGH};
  longint cc_count = 0;
  longint prot_count = 0;
  longint ais_count = 0;
  longint cc_ticks = 0;
  longint prot_ticks = 0;
  longint ais_ticks = 0;
  bit     cc_sweep_active = 0;
  longint cc_sweep_end = 0;
  longint cc_tick_margin = 1000000;
  bit     cc_sweep_held = 0;
  longint cc_sweep_start = 0;
  int     cc_sweep_word = 0;
  bit     prot_sweep_active = 0;
  bit     prot_sweep_held = 0;
  longint prot_sweep_start = 0;
  int     prot_sweep_group = 0;

  fpe_scoreboard board;
  bit output_busy = 0;

  // configuration traffic
  typedef struct packed {
    bit [63:0] data;
    bit        sop;
    bit        eop;
    int        id;
    int        cut_id;
  } beat_t;

  beat_t     cfg_queue[$];
  bit        cfg_pending = 0;
  int        cfg_next_id = 1;
  response_t response_expected[$];
  int        response_id[$];
  bit [63:0] response_data[int];
  bit [7:0]  response_status[int];
  longint    response_cycle[int];
  longint    request_cycle[int];
  bit        racing_read[int];
  bit        response_second = 0;
  bit [63:0] response_header = '0;
  longint    cfg_first_transfer = 0;

  bit [63:0] cc_queue[$];
  bit        cc_pending = 0;
  longint    cc_first_transfer = 0;
  longint    cc_last_transfer = 0;
  longint    cc_transfer_cycles[$];

  function automatic void beat_taken(beat_t beat);
    response_t cut;
    response_t response;
    int ended;
    if (cfg_first_transfer == 0) cfg_first_transfer = cycle;
    ended = model.config_beat(beat.data, beat.sop, beat.eop, cut, response);
    if (ended[0]) begin
      response_expected.push_back(cut);
      response_id.push_back(beat.cut_id);
      request_cycle[beat.cut_id] = cycle;
    end
    if (ended[1]) begin
      // a read racing an owner update is judged by the test, so only its configuration fields are compared here
      if (racing_read.exists(beat.id)) response.care &= GROUP_CONFIG;
      response_expected.push_back(response);
      response_id.push_back(beat.id);
      request_cycle[beat.id] = cycle;
    end
  endfunction

  function automatic void response_taken(bit [63:0] data, bit sop, bit eop);
    if (!response_second) begin
      if (!sop || eop) fail($sformatf("response header beat with sop %0d eop %0d", sop, eop));
      response_header = data;
      response_second = 1;
    end else begin
      response_t expected;
      int id;
      if (sop || !eop) fail($sformatf("response data beat with sop %0d eop %0d", sop, eop));
      response_second = 0;
      if (response_expected.size() == 0)
        fail($sformatf("unexpected response %h %h on cfg_out_data", response_header, data));
      expected = response_expected[0];
      response_expected.delete(0);
      id = response_id[0];
      response_id.delete(0);
      if (response_header != expected.header)
        fail($sformatf("mismatch on cfg_out_data header: expected %h, seen %h", expected.header, response_header));
      if ((data & expected.care) != (expected.data & expected.care))
        fail($sformatf("mismatch on cfg_out_data for table %0d index %0d: expected %h (care %h), seen %h",
                       expected.header[59:56], expected.header[11:0], expected.data, expected.care, data));
      response_data[id] = data;
      response_status[id] = response_header[47:40];
      response_cycle[id] = cycle + 1;
    end
  endfunction


  // monitors and drivers, at the falling edge
  bit [65:0] previous_data[4];
  bit        previous_valid[4];
  bit        previous_taken[4];

  function automatic bit ready_value(int port);
    case (ready_mode[port])
      HIGH: return 1;
      LOW: return 0;
      default: return $urandom_range(0, 1);
    endcase
  endfunction

  function automatic void check_held(int port, bit valid, bit [65:0] data, bit ready, string name);
    if (!cut_allowed && !clear_check && previous_valid[port] && !previous_taken[port])
      if (!valid || data != previous_data[port])
        fail($sformatf("%s changed or dropped valid before its transfer (was %h)", name, previous_data[port]));
    previous_valid[port] = valid;
    previous_data[port] = data;
    previous_taken[port] = valid && ready;
  endfunction

  always @(negedge clk) begin
    if (board != null) board.now = cycle;
    act_ready = ready_value(READY_ACT);
    acf_ready = ready_value(READY_ACF);
    prot_ready = ready_value(READY_PROT);
    cfg_out_ready = ready_value(READY_CFG);
    output_busy = act_valid || acf_valid || prot_valid;

    // reset and clear
    if (clear_check) begin
      if (cc_rx_ready || cfg_in_ready) begin
        if (!(cc_rx_ready && cfg_in_ready))
          fail($sformatf("not every input port accepts in the first cycle after release (cc_rx_ready %0d cfg_in_ready %0d)",
                         cc_rx_ready, cfg_in_ready));
        if (act_valid || acf_valid || prot_valid || cfg_out_valid) fail("an output is valid in the release cycle");
        if (cycle - clear_start < release_min || cycle - clear_start > release_max)
          fail($sformatf("functional access released %0d cycles after the reset or run began, expected %0d to %0d",
                         cycle - clear_start, release_min, release_max));
        clear_check = 0;
        cut_allowed = 0;
        functional = 1;
        release_cycle = cycle;
        releases++;
        cc_count = 0;
        prot_count = 0;
        ais_count = 0;
        cc_ticks = 0;
        prot_ticks = 0;
        ais_ticks = 0;
        cc_sweep_active = 0;
        cc_sweep_held = 0;
        prot_sweep_active = 0;
        prot_sweep_held = 0;
        previous_valid = '{0, 0, 0, 0};
      end else if (act_valid || acf_valid || prot_valid || cfg_out_valid) begin
        fail("an output is valid during reset or the memory clear");
      end
    end

    // MBIST start
    if (expect_drop && !cc_rx_ready && !cfg_in_ready && !act_valid && !acf_valid && !prot_valid && !cfg_out_valid) begin
      expect_drop = 0;
      begin_clear(5000, 8000);
    end else if (expect_drop && cycle > drop_deadline) begin
      fail("the ports did not drop to idle after the MBIST request");
    end

    if (functional) begin
      // outputs
      check_held(READY_ACT, act_valid, {34'b0, act_data}, act_ready, "act_data");
      check_held(READY_ACF, acf_valid, {34'b0, acf_data}, acf_ready, "acf_data");
      check_held(READY_PROT, prot_valid, {34'b0, prot_data}, prot_ready, "prot_data");
      check_held(READY_CFG, cfg_out_valid, {cfg_out_sop, cfg_out_eop, cfg_out_data}, cfg_out_ready, "cfg_out_data");
      board.pull();
      if (act_valid) board.offered(act_data);
      if (act_valid && act_ready) board.record(PORT_ACT, act_data);
      if (acf_valid && acf_ready) board.record(PORT_ACF, acf_data);
      if (prot_valid && prot_ready) board.record(PORT_PROT, prot_data);
      if (cfg_out_valid && cfg_out_ready) response_taken(cfg_out_data, cfg_out_sop, cfg_out_eop);

      // configuration requests
      if (cfg_pending) begin
        beat_taken(cfg_queue[0]);
        cfg_queue.delete(0);
        cfg_pending = 0;
      end
      if (cfg_queue.size() > 0) begin
        cfg_in_valid = 1;
        cfg_in_data = cfg_queue[0].data;
        cfg_in_sop = cfg_queue[0].sop;
        cfg_in_eop = cfg_queue[0].eop;
        cfg_pending = cfg_in_ready;
      end else begin
        cfg_in_valid = 0;
      end

      // receive events
      if (cc_pending) begin
        bit [63:0] word;
        word = cc_queue[0];
        cc_queue.delete(0);
        if (cc_first_transfer == 0) cc_first_transfer = cycle;
        cc_last_transfer = cycle;
        cc_transfer_cycles.push_back(cycle);
        model.receive(word);
        cc_pending = 0;
      end
      if (cc_queue.size() > 0) begin
        cc_rx_valid = 1;
        cc_rx_data = cc_queue[0];
        cc_pending = cc_rx_ready;
      end else begin
        cc_rx_valid = 0;
      end
    end else begin
      // requests offered during reset wait for the release
      if (cfg_queue.size() > 0) begin
        cfg_in_valid = 1;
        cfg_in_data = cfg_queue[0].data;
        cfg_in_sop = cfg_queue[0].sop;
        cfg_in_eop = cfg_queue[0].eop;
      end else begin
        cfg_in_valid = 0;
      end
      if (cc_queue.size() > 0) begin
        cc_rx_valid = 1;
        cc_rx_data = cc_queue[0];
      end else begin
        cc_rx_valid = 0;
      end
    end
    -> sampled;
  end

  // model inputs at the sampling edge
  always @(posedge clk) begin
    if (functional) begin
      model.section_sample(sec_fault);
      if (model.divider_written[1]) cc_count = 0;
      if (model.divider_written[2]) prot_count = 0;
      if (model.divider_written[3]) ais_count = 0;
      model.divider_written = '{0, 0, 0, 0};
      cc_count++;
      if (cc_count >= ((model.cc_div == 0) ? 1 : model.cc_div)) begin
        cc_count = 0;
        cc_ticks++;
        if (!cc_sweep_active) begin
          cc_sweep_active = 1;
          cc_sweep_start = cycle;
          cc_sweep_word = 0;
          if (cycle - cc_sweep_end < cc_tick_margin) cc_tick_margin = cycle - cc_sweep_end;
        end else begin
          cc_sweep_held = 1;
          model.aging_overrun();
          if (cc_sweep_start + 2 * 512 - cycle < cc_tick_margin) cc_tick_margin = cc_sweep_start + 2 * 512 - cycle;
        end
      end
      while (cc_sweep_active && cycle - cc_sweep_start >= 2 * cc_sweep_word + CC_SWEEP_LAG) begin
        for (int lane = 0; lane < model.lanes; lane++) model.aging(lane, cc_sweep_word);
        cc_sweep_word++;
        if (cc_sweep_word == 512) begin
          cc_sweep_end = cycle;
          cc_sweep_active = cc_sweep_held;
          cc_sweep_held = 0;
          cc_sweep_start = cycle;
          cc_sweep_word = 0;
        end
      end
      prot_count++;
      if (prot_count >= ((model.prot_div == 0) ? 1 : model.prot_div)) begin
        prot_count = 0;
        prot_ticks++;
        if (!prot_sweep_active) begin
          prot_sweep_active = 1;
          prot_sweep_start = cycle;
          prot_sweep_group = 0;
        end else begin
          prot_sweep_held = 1;
        end
      end
      while (prot_sweep_active && cycle - prot_sweep_start >= 2 * prot_sweep_group + PROT_SWEEP_LAG) begin
        model.protection_tick(prot_sweep_group);
        prot_sweep_group++;
        if (prot_sweep_group == 256) begin
          prot_sweep_active = prot_sweep_held;
          prot_sweep_held = 0;
          prot_sweep_start = cycle;
          prot_sweep_group = 0;
        end
      end
      ais_count++;
      if (ais_count >= ((model.ais_div == 0) ? 1 : model.ais_div)) begin
        ais_count = 0;
        ais_ticks++;
      end
    end
  end

  // reset or MBIST start
  function automatic void begin_clear(longint minimum, longint maximum);
    board.flush();
    cfg_queue.delete();
    cfg_pending = 0;
    response_expected.delete();
    response_id.delete();
    response_second = 0;
    cc_queue.delete();
    cc_pending = 0;
    model.reset();
    functional = 0;
    clear_check = 1;
    cut_allowed = 1;
    clear_start = cycle;
    release_min = minimum;
    release_max = maximum;
    cfg_first_transfer = 0;
    cc_first_transfer = 0;
  endfunction

  // bench state, also for random starts
  bit watch_cc_ready = 0;
  bit scan_done = 0;
  bit [63:0] scan_result = '0;

  function automatic void initialize_bench();
    functional = 0;
    clear_check = 0;
    cut_allowed = 0;
    expect_drop = 0;
    watch_cc_ready = 0;
    cfg_pending = 0;
    cc_pending = 0;
    response_second = 0;
    cfg_next_id = 1;
    releases = 0;
    failures = 0;
    deferred = 0;
    trace = $test$plusargs("trace");
    ready_mode = '{HIGH, HIGH, HIGH, HIGH};
    previous_valid = '{0, 0, 0, 0};
    previous_taken = '{0, 0, 0, 0};
  endfunction

  always @(negedge clk)
    if (watch_cc_ready && functional && !cc_rx_ready) fail("cc_rx_ready dropped while the core should be running");

  // the test procedures set these and the ports follow on their edges, because the simulator does not re-evaluate
  // combinational logic, in the flattened design or here, after a write made inside a class
  logic [63:0] sec_request = '0;
  logic        sec_written = 0;
  logic        rst_request = 0;
  logic        trst_request = 0;
  logic        tms_request = 1;
  logic        tdi_request = 0;

  always @(posedge sec_written) begin
    sec_fault = sec_request;
    sec_written = 0;
  end
  always @(posedge rst_request or negedge rst_request) rst_n = rst_request;
  always @(posedge trst_request or negedge trst_request) jtag_trst_n = trst_request;
  always @(posedge tms_request or negedge tms_request or posedge tdi_request or negedge tdi_request) begin
    jtag_tms = tms_request;
    jtag_tdi = tdi_request;
  end

  // macro that tests/cases/mbist_macro_fault.sv holds a stuck bit in, in the interface's order of the MBIST flags
  int fault_macro = -1;

  // test procedures sit in a class because the simulator copies a module task into every call site
  class procedures;

    function automatic void fail(string message);
      $display("%s: %s at cycle %0d (%0t)", test_name, message, cycle, $time);
      $display("BENCH FAIL %s", test_name);
      failures++;
      $error("%s: %s", test_name, message);
      $finish;
    endfunction

    function automatic void note(string message);
      $display("%s: %s", test_name, message);
    endfunction

    // session of a lane and word
    function automatic int sid(int lane, int word);
      return word * model.lanes + lane;
    endfunction

    // next loss word time
    function automatic longint next_loss(longint anchor, longint period);
      longint at;
      at = anchor;
      while (at < cycle + 100) at += period;
      return at;
    endfunction

    // offsets -3 to +3 tried
    function automatic bit pair_done(int first_late, int tried[$]);
      if (first_late == 1000) return 0;
      for (int d = -3; d <= 3; d++) begin
        bit covered;
        covered = 0;
        foreach (tried[i]) if (tried[i] == first_late + d) covered = 1;
        if (!covered) return 0;
      end
      return 1;
    endfunction

    // race sessions and PWs
    function automatic int race_word(int lane, int turn);
      return 8 + 3 * lane + turn;
    endfunction

    function automatic int race_pw(int word);
      return 32 + word - 8;
    endfunction

    function automatic bit [63:0] header(int opcode, int table_number, int tag, int index);
      bit [63:0] word;
      word = '0;
      word[63:60] = opcode[3:0];
      word[59:56] = table_number[3:0];
      word[55:48] = tag[7:0];
      word[11:0] = index[11:0];
      return word;
    endfunction

    function automatic int post_read(int table_number, int index);
      beat_t beat;
      int id;
      id = cfg_next_id++;
      beat.data = header(2, table_number, id, index);
      beat.sop = 1;
      beat.eop = 1;
      beat.id = id;
      cfg_queue.push_back(beat);
      return id;
    endfunction

    function automatic int post_write(int table_number, int index, bit [63:0] data);
      beat_t beat;
      int id;
      id = cfg_next_id++;
      beat.data = header(1, table_number, id, index);
      beat.sop = 1;
      beat.eop = 0;
      beat.id = id;
      cfg_queue.push_back(beat);
      beat.data = data;
      beat.sop = 0;
      beat.eop = 1;
      cfg_queue.push_back(beat);
      return id;
    endfunction

    function automatic int post_beat(bit [63:0] data, bit sop, bit eop, bit answered);
      beat_t beat;
      int id;
      id = answered ? cfg_next_id : 0;
      if (answered && eop) cfg_next_id++;
      beat.data = data;
      beat.sop = sop;
      beat.eop = eop;
      beat.id = id;
      cfg_queue.push_back(beat);
      return id;
    endfunction

    function automatic int post_receive(int session, int mep, bit rdi);
      bit [63:0] word;
      word = '0;
      word[11:0] = session[11:0];
      word[31:16] = mep[15:0];
      word[32] = rdi;
      cc_queue.push_back(word);
      return cc_queue.size();
    endfunction

    // waiting
    task automatic wait_cycles(longint count);
      repeat (count) @(sampled);
    endtask

    task automatic wait_until(longint target);
      while (cycle < target) @(sampled);
    endtask

    task automatic wait_release(longint limit = 20000);
      longint start;
      start = cycle;
      while (!functional) begin
        @(sampled);
        if (cycle - start > limit) fail("functional access never released");
      end
    endtask

    // wait for every predicted word
    task automatic settle(longint limit = 30000, int quiet = 48);
      longint start;
      int idle;
      int id;
      start = cycle;
      idle = 0;
      id = 0;
      forever begin
        @(sampled);
        board.pull();
        if (output_busy || cfg_queue.size() > 0 || cc_queue.size() > 0 || cfg_pending || cc_pending) idle = 0;
        else idle++;
        // a read through the event queue is answered after every earlier event is applied, which a write response is not
        if (idle >= quiet && board.complete() && id == 0) id = post_read(T_LSP, 0);
        if (id != 0 && response_status.exists(id) && idle >= quiet && board.complete()) break;
        if (cycle - start > limit) begin
          board.compare();
          board.report_missing();
          fail($sformatf("outputs did not settle within %0d cycles", limit));
        end
      end
      board.compare();
    endtask

    task automatic settle_ports(bit act_port, bit acf_port, longint limit);
      longint start;
      start = cycle;
      forever begin
        @(sampled);
        board.pull();
        if ((!act_port || board.total_got[PORT_ACT] >= board.total_expected[PORT_ACT]) &&
            (!acf_port || board.total_got[PORT_ACF] >= board.total_expected[PORT_ACF])) break;
        if (cycle - start > limit) begin
          board.compare();
          fail($sformatf("words did not leave within %0d cycles (act %0d of %0d, acf %0d of %0d)", limit,
                         board.total_got[PORT_ACT], board.total_expected[PORT_ACT], board.total_got[PORT_ACF], board.total_expected[PORT_ACF]));
        end
      end
      board.compare();
    endtask

    // configuration access
    task automatic wait_response(int id, longint limit = 30000);
      longint start;
      start = cycle;
      while (!response_status.exists(id)) begin
        @(sampled);
        if (cycle - start > limit) fail($sformatf("no response to request %0d within %0d cycles", id, limit));
      end
    endtask

    task automatic cfg_write(int table_number, int index, bit [63:0] data, int status = 0);
      int id;
      id = post_write(table_number, index, data);
      wait_response(id);
      if (response_status[id] != status)
        fail($sformatf("write of table %0d index %0d answered status %0d, the test expects %0d", table_number, index,
                       response_status[id], status));
    endtask

    task automatic cfg_read(int table_number, int index, output bit [63:0] data, input int status = 0);
      int id;
      id = post_read(table_number, index);
      wait_response(id);
      if (response_status[id] != status)
        fail($sformatf("read of table %0d index %0d answered status %0d, the test expects %0d", table_number, index,
                       response_status[id], status));
      data = response_data[id];
    endtask

    task automatic cfg_check(int table_number, int index);
      bit [63:0] data;
      cfg_read(table_number, index, data);
    endtask

    task automatic cfg_drain(longint limit = 200000);
      longint start;
      start = cycle;
      while (cfg_queue.size() > 0 || response_expected.size() > 0 || cfg_pending) begin
        @(sampled);
        if (cycle - start > limit) fail("configuration requests not answered");
      end
    endtask

    task automatic cc_drain(longint limit = 100000);
      longint start;
      start = cycle;
      while (cc_queue.size() > 0 || cc_pending) begin
        @(sampled);
        if (cycle - start > limit) fail("receive events not taken");
      end
    endtask

    function automatic void sec_write(int index, bit level);
      sec_request[index] = level;
      sec_written = 1;
    endfunction

    // returns the sampling edge
    function automatic longint sec_set(int index, bit level);
      sec_write(index, level);
      return cycle + 1;
    endfunction

    // written early in a tick period, away from the tick itself
    task automatic set_divider(int index, int value);
      longint count;
      forever begin
        @(sampled);
        count = (index == 1) ? cc_count : (index == 2) ? prot_count : ais_count;
        if (count >= 24 && count < 40) break;
      end
      cfg_write(T_CONTROL, index, value);
    endtask

    // cycles since the last tick
    function automatic longint phase_of(int index);
      return (index == 1) ? cc_count : (index == 2) ? prot_count : ais_count;
    endfunction

    task automatic wait_phase(int index, longint low, longint high);
      forever begin
        @(sampled);
        if (phase_of(index) >= low && phase_of(index) <= high) break;
      end
    endtask

    // table words
    function automatic bit [63:0] lsp_word(int pw_first, int pw_count, int inner_first = 0, int inner_count = 0,
                                           bit kind = 0, bit member = 0, int group = 0, bit role = 0);
      lsp_word_t word;
      word = '0;
      word.pw_first = pw_first[9:0];
      word.pw_count = pw_count[10:0];
      word.inner_first = inner_first[9:0];
      word.inner_count = inner_count[10:0];
      word.kind = kind;
      word.member = member;
      word.group = group[7:0];
      word.role = role;
      return word;
    endfunction

    function automatic bit [63:0] section_word(int first, int count);
      section_word_t word;
      word = '0;
      word.tunnel_first = first[9:0];
      word.tunnel_count = count[10:0];
      return word;
    endfunction

    function automatic bit [63:0] session_word(int mep, int interval, bit enable, bit level, int entity);
      session_word_t word;
      word = '0;
      word.mep_id = mep[15:0];
      word.interval = interval[7:0];
      word.enable = enable;
      word.level = level;
      word.entity = entity[9:0];
      return word;
    endfunction

    function automatic bit [63:0] group_word(int working, int protection, int hold_off, int wtr, bit enable);
      group_word_t word;
      word = '0;
      word.working = working[9:0];
      word.protection = protection[9:0];
      word.hold_off = hold_off[7:0];
      word.wtr = wtr[7:0];
      word.enable = enable;
      return word;
    endfunction

    // JTAG
    task automatic tap_step(bit tms, bit tdi, output bit tdo);
      @(negedge jtag_tck);
      tms_request = tms;
      tdi_request = tdi;
      @(posedge jtag_tck);
      tdo = jtag_tdo;
    endtask

    task automatic tap_idle(int count);
      bit tdo;
      for (int i = 0; i < count; i++) begin
        tap_step(0, 0, tdo);
        if (tdo !== 1'b0) fail("jtag_tdo is not 0 in Run-Test/Idle");
      end
    endtask

    task automatic tap_reset();
      bit tdo;
      repeat (5) tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    endtask

    task automatic tap_ir(bit [3:0] value, output bit [3:0] captured_ir);
      bit tdo;
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, value[i], tdo);
        captured_ir[i] = tdo;
      end
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    endtask

    task automatic tap_dr(bit [63:0] value, int width, output bit [63:0] captured_dr);
      bit tdo;
      captured_dr = '0;
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < width; i++) begin
        tap_step(i == width - 1, value[i], tdo);
        captured_dr[i] = tdo;
      end
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    endtask

    task automatic tap_instruction(bit [3:0] value);
      bit [3:0] captured_ir;
      tap_ir(value, captured_ir);
      if (captured_ir != 4'b0101) fail($sformatf("instruction register captured %b, expected 0101", captured_ir));
    endtask

    // status layout for the lane count
    function automatic bit [15:0] ack_bit();
      return 16'(1) << (model.lanes + 10);
    endfunction

    function automatic int status_length();
      return model.lanes + 12;
    endfunction

    function automatic bit [15:0] fail_flags(bit [15:0] status);
      return status & (ack_bit() - 16'd2);
    endfunction

    task automatic mbist_status(output bit [15:0] status);
      bit [63:0] captured_dr;
      tap_instruction(IR_MBIST_STAT);
      tap_dr('0, status_length(), captured_dr);
      status = captured_dr[15:0];
    endtask

    // request level at Update-DR
    task automatic mbist_request(bit level);
      bit [63:0] captured_dr;
      tap_instruction(IR_MBIST_CTRL);
      if (level) begin
        expect_drop = 1;
        drop_deadline = cycle + 40 * 5 + 64;
      end
      tap_dr({63'b0, level}, 1, captured_dr);
    endtask

    // pause states, a skipped shift and Select-IR to Test-Logic-Reset
    task automatic tap_walk();
      bit tdo;
      bit [63:0] captured_dr;
      bit [31:0] value;
      tap_instruction(IR_BYPASS);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, IR_IDCODE[0], tdo);
      tap_step(1, IR_IDCODE[1], tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      if (tdo !== 1'b0) fail("jtag_tdo is not 0 in Pause-IR");
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, IR_IDCODE[2], tdo);
      tap_step(1, IR_IDCODE[3], tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);

      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 0, tdo);
        value[i] = tdo;
      end
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      if (tdo !== 1'b0) fail("jtag_tdo is not 0 in Pause-DR");
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 16; i < 32; i++) begin
        tap_step(i == 31, 0, tdo);
        value[i] = tdo;
      end
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      if (value != IDCODE) fail($sformatf("IDCODE read with a pause in Shift-IR and Shift-DR: %h", value));

      // capture straight to update, then Select-DR again from Update-DR
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, 0, tdo);
        value[i] = tdo;
      end
      tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      if (value != IDCODE) fail($sformatf("IDCODE read after a skipped shift: %h", value));

      // update of the captured instruction 0101, an unlisted code
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_dr(64'h3C, 8, captured_dr);
      if (captured_dr[7:0] != 8'h78) fail($sformatf("instruction 0101 shifted %h out for 3C in", captured_dr[7:0]));

      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_dr('0, 32, captured_dr);
      if (captured_dr[31:0] != IDCODE) fail($sformatf("IDCODE after Select-IR to Test-Logic-Reset read %h", captured_dr[31:0]));
    endtask

    task automatic mbist_wait_status(bit [15:0] mask, bit [15:0] value, longint limit, output bit [15:0] status);
      longint start;
      start = cycle;
      forever begin
        mbist_status(status);
        if ((status & mask) == value) break;
        if (cycle - start > limit)
          fail($sformatf("MBIST status %h did not reach %h under mask %h", status, value, mask));
        tap_idle(20);
      end
    endtask

    // resets
    task automatic power_on();
      model = new();
      board = new(model, test_name);

      // a reset that is low from time 0 makes no edge in a two-state simulation, so a flop behind a closed clock
      // gate would keep its initial value; the core therefore leaves its first clear before rst_n is asserted
      // A random start can fall inside an MBIST run, which holds the ports closed for up to 5,650 cycles,
      // so the wait covers one whole run and the clear after it.
      rst_request = 1;
      while (!cc_rx_ready) begin
        @(negedge clk);
        if (cycle > 8000) fail("the ports never opened after power-up");
      end
      rst_request = 0;
      trst_request = 0;
      repeat (3) @(negedge clk);
      begin_clear(512, 560);
      repeat (3) @(negedge clk);
      trst_request = 1;
      @(negedge clk);
      #1 rst_request = 1;
      clear_start = cycle;
      wait_release();
      begin
        bit [63:0] id_word;
        cfg_read(T_CONTROL, 0, id_word);
        if (id_word[7:0] < 2 || id_word[7:0] > 6) fail($sformatf("id register reports %0d CC lanes", id_word[7:0]));
        model.set_lanes(id_word[7:0]);
        note($sformatf("the design has %0d CC lanes, %0d sessions", model.lanes, model.sessions));
      end
    endtask

    task automatic core_reset(int low_cycles);
      @(sampled);
      #2 rst_request = 0;
      begin_clear(512, 560);
      repeat (low_cycles) @(sampled);
      #1 rst_request = 1;
      clear_start = cycle;
    endtask




    task automatic read_counters(output bit [63:0] counters);
      cfg_read(T_CONTROL, 4, counters);
    endtask


    task automatic core_reset_begin();
      @(sampled);
      #2 rst_request = 0;
      begin_clear(512, 560);
    endtask

    task automatic core_reset_end();
      @(sampled);
      #1 rst_request = 1;
      clear_start = cycle;
    endtask


    task automatic wait_words(int port, int key, int count, longint limit);
      longint start;
      start = cycle;
      while (board.got_list[port][key].size() < count) begin
        @(sampled);
        if (cycle - start > limit)
          fail($sformatf("%0d words on %s for %s expected within %0d cycles, %0d seen", count, port_name(port),
                         key_name(port, key), limit, board.got_list[port][key].size()));
      end
    endtask

    task automatic wait_session_loc(int session, longint limit);
      longint start;
      start = cycle;
      while (!model.sess[session].loc) begin
        @(sampled);
        if (cycle - start > limit) fail($sformatf("session %0d never lost continuity in the model", session));
      end
    endtask

    task automatic check_window(string what, longint value, longint low, longint high);
      if (value < low || value > high) defer($sformatf("%s took %0d cycles, expected %0d to %0d", what, value, low, high));
      note($sformatf("%s took %0d cycles (allowed %0d to %0d)", what, value, low, high));
    endtask

    task automatic walk_section(int section, bit level, string label, bit check_limit, output longint walk);
      longint sampled_edge;
      sampled_edge = sec_set(section, level);
      settle(20000);
      walk = board.last_word_cycle - sampled_edge;
      note($sformatf("%s: %0d cycles from the sampling edge to the last word", label, walk));
      if (check_limit && walk > 4200) defer($sformatf("%s took %0d cycles, limit 4200", label, walk));
    endtask

    // after the first seen words of a tunnel, exactly an AIS and then a clear
    function automatic void check_ais_clear(int lsp, int seen, string what);
      bit [31:0] words[$];
      words = board.got_list[PORT_ACT][1024 + lsp];
      if (words.size() != seen + 2 || words[seen][31:28] != CODE_AIS || words[seen + 1][31:28] != CODE_CLEAR)
        fail($sformatf("%s: %0d words for LSP %0d, expected an AIS and then a clear", what, words.size() - seen, lsp));
    endfunction

    // once the engine is quiet, the own defect of every section is its sec_fault level
    task automatic check_sections();
      bit [63:0] data;
      for (int s = 0; s < 64; s++) begin
        cfg_read(T_SECTION, s, data);
        if (data[56] != sec_fault[s])
          fail($sformatf("section %0d holds own defect %0d at the end, sec_fault is %0d", s, data[56], sec_fault[s]));
      end
    endtask

    // countdown of one session word in every lane, read well after the sweeps have passed that word
    task automatic lane_countdowns(int word, output int countdown[$], output longint ticks);
      bit [63:0] data;
      countdown.delete();
      wait_phase(1, 2 * word + 64, 2 * word + 200);
      ticks = cc_ticks;
      for (int lane = 0; lane < model.lanes; lane++) begin
        cfg_read(T_SESSION, sid(lane, word), data);
        countdown.push_back(data[49:40]);
      end
      if (cc_ticks != ticks) fail("an aging tick came while the countdowns were read");
    endtask

    // every lane must have swept the word once for each tick since the first read
    task automatic check_lane_sweeps(string what, int word, int countdown_then[$], longint ticks_then);
      int countdown_now[$];
      longint ticks_now;
      lane_countdowns(word, countdown_now, ticks_now);
      for (int lane = 0; lane < model.lanes; lane++)
        if (countdown_then[lane] - countdown_now[lane] != ticks_now - ticks_then)
          fail($sformatf("%s: session %0d counted down from %0d to %0d over %0d aging ticks", what, sid(lane, word),
                         countdown_then[lane], countdown_now[lane], ticks_now - ticks_then));
      note($sformatf("%s: %0d aging ticks between the reads, each counted down on word %0d in all %0d lanes", what,
                     ticks_now - ticks_then, word, model.lanes));
    endtask

    // workload
    task automatic test_workload();
      bit [63:0] counters_then;
      bit [63:0] counters_now;
      longint walk;
      longint first_ns;
      int countdowns[$];
      longint ticks;
      power_on();
      cfg_write(T_CONTROL, 1, 2048);
      cfg_write(T_CONTROL, 2, 512);
      for (int g = 0; g < 256; g++) void'(post_write(T_GROUP, g, group_word(g, 256 + g, 10, 10, 1)));
      for (int n = 0; n < 512; n++) void'(post_write(T_LSP, 512 + n, lsp_word(2 * n, 2, 0, 0, 1)));
      for (int g = 0; g < 256; g++) void'(post_write(T_LSP, 256 + g, lsp_word(0, 0, 0, 0, 0, 1, g, 1)));
      for (int g = 0; g < 256; g++) void'(post_write(T_LSP, g, lsp_word(0, 0, 512 + 2 * g, 2, 0, 1, g, 0)));
      for (int s = 0; s < model.sessions; s++)
        void'(post_write(T_SESSION, s, session_word(s ^ 16'h5A5A, 255, 1, s >= 1024, s % 1024)));
      void'(post_write(T_SECTION, 0, section_word(0, 512)));
      cfg_drain();
      settle();
      if (model.lanes != 4) fail($sformatf("the design has %0d CC lanes, the workload sweeps all four", model.lanes));

      // a countdown read takes a bank slot, which a sweep at the minimum divider cannot spare, so the reads are
      // made at twice the minimum, around the run
      lane_countdowns(100, countdowns, ticks);
      set_divider(1, 1024);
      read_counters(counters_then);

      first_ns = $time;
      // the walks are also the power workload, so they take most of the run
      for (int round = 0; round < 10; round++) begin
        walk_section(0, 1, "protected tree failure", 1, walk);
        if (round == 0) begin
          $display("FIGURE walk_cycles %0d", walk);
          cfg_check(T_GROUP, 0);
          cfg_check(T_GROUP, 255);
          cfg_check(T_LSP, 0);
          cfg_check(T_LSP, 511);
          cfg_check(T_LSP, 1023);
          cfg_check(T_PW, 1023);
        end
        walk_section(0, 0, "protected tree recovery", 0, walk);
      end
      note($sformatf("failures and recoveries from %0t to %0t", first_ns, $time));
      $display("FIGURE peak_from_ns %0d", first_ns);
      $display("FIGURE peak_to_ns %0d", $time);

      read_counters(counters_now);
      if (counters_now[39:32] != counters_then[39:32])
        fail($sformatf("aging overruns went from %0d to %0d at the minimum divider with no receive load", counters_then[39:32],
                       counters_now[39:32]));
      set_divider(1, 2048);
      check_lane_sweeps("failures and recoveries", 100, countdowns, ticks);
    endtask

    // ais
    task automatic test_ais();
      longint sampled_edge;
      longint last;
      longint first;
      int seen;
      int countdowns[$];
      longint ticks;
      power_on();

      // every section changing alone, in both directions, read before the next one changes
      for (int level = 1; level >= 0; level--)
        for (int s = 0; s < 64; s++) begin
          sec_write(s, level);
          wait_cycles(4);
          cfg_check(T_SECTION, s);
        end
      settle();

      cfg_write(T_CONTROL, 1, 1024);
      cfg_write(T_CONTROL, 3, 6000);
      for (int s = 0; s < 64; s++) void'(post_write(T_SESSION, s, session_word(s, 255, 1, 0, s)));
      for (int k = 0; k < 64; k++) void'(post_write(T_LSP, 210 + k, lsp_word(k, 1)));
      for (int k = 0; k < 480; k++) void'(post_write(T_LSP, 400 + k, lsp_word(64 + 2 * k, 2)));
      void'(post_write(T_SECTION, 0, section_word(320, 2)));
      void'(post_write(T_SECTION, 1, section_word(200, 4)));
      void'(post_write(T_SECTION, 2, section_word(100, 1)));
      void'(post_write(T_SECTION, 3, section_word(390, 1)));
      void'(post_write(T_SECTION, 4, section_word(210, 64)));
      void'(post_write(T_SECTION, 5, section_word(300, 2)));
      void'(post_write(T_SECTION, 7, section_word(330, 2)));
      void'(post_write(T_SECTION, 8, section_word(400, 624)));
      void'(post_write(T_SECTION, 9, section_word(380, 1)));
      void'(post_write(T_SECTION, 13, section_word(150, 1)));
      void'(post_write(T_SECTION, 14, section_word(150, 1)));
      cfg_drain();
      settle();

      // entries for the refresh scan
      sampled_edge = cycle + 1;
      sec_write(2, 1);
      sec_write(3, 1);
      settle();
      lane_countdowns(15, countdowns, ticks);

      // defect during a refresh scan
      seen = board.refresh_key.size();
      forever begin
        @(sampled);
        if (board.refresh_key.size() > seen && board.refresh_key[$] == 1024 + 100 && board.refresh_cycle[$] == cycle + 1) break;
        if (cycle - sampled_edge > 3 * 6000 + 3000) fail("no AIS refresh word for LSP 100");
      end
      board.first_valid[1024 + 200] = 0;
      sampled_edge = sec_set(1, 1);
      while (board.first_valid[1024 + 200] == 0) begin
        @(sampled);
        if (cycle - sampled_edge > 200) fail("no AIS for the first tunnel of section 1");
      end
      $display("FIGURE ais_cycles %0d", board.first_valid[1024 + 200] - sampled_edge);
      check_window("section defect to first AIS during a refresh scan", board.first_valid[1024 + 200] - sampled_edge, 1, 14);
      settle();
      check_lane_sweeps("section defect to first AIS", 15, countdowns, ticks);

      // two sections on one edge
      board.first_valid[1024 + 210] = 0;
      board.first_valid[1024 + 300] = 0;
      sampled_edge = cycle + 1;
      sec_write(4, 1);
      sec_write(5, 1);
      settle();
      check_window("first of two sections to first AIS", board.first_valid[1024 + 210] - sampled_edge, 1, 14);
      last = board.last_cycle_of(PORT_ACT, 1024 + 210, 64);
      if (board.last_cycle_of(PORT_ACT, 2048, 64) > last) last = board.last_cycle_of(PORT_ACT, 2048, 64);
      note($sformatf("second of two sections: first AIS %0d cycles after the change",
                     board.first_valid[1024 + 300] - sampled_edge));
      check_window("second section's first AIS after the last word of the first pass", board.first_valid[1024 + 300] - last,
                   -3100, 14);

      // round robin wraps
      board.first_valid[1024 + 320] = 0;
      board.first_valid[1024 + 330] = 0;
      sampled_edge = cycle + 1;
      sec_write(0, 1);
      sec_write(7, 1);
      settle();
      if (board.first_valid[1024 + 330] >= board.first_valid[1024 + 320])
        fail("section 0 was served before section 7 although section 5 was served last");

      // defect behind a long pass
      sampled_edge = sec_set(8, 1);
      wait_cycles(400);
      board.first_valid[1024 + 380] = 0;
      first = sec_set(9, 1);
      settle(20000);
      last = board.last_cycle_of(PORT_ACT, 1024 + 400, 624);
      if (board.last_cycle_of(PORT_ACT, 2048 + 64, 960) > last) last = board.last_cycle_of(PORT_ACT, 2048 + 64, 960);
      note($sformatf("defect behind a pass of 1,585 visits: first AIS %0d cycles after its change",
                     board.first_valid[1024 + 380] - first));
      check_window("first AIS after the last word of the pass ahead", board.first_valid[1024 + 380] - last, -4200, 14);
      check_window("first AIS behind a long pass, from its change", board.first_valid[1024 + 380] - first, 1, 4214);

      // configuration accesses right behind a short pass
      cfg_write(T_SECTION, 15, section_word(152, 1));
      settle();
      for (int offset = -8; offset <= 8; offset++)
        for (int kind = 0; kind < 3; kind++) begin
          longint base;
          base = cycle + 20;
          if (offset < 0) wait_until(base + offset);
          else begin
            wait_until(base);
            void'(sec_set(15, !sec_request[15]));
            wait_until(base + offset);
          end
          case (kind)
            0: void'(post_read(T_LSP, 154));
            1: void'(post_write(T_LSP, 154, lsp_word(0, 0)));
            default: void'(post_write(T_PW, 154, 64'h0));
          endcase
          if (offset < 0) begin
            wait_until(base);
            void'(sec_set(15, !sec_request[15]));
          end
          settle();
        end

      // back-to-back passes over one tunnel
      sec_write(13, 1);
      sec_write(14, 1);
      settle();
      sec_write(13, 0);
      sec_write(14, 0);
      settle();
      cfg_check(T_LSP, 150);

      // a defect of one cycle on an idle engine is served, then cleared
      seen = board.got_list[PORT_ACT][1024 + 150].size();
      void'(sec_set(13, 1));
      wait_cycles(1);
      void'(sec_set(13, 0));
      settle();
      check_ais_clear(150, seen, "one-cycle defect of section 13");
    endtask

    // unprotected
    task automatic test_unprotected();
      longint walk;
      longint sampled_edge;
      int caps;
      int id;
      int act_before;
      int acf_before;
      power_on();
      for (int p = 0; p < 1024; p += 8) void'(post_write(T_PW, p, 64'(p * 3 + 7)));
      for (int n = 512; n < 1024; n++) void'(post_write(T_LSP, n, lsp_word(n, 1, 0, 0, 1)));
      for (int t = 0; t < 512; t++) void'(post_write(T_LSP, t, lsp_word(t, 1, 512 + (t ^ 1), 1)));
      void'(post_write(T_SECTION, 0, section_word(0, 512)));
      cfg_drain();
      settle();

      walk_section(0, 1, "unprotected tree failure", 1, walk);
      cfg_check(T_CONTROL, 5);
      cfg_check(T_LSP, 0);
      cfg_check(T_LSP, 513);
      cfg_check(T_PW, 1023);
      walk_section(0, 0, "unprotected tree recovery", 0, walk);

      // same-parity inner LSPs
      for (int t = 0; t < 512; t++) void'(post_write(T_LSP, t, lsp_word(t, 1, 512 + t, 1)));
      cfg_drain();
      settle();
      walk_section(0, 1, "same-parity tree failure", 1, walk);
      cfg_check(T_CONTROL, 5);
      walk_section(0, 0, "same-parity tree recovery", 0, walk);

      // ranges read by depth
      cfg_write(T_LSP, 6, lsp_word(6, 1));
      cfg_write(T_LSP, 517, lsp_word(517, 1, 518, 1, 0));
      settle();
      walk_section(0, 1, "tree with a tunnel-kind entry at inner depth", 0, walk);
      cfg_check(T_LSP, 517);
      cfg_check(T_LSP, 518);
      cfg_check(T_PW, 518);
      cfg_write(T_LSP, 517, lsp_word(517, 0, 518, 1, 0));
      settle();
      cfg_check(T_LSP, 518);
      cfg_check(T_PW, 518);
      walk_section(0, 0, "recovery with the entry at inner depth", 0, walk);
      cfg_check(T_LSP, 518);
      cfg_write(T_LSP, 517, lsp_word(517, 1, 0, 0, 1));
      settle();
      cfg_check(T_LSP, 518);
      cfg_write(T_LSP, 518, lsp_word(518, 0, 0, 0, 1));
      cfg_write(T_LSP, 518, lsp_word(518, 1, 0, 0, 1));
      cfg_write(T_LSP, 6, lsp_word(6, 1, 518, 1));
      settle();

      // malformed ranges
      cfg_write(T_LSP, 5, lsp_word(1000, 40), 2);
      cfg_write(T_LSP, 6, lsp_word(6, 1, 1020, 5), 2);
      cfg_write(T_LSP, 7, lsp_word(0, 1025), 2);
      cfg_write(T_SECTION, 10, section_word(1000, 40), 2);
      cfg_write(T_LSP, 600, lsp_word(600, 1, 0, 1, 1), 3);
      cfg_check(T_LSP, 5);
      cfg_check(T_LSP, 6);
      cfg_check(T_LSP, 7);
      cfg_check(T_LSP, 600);
      cfg_check(T_SECTION, 10);

      // overlapping ranges and the visit limit
      board.undefined_possible = 1;
      cfg_write(T_LSP, 701, lsp_word(700, 1, 0, 0, 1));
      cfg_write(T_SECTION, 20, section_word(700, 2));
      void'(sec_set(20, 1));
      settle();
      void'(sec_set(20, 0));
      settle();
      cfg_write(T_LSP, 703, lsp_word(0, 0, 703, 1));
      cfg_write(T_SECTION, 21, section_word(703, 1));
      void'(sec_set(21, 1));
      settle();
      void'(sec_set(21, 0));
      settle();
      cfg_write(T_LSP, 0, lsp_word(0, 1024, 512, 1));
      settle();
      cfg_check(T_CONTROL, 5);
      act_before = board.transfers[PORT_ACT];
      acf_before = board.transfers[PORT_ACF];
      sampled_edge = sec_set(0, 1);
      wait_cycles(2);
      id = post_read(T_LSP, 1);
      wait_response(id, 10000);
      check_window("pass at the visit limit, read queued behind it", response_cycle[id] - sampled_edge, 1, 4400);
      settle(20000);
      if (model.caps == 0) fail("the model did not reach the visit limit");
      cfg_check(T_CONTROL, 5);
      if (board.transfers[PORT_ACT] - act_before > 2049 || board.transfers[PORT_ACF] - acf_before > 2049)
        fail($sformatf("the pass at the visit limit sent %0d action and %0d AC-fault words",
                       board.transfers[PORT_ACT] - act_before, board.transfers[PORT_ACF] - acf_before));
      cfg_write(T_CONTROL, 5, 1);
      cfg_check(T_CONTROL, 5);

      // the visit limit reached inside a child range, which the walker must drop
      caps = model.caps;
      cfg_write(T_LSP, 1, lsp_word(0, 1024, 512, 1));
      cfg_write(T_SECTION, 22, section_word(0, 2));
      settle();
      sampled_edge = sec_set(22, 1);
      wait_cycles(2);
      id = post_read(T_LSP, 1);
      wait_response(id, 10000);
      check_window("pass at the visit limit inside a child range, read queued behind it", response_cycle[id] - sampled_edge,
                   1, 4400);
      settle(20000);
      if (model.caps < caps + 2) fail("the model did not reach the visit limit inside a child range");
      cfg_write(T_CONTROL, 5, 1);
    endtask

    // an unfinished packet, then a request whose sop ends it
    task automatic cut_packet(bit [63:0] beats[$], bit [63:0] next_beats[$]);
      beat_t beat;
      int cut_id;
      int id;
      cut_id = cfg_next_id++;
      foreach (beats[i]) void'(post_beat(beats[i], i == 0, 0, 0));
      id = cfg_next_id++;
      foreach (next_beats[i]) begin
        beat.data = next_beats[i];
        beat.sop = i == 0;
        beat.eop = i == next_beats.size() - 1;
        beat.id = id;
        beat.cut_id = (i == 0) ? cut_id : 0;
        cfg_queue.push_back(beat);
      end
      wait_response(cut_id);
      wait_response(id);
      if (response_status[cut_id] != 4)
        fail($sformatf("packet %h cut by a sop answered status %0d", beats[0], response_status[cut_id]));
      if (response_status[id] != 0)
        fail($sformatf("request %h after a cut packet answered status %0d", next_beats[0], response_status[id]));
    endtask

    task automatic malformed(bit [63:0] beats[$]);
      int id;
      foreach (beats[i]) id = post_beat(beats[i], i == 0, i == beats.size() - 1, i == beats.size() - 1);
      wait_response(id);
      if (response_status[id] != 4) fail($sformatf("malformed request %h answered status %0d", beats[0], response_status[id]));
    endtask

    // config
    task automatic test_config();
      bit [63:0] word;
      bit [63:0] stale;
      int sessions[6];
      sec_write(7, 1);
      power_on();

      // id: version 3, the lane count that the session range gives
      cfg_read(T_CONTROL, 0, word);
      if (word[15:8] != 8'd3 || word[31:16] != 16'hCF9E || word[63:32] != 0)
        fail($sformatf("id reads %h, expected version 3 and 0xCF9E", word));
      cfg_read(T_SESSION, int'(word[7:0]) * 512 - 1, stale);
      cfg_read(T_SESSION, int'(word[7:0]) * 512, stale, 1);

      sessions = '{0, 1, 2, 3, 5, model.sessions - 1};
      model.exact_overruns = 1;
      for (int i = 0; i < 6; i++) cfg_check(T_CONTROL, i);
      cfg_write(T_CONTROL, 1, 2048);
      cfg_write(T_CONTROL, 1, 64'hFFFF_FFFF_FF00_0800);
      cfg_check(T_CONTROL, 1);
      cfg_write(T_CONTROL, 2, '1);
      cfg_write(T_CONTROL, 3, '1);
      cfg_check(T_CONTROL, 2);
      cfg_check(T_CONTROL, 3);
      cfg_write(T_CONTROL, 2, 115000);
      cfg_write(T_CONTROL, 3, 115000000);
      cfg_write(T_CONTROL, 0, '1, 5);
      cfg_write(T_CONTROL, 4, '1, 5);
      cfg_write(T_CONTROL, 5, '1);
      for (int i = 0; i < 6; i++) cfg_check(T_CONTROL, i);

      // index out of range
      cfg_read(T_CONTROL, 6, word, 1);
      cfg_read(T_SESSION, model.sessions, word, 1);
      cfg_read(T_SESSION, 4095, word, 1);
      cfg_read(T_SECTION, 64, word, 1);
      cfg_read(T_LSP, 1024, word, 1);
      cfg_read(T_PW, 1024, word, 1);
      cfg_read(T_GROUP, 256, word, 1);
      cfg_write(T_CONTROL, 9, 0, 1);
      cfg_write(T_SESSION, 4000, '1, 1);
      cfg_write(T_SECTION, 64, section_word(0, 1), 1);
      cfg_write(T_GROUP, 300, '1, 1);
      model.exact_overruns = 0;

      // table load under a failed section
      for (int k = 0; k < 4; k++) begin
        void'(post_write(T_PW, 300 + k, 64'(16'hA000 + k)));
        void'(post_write(T_LSP, 300 + k, lsp_word(300 + k, 1)));
      end
      cfg_write(T_SECTION, 7, section_word(300, 4));
      settle();
      cfg_check(T_SECTION, 7);
      cfg_check(T_LSP, 301);
      cfg_check(T_PW, 302);

      // every table, state bits set
      foreach (sessions[i]) begin
        int s;
        s = sessions[i];
        cfg_write(T_SESSION, s, session_word(16'h1234 + s, (s == 5) ? 255 : 7 + s % 5, s == 5, s % 2, 1023 - s % 1024) |
                                64'hFFFF_FFF0_0000_0000);
        cfg_check(T_SESSION, s);
      end
      cfg_write(T_SECTION, 0, section_word(10, 2) | 64'hFFFF_FFFF_FFE0_0000);
      cfg_write(T_SECTION, 63, section_word(1000, 24) | 64'hFFFF_FFFF_FFE0_0000);
      cfg_write(T_LSP, 0, lsp_word(10, 5, 600, 3) | 64'hFFE0_0000_0000_0000);
      cfg_write(T_LSP, 1, lsp_word(20, 4, 0, 0, 1, 1, 200, 1) | 64'hFFE0_0000_0000_0000);
      cfg_write(T_LSP, 1023, lsp_word(1000, 24, 0, 0, 0, 0, 255, 0) | 64'hFFE0_0000_0000_0000);
      cfg_write(T_PW, 0, 64'hBEE0 | 64'hFFFF_FFFF_FFFF_0000);
      cfg_write(T_PW, 1, 64'hBEE1 | 64'hFFFF_FFFF_FFFF_0000);
      cfg_write(T_PW, 1023, 64'hBEEF | 64'hFFFF_FFFF_FFFF_0000);
      cfg_write(T_GROUP, 0, group_word(2, 3, 4, 5, 1) | 64'hFFFF_FFE0_0000_0000);
      cfg_write(T_GROUP, 255, group_word(1023, 1022, 0, 255, 0) | 64'hFFFF_FFE0_0000_0000);
      foreach (sessions[i]) cfg_check(T_SESSION, sessions[i]);
      cfg_check(T_SECTION, 0);
      cfg_check(T_SECTION, 63);
      cfg_check(T_LSP, 0);
      cfg_check(T_LSP, 1);
      cfg_check(T_LSP, 1023);
      cfg_check(T_PW, 0);
      cfg_check(T_PW, 1);
      cfg_check(T_PW, 1023);
      cfg_check(T_GROUP, 0);
      cfg_check(T_GROUP, 255);
      settle();

      // stale write-back on a session
      cfg_write(T_PW, 20, 64'h2020);
      wait_phase(1, 1200, 1800);
      cfg_write(T_SESSION, 9, session_word(16'h0909, 1, 1, 1, 20));
      wait_session_loc(9, 12000);
      settle();
      wait_phase(1, 1200, 1800);
      cfg_read(T_SESSION, 9, stale);
      if (!stale[56]) fail("session 9 read without loss of continuity");
      void'(post_receive(9, 16'h0909, 0));
      cc_drain();
      wait_cycles(20);
      cfg_write(T_SESSION, 9, stale);
      cfg_check(T_SESSION, 9);
      settle();
      wait_phase(1, 1200, 1800);
      cfg_read(T_SESSION, 9, stale);
      wait_session_loc(9, 12000);
      settle();
      wait_phase(1, 1200, 1800);
      cfg_write(T_SESSION, 9, stale);
      cfg_check(T_SESSION, 9);
      void'(post_receive(9, 16'h0909, 0));
      cc_drain();
      settle();
      wait_phase(1, 1200, 1800);
      cfg_write(T_SESSION, 9, session_word(16'h0909, 1, 0, 1, 20));
      settle();

      // stale write-back on an LSP
      void'(post_write(T_PW, 400, 64'h4444));
      void'(post_write(T_LSP, 400, lsp_word(400, 1)));
      cfg_write(T_SECTION, 11, section_word(400, 1));
      settle();
      cfg_read(T_LSP, 400, stale);
      void'(sec_set(11, 1));
      settle();
      cfg_write(T_LSP, 400, stale);
      cfg_check(T_LSP, 400);
      settle();
      void'(sec_set(11, 0));
      settle();
      cfg_check(T_LSP, 400);

      // section held down across reset
      core_reset(4);
      wait_release();
      cfg_check(T_SECTION, 7);
      for (int k = 0; k < 4; k++) begin
        void'(post_write(T_PW, 300 + k, 64'(16'hA100 + k)));
        void'(post_write(T_LSP, 300 + k, lsp_word(300 + k, 1)));
      end
      cfg_write(T_SECTION, 7, section_word(300, 4));
      settle();
      cfg_check(T_SECTION, 7);
      cfg_check(T_LSP, 303);

      // malformed packets
      malformed('{header(3, 1, 8'h31, 5)});
      malformed('{header(0, 2, 8'h32, 5)});
      malformed('{header(15, 0, 8'h33, 1), 64'h1234});
      malformed('{header(2, 6, 8'h34, 0)});
      malformed('{header(1, 15, 8'h35, 0), 64'h55});
      malformed('{header(2, 0, 8'h36, 1), 64'h0});
      malformed('{header(1, 0, 8'h37, 1)});
      malformed('{header(1, 0, 8'h38, 1), 64'h5, 64'h6});
      malformed('{header(1, 0, 8'h3B, 1), 64'h5, 64'h6, 64'h7});
      void'(post_beat(header(2, 0, 8'h39, 1), 0, 0, 0));
      void'(post_beat(header(2, 0, 8'h3A, 1), 0, 1, 0));
      cfg_check(T_CONTROL, 1);
      cfg_check(T_CONTROL, 3);

      // sop inside a packet
      cut_packet('{header(1, T_LSP, 8'h41, 9)}, '{header(2, T_LSP, 8'h42, 9)});
      cut_packet('{header(1, T_LSP, 8'h43, 9), lsp_word(9, 1)}, '{header(2, T_LSP, 8'h44, 9)});
      cut_packet('{header(2, T_PW, 8'h45, 3)}, '{header(1, T_PW, 8'h46, 3), 64'h1357});
      cut_packet('{header(7, T_PW, 8'h47, 3), 64'h2468}, '{header(2, T_PW, 8'h48, 3)});

      // status priority
      cfg_write(T_LSP, 601, lsp_word(1000, 40, 0, 3, 1), 3);
      cfg_write(T_LSP, 602, lsp_word(2, 1, 1000, 40, 1), 3);
      cfg_write(T_LSP, 1024, lsp_word(1000, 40, 0, 3, 1), 1);
      cfg_write(T_SECTION, 64, section_word(1000, 40), 1);
      cfg_write(T_LSP, 603, lsp_word(603, 1, 1023, 0, 1));
      cfg_check(T_LSP, 601);
      cfg_check(T_LSP, 602);
      cfg_check(T_LSP, 603);

      // counters saturate
      cfg_write(T_CONTROL, 2, 0);
      cfg_write(T_CONTROL, 3, 0);
      wait_cycles(3000);
      cfg_write(T_CONTROL, 2, 115000);
      cfg_write(T_CONTROL, 3, 115000000);
      begin
        bit [63:0] counters;
        read_counters(counters);
        if (counters[47:40] != 8'hFF || counters[55:48] != 8'hFF)
          fail($sformatf("protection and refresh overruns read %0d and %0d with their dividers at 0, expected 255",
                         counters[47:40], counters[55:48]));
      end
      cfg_write(T_SESSION, 2, session_word(16'h0202, 255, 1, 0, 2));
      for (int k = 0; k < 2 * 65600; k++) void'(post_receive(k[0] ? 4095 : 2, 16'h0303, 0));
      cc_drain(200000);
      wait_cycles(20);
      cfg_check(T_CONTROL, 4);
      cfg_write(T_SESSION, 2, session_word(16'h0202, 255, 0, 0, 2));
    endtask

    // cc
    task automatic test_cc();
      int s_loss;
      int s_mep;
      int s_entity;
      int trial_lanes;
      longint restart;
      longint received;
      longint t1;
      longint t2;
      longint period;
      longint tick;
      longint tick_cycle;
      longint written;
      int id;
      int hi;
      int late_count[64];
      int first_late[12];
      int last_early[12];
      int next_offset[12];
      int tried[12][$];
      bit [63:0] counters_then;
      bit [63:0] counters_now;

      power_on();
      cfg_write(T_CONTROL, 1, 2048);
      s_loss = sid(0, 1);
      s_mep = sid(1, 1);
      s_entity = sid(1, 3);
      trial_lanes = (model.lanes < 4) ? model.lanes : 4;
      foreach (late_count[i]) late_count[i] = 0;
      foreach (first_late[i]) begin
        first_late[i] = 1000;
        last_early[i] = -1000;
      end
      for (int p = 1; p <= 4; p++) void'(post_write(T_PW, p, 64'(16'hC000 + p)));
      for (int p = 32; p <= 51; p++) void'(post_write(T_PW, p, 64'(16'hC000 + p)));
      for (int p = 64; p <= 80; p++) void'(post_write(T_PW, p, 64'(16'hC000 + p)));
      cfg_drain();
      settle();

      // loss, mismatch, entity change
      wait_phase(1, 1300, 1400);
      void'(post_write(T_SESSION, s_loss, session_word(16'h1004, 1, 1, 1, 1)));
      void'(post_write(T_SESSION, s_mep, session_word(16'h1006, 1, 1, 1, 4)));
      void'(post_write(T_SESSION, s_entity, session_word(16'h100D, 1, 1, 1, 2)));
      cfg_drain();
      restart = cycle;
      tick = cc_ticks;
      while (cc_ticks == tick) @(sampled);
      wait_phase(1, 1300, 1400);
      void'(post_receive(s_mep, 16'h1006, 0));
      cc_drain();
      received = cc_last_transfer;
      while (cc_ticks == tick + 1) @(sampled);
      wait_phase(1, 1300, 1400);
      void'(post_receive(s_mep, 16'h7777, 0));
      cc_drain();
      cfg_check(T_SESSION, s_mep);

      wait_words(PORT_ACT, 2048 + 1, 1, 8000);
      t1 = board.got_cycle[PORT_ACT][2048 + 1][0];
      check_window("loss of continuity at interval 1 after the restart", t1 - restart, 2 * 2048, 3 * 2048 + 100);
      wait_words(PORT_ACT, 2048 + 4, 1, 8000);
      check_window("loss of continuity after a mismatching receive", board.got_cycle[PORT_ACT][2048 + 4][0] - received,
                   2 * 2048, 3 * 2048 + 100);
      settle();

      // recovery
      wait_phase(1, 1300, 1400);
      void'(post_receive(s_loss, 16'h1004, 1));
      void'(post_receive(s_mep, 16'h1006, 0));
      cc_drain();
      received = cc_last_transfer;
      settle();
      check_window("recovery to CLEAR", board.got_cycle[PORT_ACT][2048 + 1][1] - received, 1, 60);
      cfg_check(T_SESSION, s_loss);
      cfg_check(T_SESSION, s_mep);

      // entity change in loss
      wait_phase(1, 1300, 1400);
      id = post_write(T_SESSION, s_entity, session_word(16'h100D, 1, 1, 1, 3));
      wait_response(id);
      written = request_cycle[id];
      settle();
      check_window("CLEAR for the old entity after the entity change", board.got_cycle[PORT_ACT][2048 + 2][1] - written, 1, 60);
      wait_words(PORT_ACT, 2048 + 3, 1, 8000);
      check_window("loss of continuity of the new entity", board.got_cycle[PORT_ACT][2048 + 3][0] - written, 2 * 2048,
                   3 * 2048 + 100);

      // tick period and loss latency
      wait_words(PORT_ACT, 2048 + 1, 3, 8000);
      t2 = board.got_cycle[PORT_ACT][2048 + 1][2];
      begin
        longint ticks;
        ticks = (t2 - t1 + 1024) / 2048;
        period = (t2 - t1 + ticks / 2) / ticks;
        if (t2 - t1 != ticks * 2048)
          defer($sformatf("two losses of one session %0d cycles apart, %0d ticks of %0d cycles instead of 2048", t2 - t1,
                          ticks, period));
      end
      tick_cycle = cycle - cc_count;
      while (tick_cycle > t2) tick_cycle -= 2048;
      note($sformatf("loss word of session word 1 leaves %0d cycles after the bench's tick", t2 - tick_cycle));
      settle();

      // disabled and out-of-range sessions
      void'(post_receive(model.sessions, 16'h0001, 0));
      void'(post_receive(model.sessions + s_loss, 16'h1004, 0));
      void'(post_receive(4095, 16'h0001, 0));
      void'(post_receive(30, 16'h0000, 0));
      cc_drain();
      wait_cycles(20);
      cfg_check(T_CONTROL, 4);
      wait_phase(1, 1300, 1400);
      cfg_write(T_SESSION, s_loss, session_word(16'h1004, 1, 0, 1, 1));
      cfg_write(T_SESSION, s_mep, session_word(16'h1006, 1, 0, 1, 4));
      cfg_write(T_SESSION, s_entity, session_word(16'h100D, 1, 0, 1, 3));
      settle();

      // receive against sweep
      for (int p = 32; p < 44; p++) begin
        board.capture(PORT_ACT, 2048 + p, 1);
        board.capture(PORT_ACF, p, 1);
      end
      for (int turn = 0; turn < 3; turn++) begin
        if (turn > 0) begin
          tick = cc_ticks;
          while (cc_ticks == tick) @(sampled);
        end
        wait_phase(1, 1300, 1400);
        for (int lane = 0; lane < trial_lanes; lane++)
          void'(post_write(T_SESSION, sid(lane, race_word(lane, turn)),
                           session_word(16'h2000 + sid(lane, race_word(lane, turn)), 1, 1, 1, race_pw(race_word(lane, turn)))));
        cfg_drain();
      end
      // three coarse turns find the crossing, then each session steps through the offsets around its own
      hi = 100;
      for (int round = 0; round < 36; round++) begin
        int offsets[$];
        int requested[$];
        int words[$];
        longint loss;
        bit [63:0] read_word;
        offsets.delete();
        words.delete();
        for (int lane = 0; lane < trial_lanes; lane++) begin
          int w;
          w = race_word(lane, round % 3);
          words.push_back(w);
          if (round < 3) offsets.push_back(-35 + 38 * (round * trial_lanes + lane) / (3 * trial_lanes));
          else if (pair_done(first_late[w - 8], tried[w - 8])) offsets.push_back(-60);
          else offsets.push_back(next_offset[w - 8]);
        end
        if (round >= 3) begin
          bit all_done;
          all_done = 1;
          for (int lane = 0; lane < trial_lanes; lane++)
            for (int turn = 0; turn < 3; turn++)
              if (!pair_done(first_late[race_word(lane, turn) - 8], tried[race_word(lane, turn) - 8]))
                all_done = 0;
          if (all_done) break;
        end
        // word w is swept 2 (w - 1) cycles after word 1
        loss = next_loss(t2, period) - 2;
        requested = offsets;
        begin
          int first;
          int order[$];
          first = cc_transfer_cycles.size();
          for (int i = 0; i < offsets.size(); i++) order.push_back(i);
          order.sort() with (2 * words[item] + offsets[item]);
          // posted two edges ahead
          foreach (order[k]) begin
            wait_until(loss + 2 * (words[order[k]] - 1) + offsets[order[k]] - 2);
            void'(post_receive(sid(order[k], words[order[k]]), 16'h2000 + sid(order[k], words[order[k]]), 0));
          end
          cc_drain();
          foreach (order[k]) offsets[order[k]] = cc_transfer_cycles[first + k] - loss - 2 * (words[order[k]] - 1);
        end
        wait_until(loss + 120);
        for (int lane = 0; lane < trial_lanes; lane++) begin
          int s;
          int w;
          bit late;
          w = words[lane];
          s = sid(lane, w);
          cfg_read(T_SESSION, s, read_word);
          if (read_word[56] || read_word[58])
            fail($sformatf("session %0d left in loss of continuity or mismatch after a receive at offset %0d", s,
                           offsets[lane]));
          if (read_word[49:40] == 2) late = 0;
          else if (read_word[49:40] == 3) late = 1;
          else
            fail($sformatf("session %0d countdown %0d after a receive at offset %0d, expected 2 or 3", s,
                           read_word[49:40], offsets[lane]));
          model.sess[s].countdown = read_word[49:40];
          if (trace) note($sformatf("receive against sweep: session %0d offset %0d, the %s won", s, offsets[lane],
                                    late ? "sweep" : "receive"));
          begin
            int pw_index;
            pw_index = race_pw(w) - 32;
            late_count[pw_index] += late;
          end
          if (late && round < 3 && offsets[lane] < hi) hi = offsets[lane];
          if (round >= 3 && offsets[lane] > -50) begin
            int list[$];
            int pair;
            pair = w - 8;
            list = tried[pair];
            list.push_back(offsets[lane]);
            tried[pair] = list;
            if (late && offsets[lane] < first_late[pair]) first_late[pair] = offsets[lane];
            if (!late && offsets[lane] > last_early[pair]) last_early[pair] = offsets[lane];
            if (offsets[lane] != requested[lane]) next_offset[pair] = requested[lane];
            else if (late && last_early[pair] == -1000) next_offset[pair] = offsets[lane] - 4;
            else next_offset[pair] = offsets[lane] + 1;
          end
        end
        if (round == 2) begin
          if (hi == 100) fail("no receive came after the sweep of its session");
          foreach (next_offset[pair]) next_offset[pair] = hi - 6;
        end
        // reload
        wait_phase(1, 1500, 1600);
        for (int lane = 0; lane < trial_lanes; lane++) void'(post_receive(sid(lane, words[lane]), 16'h2000 + sid(lane, words[lane]), 0));
        cc_drain();
      end
      // the sessions are disabled before the next sweep finds this turn's sessions at countdown 1
      for (int lane = 0; lane < trial_lanes; lane++)
        for (int turn = 0; turn < 3; turn++)
          void'(post_write(T_SESSION, sid(lane, race_word(lane, turn)),
                           session_word(0, 1, 0, 1, race_pw(race_word(lane, turn)))));
      cfg_drain();
      settle();
      for (int lane = 0; lane < trial_lanes; lane++)
        for (int turn = 0; turn < 3; turn++) begin
          int w;
          w = race_word(lane, turn);
          if (!pair_done(first_late[w - 8], tried[w - 8]))
            fail($sformatf("session %0d: offsets -3 to +3 around its sweep not all tried", sid(lane, w)));
          note($sformatf("session %0d: first receive after the sweep at offset %0d, last before it at %0d", sid(lane, w),
                         first_late[w - 8], last_early[w - 8]));
        end
      // one LDI and one CLEAR per late receive
      for (int p = 32; p < 44; p++) begin
        bit [31:0] words[$];
        bit [31:0] faults[$];
        void'(board.captured_words(PORT_ACT, 2048 + p, words));
        void'(board.captured_words(PORT_ACF, p, faults));
        if (words.size() != 2 * late_count[p - 32] || faults.size() != 2 * late_count[p - 32])
          fail($sformatf("PW %0d: %0d action and %0d AC-fault words for %0d late receives", p, words.size(), faults.size(),
                         late_count[p - 32]));
        for (int i = 0; i < words.size(); i += 2) begin
          if (words[i] != action_word(CODE_LDI, 1, p, 1, 0) || words[i + 1] != action_word(CODE_CLEAR, 1, p, 0, 0))
            fail($sformatf("PW %0d: words %h %h around a late receive", p, words[i], words[i + 1]));
          if (faults[i] != ac_fault_word(1, p, 16'hC000 + p) || faults[i + 1] != ac_fault_word(0, p, 16'hC000 + p))
            fail($sformatf("PW %0d: AC-fault words %h %h around a late receive", p, faults[i], faults[i + 1]));
        end
        board.capture(PORT_ACT, 2048 + p, 0);
        board.capture(PORT_ACF, p, 0);
      end

      // configuration write against sweep
      wait_phase(1, 1300, 1400);
      for (int lane = 0; lane < trial_lanes; lane++)
        void'(post_write(T_SESSION, sid(lane, 20 + 20 * lane), session_word(16'h3000 + lane, 10, 1, 1, 48 + lane)));
      cfg_drain();
      for (int round = 0; round * trial_lanes < 16; round++) begin
        longint base;
        base = next_loss(t2, period) - 2;
        for (int lane = 0; lane < trial_lanes; lane++) begin
          int w;
          w = 20 + 20 * lane;
          wait_until(base + 2 * (w - 1) + hi - 8 + round * trial_lanes + lane - 3);
          id = post_write(T_SESSION, sid(lane, w), session_word(16'h3100 + round * 4 + lane, 10, 1, 1, 48 + lane));
          wait_response(id);
        end
        wait_until(base + 2 * 79 + 60);
        model.exact_countdown = 1;
        for (int lane = 0; lane < trial_lanes; lane++) cfg_check(T_SESSION, sid(lane, 20 + 20 * lane));
        model.exact_countdown = 0;
      end
      wait_phase(1, 1300, 1400);
      for (int lane = 0; lane < trial_lanes; lane++)
        void'(post_write(T_SESSION, sid(lane, 20 + 20 * lane), session_word(0, 10, 0, 1, 48 + lane)));
      cfg_drain();
      settle();

      // divider write restarts the aging count
      wait_phase(1, 900, 1100);
      id = post_write(T_CONTROL, 1, 3000);
      wait_response(id);
      written = request_cycle[id];
      begin
        int words_then;
        words_then = board.got_list[PORT_ACT][2048 + 1].size();
        cfg_write(T_SESSION, s_loss, session_word(16'h1004, 1, 1, 1, 1));
        wait_words(PORT_ACT, 2048 + 1, words_then + 1, 12000);
        check_window("loss at interval 1 after cc_div was rewritten with 3000",
                     board.got_cycle[PORT_ACT][2048 + 1][words_then] - written, 9000, 9000 + 48);
      end
      cfg_write(T_SESSION, s_loss, session_word(16'h1004, 1, 0, 1, 1));
      settle();

      // divider at and below minimum
      set_divider(1, 1024);
      read_counters(counters_then);
      wait_cycles(5 * 1024);
      read_counters(counters_now);
      if (counters_now[39:32] != counters_then[39:32])
        fail($sformatf("aging overruns went from %0d to %0d at 1024 cycles with no receive load", counters_then[39:32], counters_now[39:32]));
      set_divider(1, 600);
      wait_phase(1, 200, 300);
      begin
        int model_then;
        model_then = model.aging_overruns;
        read_counters(counters_then);
        cc_tick_margin = 1000000;
        wait_cycles(3000);
        wait_phase(1, 200, 300);
        read_counters(counters_now);
        if (cc_tick_margin < 8) fail($sformatf("a tick came %0d cycles from the end of a sweep, too close to judge", cc_tick_margin));
        if (counters_now[39:32] - counters_then[39:32] != model.aging_overruns - model_then)
          fail($sformatf("aging overruns rose by %0d at cc_div 600, expected %0d (one for each lane at each late tick)",
                         counters_now[39:32] - counters_then[39:32], model.aging_overruns - model_then));
        note($sformatf("aging overruns at cc_div 600: %0d, tick margin %0d cycles", counters_now[39:32] - counters_then[39:32],
                       cc_tick_margin));
      end

      // receive burst to lane 1
      set_divider(1, 8192);
      wait_phase(1, 1200, 1300);
      for (int k = 0; k < 16; k++) void'(post_write(T_SESSION, sid(1, 100 + k), session_word(16'h4000 + k, 1, 1, 1, 64 + k)));
      void'(post_write(T_SESSION, sid(1, 200), session_word(16'h4801, 1, 1, 1, 80)));
      cfg_drain();
      restart = cycle;
      read_counters(counters_then);
      begin
        int k;
        k = 0;
        while (board.got_list[PORT_ACT][2048 + 80].size() == 0) begin
          while (cc_queue.size() < 8) begin
            void'(post_receive(sid(1, 100 + k % 16), 16'h4000 + k % 16, k % 2));
            k++;
          end
          @(sampled);
          if (cycle - restart > 4 * 8192 + 2000) fail("the aging witness never lost continuity under the receive burst");
        end
      end
      check_window("loss of continuity in a lane under full receive load", board.got_cycle[PORT_ACT][2048 + 80][0] - restart,
                   2 * 8192, 4 * 8192);
      cc_drain();
      read_counters(counters_now);
      if (counters_now[39:32] != counters_then[39:32])
        fail($sformatf("aging overruns went from %0d to %0d at 8192 cycles under full receive load", counters_then[39:32],
                       counters_now[39:32]));
      wait_phase(1, 1200, 1300);
      for (int k = 0; k < 16; k++) void'(post_write(T_SESSION, sid(1, 100 + k), session_word(16'h4000 + k, 1, 0, 1, 64 + k)));
      void'(post_write(T_SESSION, sid(1, 200), session_word(16'h4801, 1, 0, 1, 80)));
      cfg_drain();
      settle();

      // MEP IDs one bit away, back to back into each lane
      for (int lane = 0; lane < model.lanes; lane++) begin
        for (int k = 0; k < 2; k++)
          void'(post_write(T_SESSION, sid(lane, 300 + k), session_word(k ? 16'hA5A5 : 16'h5A5A, 255, 1, 1, 64 + k)));
        cfg_drain();
        for (int bit_index = 0; bit_index < 16; bit_index++)
          for (int k = 0; k < 2; k++) begin
            bit [15:0] mep;
            mep = k ? 16'hA5A5 : 16'h5A5A;
            void'(post_receive(sid(lane, 300 + k), mep ^ (16'd1 << bit_index), 0));
            void'(post_receive(sid(lane, 300 + k), mep, bit_index[0]));
          end
        cc_drain();
        wait_cycles(20);
        for (int k = 0; k < 2; k++) cfg_check(T_SESSION, sid(lane, 300 + k));
        cfg_check(T_CONTROL, 4);
        for (int k = 0; k < 2; k++)
          void'(post_write(T_SESSION, sid(lane, 300 + k), session_word(k ? 16'hA5A5 : 16'h5A5A, 255, 0, 1, 64 + k)));
        cfg_drain();
      end
      settle();

      // full receive load in each lane, with the divider just above the loaded sweep
      set_divider(1, FULL_LOAD_DIVIDER);
      for (int lane = 0; lane < model.lanes; lane++) begin
        longint tick_then;
        int k;
        wait_phase(1, 1200, 1300);
        for (int n = 0; n < 16; n++) void'(post_write(T_SESSION, sid(lane, 100 + n), session_word(16'h4400 + n, 255, 1, 1, 64 + n)));
        cfg_drain();
        read_counters(counters_then);
        tick_then = cc_ticks;
        k = 0;
        while (cc_ticks < tick_then + 3) begin
          while (cc_queue.size() < 8) begin
            void'(post_receive(sid(lane, 100 + k % 16), 16'h4400 + k % 16, 0));
            k++;
          end
          @(sampled);
        end
        cc_drain();
        read_counters(counters_now);
        if (counters_now[39:32] != counters_then[39:32])
          fail($sformatf("aging overruns went from %0d to %0d in lane %0d under full receive load at cc_div %0d", counters_then[39:32],
                         counters_now[39:32], lane, FULL_LOAD_DIVIDER));
        wait_phase(1, 1200, 1300);
        for (int n = 0; n < 16; n++) void'(post_write(T_SESSION, sid(lane, 100 + n), session_word(16'h4400 + n, 255, 0, 1, 64 + n)));
        cfg_drain();
      end
      settle();

      // divider at 0
      set_divider(1, 0);
      wait_cycles(3000);
      read_counters(counters_now);
      if (counters_now[39:32] != 8'hFF) fail($sformatf("aging overruns read %0d with the divider at 0, expected 255 (saturated)",
                                               counters_now[39:32]));
    endtask

    // a session for every LSP and PW, 512 in each lane, all at the shortest interval
    task automatic test_sessions();
      int write_id[2048];
      int read_id[2048];
      longint started[2048];
      bit reloaded[2048];
      int reload_sessions[$];
      int tick_period;
      longint tick_anchor;
      longint last_start;
      longint took;
      longint took_min;
      longint took_max;
      longint lag;
      longint lag_min;
      longint lag_max;
      bit [63:0] counters;

      power_on();
      if (model.sessions != 2048)
        fail($sformatf("the design has %0d CC sessions, every LSP and PW needs one of 2048", model.sessions));

      // the writes take bank slots from the sweeps, so the divider is the minimum under load
      tick_period = 8192;
      cfg_write(T_CONTROL, 1, tick_period);
      tick_anchor = cycle - cc_count;

      // the words of each tick's writes are spread over the sweep, so that their expiries do not meet
      for (int k = 0; k < 512; k++)
        for (int lane = 0; lane < 4; lane++) begin
          int s;
          s = sid(lane, (k * 181) % 512);
          write_id[s] = post_write(T_SESSION, s, session_word(16'h6000 + s, 1, 1, s >= 1024, s % 1024));
          reloaded[s] = 0;
        end

      // sessions above the three-lane range reload after their first sweep, and receives above the last are dropped
      reload_sessions = '{1536, 2047};
      reload_sessions.sort() with (write_id[item]);
      foreach (reload_sessions[i]) begin
        longint sweep;
        wait_response(write_id[reload_sessions[i]], 100000);
        sweep = tick_anchor + tick_period + 2 * (reload_sessions[i] / 4);
        while (sweep <= cycle) sweep += tick_period;
        wait_until(sweep + 100);
        void'(post_receive(reload_sessions[i], 16'h6000 + reload_sessions[i], 0));
        cc_drain();
        started[reload_sessions[i]] = cc_last_transfer;
        reloaded[reload_sessions[i]] = 1;
      end
      void'(post_receive(2048, 16'h6800, 0));
      void'(post_receive(4095, 16'h6FFF, 0));
      cc_drain();
      cfg_drain();

      last_start = 0;
      for (int s = 0; s < 2048; s++) begin
        if (response_status[write_id[s]] != 0) fail($sformatf("session %0d written with status %0d", s, response_status[write_id[s]]));
        if (!reloaded[s]) started[s] = request_cycle[write_id[s]];
        if (started[s] > last_start) last_start = started[s];
      end
      wait_until(last_start + 3 * tick_period + 200);
      settle();

      // each defect at the third sweep of its word after its start, and only one word for each entity
      took_min = 1000000;
      took_max = 0;
      lag_min = 1000000;
      lag_max = 0;
      for (int s = 0; s < 2048; s++) begin
        bit is_pw;
        int entity;
        int key;
        bit [31:0] words[$];
        bit [31:0] faults[$];
        longint sweep;
        is_pw = s >= 1024;
        entity = s % 1024;
        key = (is_pw ? 2048 : 1024) + entity;
        if (!model.sess[s].loc) fail($sformatf("session %0d did not lose continuity in the model", s));
        words = board.got_list[PORT_ACT][key];
        if (words.size() != 1 || words[0] != action_word(CODE_LDI, is_pw, entity, 1, 0))
          fail($sformatf("session %0d: %0d words for %s, expected one LDI", s, words.size(), key_name(PORT_ACT, key)));
        if (is_pw) begin
          faults = board.got_list[PORT_ACF][entity];
          if (faults.size() != 1 || faults[0] != ac_fault_word(1, entity, 16'h0))
            fail($sformatf("session %0d: %0d AC-fault words for PW %0d, expected one raise", s, faults.size(), entity));
        end
        took = board.got_cycle[PORT_ACT][key][0] - started[s];
        sweep = tick_anchor + tick_period + 2 * (s / 4);
        while (sweep <= started[s]) sweep += tick_period;
        // a write still in the lane at the sweep of its word counts from the next one
        if (board.got_cycle[PORT_ACT][key][0] - sweep > 3 * tick_period && sweep - started[s] < 64) sweep += tick_period;
        lag = board.got_cycle[PORT_ACT][key][0] - (sweep + 2 * tick_period);
        if (lag < 0 || lag > 64)
          fail($sformatf("session %0d raised its defect %0d cycles after the third sweep of its word since its start", s, lag));
        if (took < took_min) took_min = took;
        if (took > took_max) took_max = took;
        if (lag < lag_min) lag_min = lag;
        if (lag > lag_max) lag_max = lag;
      end
      note($sformatf("2048 sessions raised their defects %0d to %0d cycles after their start", took_min, took_max));
      note($sformatf("each defect left %0d to %0d cycles after the third sweep of its session word", lag_min, lag_max));

      // every session read back in loss of continuity
      for (int s = 0; s < 2048; s++) read_id[s] = post_read(T_SESSION, s);
      cfg_drain();
      for (int s = 0; s < 2048; s++)
        if (response_status[read_id[s]] != 0 || !response_data[read_id[s]][56])
          fail($sformatf("session %0d read with status %0d and loc %0d", s, response_status[read_id[s]],
                         response_data[read_id[s]][56]));

      // the two receives above the sessions are the only ones dropped
      read_counters(counters);
      if (counters[15:0] != 2) fail($sformatf("%0d receive events counted as dropped, expected 2", counters[15:0]));
      if (counters[31:16] != 0) fail($sformatf("%0d MEP ID mismatches counted, expected none", counters[31:16]));
      if (counters[39:32] != 0) fail($sformatf("%0d aging overruns counted at cc_div %0d", counters[39:32], tick_period));
      note($sformatf("receive events dropped: %0d, aging overruns: %0d", counters[15:0], counters[39:32]));
    endtask

    // prot
    task automatic test_prot();
      longint sampled_edge;
      longint tick;
      longint base;
      int commands;
      power_on();
      cfg_write(T_CONTROL, 2, 512);
      void'(post_write(T_GROUP, 1, group_word(10, 11, 2, 3, 1)));
      void'(post_write(T_GROUP, 5, group_word(60, 61, 0, 3, 1)));
      for (int k = 0; k < 4; k++) void'(post_write(T_GROUP, 8 + k, group_word(70 + k, 74 + k, 0, 5, 1)));
      void'(post_write(T_GROUP, 40, group_word(40, 41, 0, 200, 1)));
      void'(post_write(T_GROUP, 80, group_word(80, 81, 0, 200, 1)));
      void'(post_write(T_GROUP, 120, group_word(120, 121, 200, 5, 1)));
      void'(post_write(T_GROUP, 160, group_word(160, 161, 200, 5, 1)));
      for (int p = 100; p < 110; p++) void'(post_write(T_PW, p, 64'(p)));
      void'(post_write(T_LSP, 10, lsp_word(100, 10, 0, 0, 0, 1, 1, 0)));
      void'(post_write(T_LSP, 11, lsp_word(0, 0, 0, 0, 0, 1, 1, 1)));
      void'(post_write(T_LSP, 60, lsp_word(200, 4)));
      void'(post_write(T_LSP, 61, lsp_word(0, 0, 0, 0, 0, 1, 5, 1)));
      for (int k = 0; k < 4; k++) begin
        void'(post_write(T_LSP, 70 + k, lsp_word(300 + 4 * k, 4, 0, 0, 0, 1, 8 + k, 0)));
        void'(post_write(T_LSP, 74 + k, lsp_word(0, 0, 0, 0, 0, 1, 8 + k, 1)));
      end
      for (int k = 0; k < 16; k++) void'(post_write(T_LSP, 500 + k, lsp_word(400 + k, 1)));
      void'(post_write(T_LSP, 40, lsp_word(0, 0, 0, 0, 0, 1, 40, 0)));
      void'(post_write(T_LSP, 41, lsp_word(0, 0, 0, 0, 0, 1, 40, 1)));
      void'(post_write(T_LSP, 80, lsp_word(0, 0, 0, 0, 0, 1, 80, 0)));
      void'(post_write(T_LSP, 81, lsp_word(0, 0, 0, 0, 0, 1, 80, 1)));
      void'(post_write(T_LSP, 120, lsp_word(0, 0, 0, 0, 0, 1, 120, 0)));
      void'(post_write(T_LSP, 121, lsp_word(0, 0, 0, 0, 0, 1, 120, 1)));
      void'(post_write(T_LSP, 160, lsp_word(0, 0, 0, 0, 0, 1, 160, 0)));
      void'(post_write(T_LSP, 161, lsp_word(0, 0, 0, 0, 0, 1, 160, 1)));
      void'(post_write(T_SECTION, 10, section_word(10, 1)));
      void'(post_write(T_SECTION, 11, section_word(11, 1)));
      void'(post_write(T_SECTION, 60, section_word(60, 1)));
      void'(post_write(T_SECTION, 61, section_word(61, 1)));
      void'(post_write(T_SECTION, 30, section_word(70, 4)));
      void'(post_write(T_SECTION, 31, section_word(74, 4)));
      void'(post_write(T_SECTION, 32, section_word(500, 16)));
      void'(post_write(T_SECTION, 40, section_word(40, 1)));
      void'(post_write(T_SECTION, 41, section_word(41, 1)));
      void'(post_write(T_SECTION, 42, section_word(80, 1)));
      void'(post_write(T_SECTION, 43, section_word(81, 1)));
      void'(post_write(T_SECTION, 20, section_word(120, 1)));
      void'(post_write(T_SECTION, 21, section_word(121, 1)));
      void'(post_write(T_SECTION, 22, section_word(160, 1)));
      void'(post_write(T_SECTION, 23, section_word(161, 1)));
      void'(post_write(T_GROUP, 200, group_word(90, 91, 0, 3, 0)));
      void'(post_write(T_GROUP, 12, group_word(92, 93, 0, 0, 1)));
      void'(post_write(T_GROUP, 13, group_word(94, 95, 0, 50, 1)));
      for (int p = 600; p < 624; p++) void'(post_write(T_PW, p, 64'(p)));
      void'(post_write(T_LSP, 90, lsp_word(600, 4, 0, 0, 0, 1, 200, 0)));
      void'(post_write(T_LSP, 91, lsp_word(604, 4, 0, 0, 0, 1, 200, 1)));
      void'(post_write(T_LSP, 92, lsp_word(610, 4, 0, 0, 0, 1, 12, 0)));
      void'(post_write(T_LSP, 93, lsp_word(0, 0, 0, 0, 0, 1, 12, 1)));
      void'(post_write(T_LSP, 94, lsp_word(620, 4, 0, 0, 0, 1, 13, 0)));
      void'(post_write(T_LSP, 95, lsp_word(0, 0, 0, 0, 0, 1, 13, 1)));
      void'(post_write(T_SECTION, 50, section_word(90, 2)));
      void'(post_write(T_SECTION, 52, section_word(92, 1)));
      void'(post_write(T_SECTION, 53, section_word(93, 1)));
      void'(post_write(T_SECTION, 54, section_word(94, 1)));
      void'(post_write(T_SECTION, 55, section_word(95, 1)));
      cfg_drain();
      settle();

      // hold-off and switch, the divider rewritten first
      wait_phase(2, 300, 310);
      begin
        int id;
        id = post_write(T_CONTROL, 2, 512);
        wait_response(id);
        sampled_edge = request_cycle[id];
      end
      void'(sec_set(10, 1));
      wait_words(PORT_PROT, 1, 1, 3000);
      check_window("hold-off of 2 ticks to the switch, after prot_div was rewritten", board.got_cycle[PORT_PROT][1][0] - sampled_edge,
                   1024, 1024 + 48);
      settle();

      // wait-to-restore
      wait_phase(2, 100, 300);
      sampled_edge = sec_set(10, 0);
      wait_words(PORT_PROT, 1, 2, 3000);
      check_window("wait-to-restore of 3 ticks to the revert", board.got_cycle[PORT_PROT][1][1] - sampled_edge, 1024, 1536 + 64);
      settle();

      // both paths fail
      wait_phase(2, 100, 300);
      void'(sec_set(10, 1));
      wait_words(PORT_PROT, 1, 3, 3000);
      settle();
      wait_phase(2, 100, 300);
      void'(sec_set(11, 1));
      settle();
      wait_cycles(4 * 512);
      settle();
      cfg_check(T_GROUP, 1);
      cfg_check(T_PW, 105);
      wait_phase(2, 100, 300);
      void'(sec_set(10, 0));
      settle();
      wait_phase(2, 100, 300);
      void'(sec_set(11, 0));
      settle();
      cfg_check(T_GROUP, 1);

      // member joins while down
      wait_phase(2, 350, 450);
      void'(sec_set(60, 1));
      settle();
      cfg_write(T_LSP, 60, lsp_word(200, 4, 0, 0, 0, 1, 5, 0));
      settle();
      if (board.got_list[PORT_PROT][5].size() != 1) fail("the group of an LSP that joined while down did not switch");
      cfg_check(T_GROUP, 5);
      wait_phase(2, 350, 450);
      void'(sec_set(60, 0));
      wait_cycles(4 * 512);
      settle();

      // member of a disabled group
      void'(sec_set(50, 1));
      settle();
      cfg_check(T_LSP, 90);
      cfg_check(T_PW, 601);
      cfg_check(T_PW, 605);
      void'(sec_set(50, 0));
      settle();

      // wait-to-restore of 0
      wait_phase(2, 100, 300);
      void'(sec_set(52, 1));
      wait_words(PORT_PROT, 12, 1, 2000);
      settle();
      wait_phase(2, 100, 300);
      sampled_edge = sec_set(52, 0);
      wait_words(PORT_PROT, 12, 2, 2000);
      check_window("revert with a wait-to-restore time of 0", board.got_cycle[PORT_PROT][12][1] - sampled_edge, 1, 100);
      settle();
      cfg_check(T_GROUP, 12);

      // protection fails in wait-to-restore
      wait_phase(2, 100, 300);
      void'(sec_set(54, 1));
      wait_words(PORT_PROT, 13, 1, 2000);
      settle();
      wait_phase(2, 100, 300);
      void'(sec_set(54, 0));
      settle();
      cfg_check(T_GROUP, 13);
      cfg_write(T_GROUP, 13, group_word(94, 95, 0, 50, 1));
      cfg_check(T_GROUP, 13);
      wait_phase(2, 100, 300);
      sampled_edge = sec_set(55, 1);
      wait_words(PORT_PROT, 13, 2, 2000);
      check_window("revert when the protection path fails in wait-to-restore", board.got_cycle[PORT_PROT][13][1] - sampled_edge,
                   1, 100);
      settle();
      cfg_check(T_GROUP, 13);
      void'(sec_set(55, 0));
      settle();

      // prot_ready held low
      ready_mode[READY_PROT] = LOW;
      commands = board.transfers[PORT_PROT];
      void'(sec_set(30, 1));
      wait_cycles(100);
      void'(sec_set(32, 1));
      settle_ports(1, 1, 2000);
      wait_cycles(200);
      if (board.transfers[PORT_PROT] != commands) fail("a protection command moved with prot_ready low");
      ready_mode[READY_PROT] = HIGH;
      settle();
      void'(sec_set(30, 0));
      wait_cycles(20);
      void'(sec_set(32, 0));
      wait_cycles(6 * 512);
      settle();

      // the timer sweep race runs at a divider that the sweep never overruns, so that ticks stay periodic
      set_divider(2, 1024);
      wait_phase(2, 650, 750);
      void'(sec_set(40, 1));
      wait_cycles(10);
      void'(sec_set(42, 1));
      wait_cycles(10);
      void'(sec_set(20, 1));
      wait_cycles(10);
      void'(sec_set(22, 1));
      settle();
      wait_phase(2, 650, 750);
      void'(sec_set(40, 0));
      wait_cycles(10);
      void'(sec_set(42, 0));
      settle();
      for (int round = 0; round < 13; round++) begin
        int groups[4] = '{40, 80, 120, 160};
        int sections[4] = '{40, 42, 21, 23};
        tick = prot_ticks;
        while (prot_ticks == tick) @(sampled);
        base = cycle - prot_count + PROT_SWEEP_LAG - 7;
        for (int k = 0; k < 4; k++) begin
          wait_until(base + 2 * groups[k] - 12 + 2 * round + k % 2 - 1);
          void'(sec_set(sections[k], 1));
        end
        wait_until(base + 600);
        for (int k = 0; k < 4; k++) cfg_check(T_GROUP, groups[k]);
        for (int k = 0; k < 4; k++) begin
          wait_until(base + 700 + 4 * k);
          void'(sec_set(sections[k], 0));
        end
      end
      settle();
      for (int k = 0; k < 4; k++) cfg_check(T_GROUP, 40 * (k + 1));

      group_races();
      disable_races();
    endtask

    // configuration writes against the owner's update of a group word
    int race_early[RACE_KINDS];
    int race_late[RACE_KINDS];
    bit race_early_seen[RACE_KINDS];
    bit race_late_seen[RACE_KINDS];
    int race_writes[RACE_KINDS];
    bit race_tried[RACE_KINDS][2 * RACE_SPAN + 1];
    int lead_read;
    int lead_write;

    function automatic string race_label(int kind);
      case (kind)
        0: return "hold-off count at the sweep";
        1: return "hold-off expiry at the sweep";
        2: return "wait-to-restore count at the sweep";
        3: return "wait-to-restore expiry at the sweep";
        4: return "switch on a working failure";
        5: return "wait-to-restore on a working recovery";
        6: return "revert on a protection failure";
        7: return "hold-off on a working failure";
        default: return "end of hold-off on a working recovery";
      endcase
    endfunction

    function automatic bit race_located(int kind);
      return race_early_seen[kind] && race_late_seen[kind] && race_late[kind] - race_early[kind] == 1;
    endfunction

    function automatic bit race_covered(int kind);
      if (!race_located(kind)) return 0;
      for (int i = 0; i <= 2 * RACE_SPAN; i++) if (!race_tried[kind][i]) return 0;
      return 1;
    endfunction

    // reads halve the bracket around the owner's read, then writes step through the offsets either side of it
    function automatic int race_offset(int kind, output bit write);
      write = race_located(kind);
      if (!race_early_seen[kind]) return RACE_EARLY;
      if (!race_late_seen[kind]) return RACE_LATE;
      if (!write) return (race_early[kind] + race_late[kind]) / 2;
      for (int k = 0; k <= 2 * RACE_SPAN; k++) begin
        int i;
        i = (race_writes[kind] + k) % (2 * RACE_SPAN + 1);
        if (!race_tried[kind][i]) return race_late[kind] - RACE_SPAN + i;
      end
      return race_late[kind] - RACE_SPAN + race_writes[kind] % (2 * RACE_SPAN + 1);
    endfunction

    // selected, phase and a timer that has meaning
    function automatic bit [10:0] group_state(bit [63:0] word);
      return {word[37], word[39:38], (word[39:38] == PHASE_IDLE) ? 8'd0 : word[47:40]};
    endfunction

    function automatic void race_learn(int kind, int offset, bit [63:0] seen, bit [63:0] before_word, bit [63:0] after_word);
      bit late;
      late = 0;
      if (group_state(before_word) == group_state(after_word))
        fail($sformatf("%s: the owner's update changed no state field of the group", race_label(kind)));
      if (group_state(seen) == group_state(after_word)) late = 1;
      else if (group_state(seen) != group_state(before_word))
        fail($sformatf("%s: a read at offset %0d found state %h, neither %h before the owner's update nor %h after it",
                       race_label(kind), offset, group_state(seen), group_state(before_word), group_state(after_word)));
      if (trace) note($sformatf("%s: the read came %s the owner's update", race_label(kind), late ? "after" : "before"));
      if (late) begin
        if (offset <= RACE_EARLY) fail($sformatf("%s: the owner's update came before offset %0d", race_label(kind), offset));
        if (race_early_seen[kind] && offset <= race_early[kind])
          fail($sformatf("%s: a read at offset %0d came after the update and one at %0d before it", race_label(kind), offset,
                         race_early[kind]));
        if (!race_late_seen[kind] || offset < race_late[kind]) race_late[kind] = offset;
        race_late_seen[kind] = 1;
      end else begin
        if (offset >= RACE_LATE) fail($sformatf("%s: no owner's update by offset %0d", race_label(kind), offset));
        if (race_late_seen[kind] && offset >= race_late[kind])
          fail($sformatf("%s: a read at offset %0d came before the update and one at %0d after it", race_label(kind), offset,
                         race_late[kind]));
        if (!race_early_seen[kind] || offset > race_early[kind]) race_early[kind] = offset;
        race_early_seen[kind] = 1;
      end
    endfunction

    function automatic void race_record(int kind, int offset);
      int i;
      i = offset - race_late[kind] + RACE_SPAN;
      race_writes[kind]++;
      if (i >= 0 && i <= 2 * RACE_SPAN) race_tried[kind][i] = 1;
    endfunction

    function automatic int alternate(int value, int first, int second);
      return (value == first) ? second : first;
    endfunction

    // each write changes only fields that the racing update does not read, so both orders end in one word
    function automatic bit [63:0] race_value(int kind, group_word_t word);
      int protection;
      int hold_off;
      int wtr;
      protection = word.protection;
      hold_off = word.hold_off;
      wtr = word.wtr;
      case (kind)
        // the sweep group's times alternate between 1 and 2 ticks to give every phase a count and an expiry
        0, 2, 3: begin
          hold_off = 3 - hold_off;
          wtr = 3 - wtr;
          protection = alternate(protection, 245, 248);
        end
        1: begin
          hold_off = 3 - hold_off;
          wtr = 3 - wtr;
        end
        4: wtr = alternate(wtr, 20, 21);
        5: protection = alternate(protection, 241, 246);
        6: begin
          wtr = alternate(wtr, 20, 21);
          protection = alternate(protection, 241, 246);
        end
        7: begin
          wtr = alternate(wtr, 30, 31);
          protection = alternate(protection, 243, 247);
        end
        default: begin
          hold_off = alternate(hold_off, 20, 21);
          wtr = alternate(wtr, 30, 31);
          protection = alternate(protection, 243, 247);
        end
      endcase
      return group_word(word.working, protection, hold_off, wtr, 1);
    endfunction

    function automatic void race_trace(int kind, bit write, bit [63:0] data, int offset);
      if (trace) note($sformatf("%s: %s at offset %0d", race_label(kind), write ? $sformatf("write of %h", data[36:0]) : "read",
                                offset));
    endfunction

    function automatic void race_summary(int first, int last);
      for (int k = first; k <= last; k++) begin
        if (!race_covered(k)) begin
          string missing;
          missing = "";
          for (int i = 0; i <= 2 * RACE_SPAN; i++)
            if (!race_tried[k][i]) missing = {missing, $sformatf(" %0d", race_late[k] - RACE_SPAN + i)};
          fail($sformatf("%s: owner's read not located or offsets not tried:%s", race_label(k), missing));
        end
        note($sformatf("%s: requests up to offset %0d come before the owner's read, %0d writes at offsets %0d to %0d",
                       race_label(k), race_early[k], race_writes[k], race_late[k] - RACE_SPAN, race_late[k] + RACE_SPAN));
      end
    endfunction

    task automatic read_group(int g, output bit [63:0] word);
      int id;
      id = cfg_next_id;
      racing_read[id] = 1;
      void'(post_read(T_GROUP, g));
      wait_response(id);
      word = response_data[id];
    endtask

    // the last beat of the request is taken at offset cycles from the anchor, at which a section level can be sampled
    task automatic race_request(int g, bit write, bit [63:0] data, int section, bit level, longint anchor, int offset,
                                output longint sampled_at, output int taken, output bit [63:0] seen);
      longint post_at;
      int id;
      cfg_drain();
      post_at = anchor + offset - (write ? lead_write : lead_read);
      sampled_at = anchor;
      if (section >= 0 && post_at >= anchor - 1) begin
        wait_until(anchor - 1);
        sampled_at = sec_set(section, level);
      end
      wait_until(post_at);
      if (write) begin
        id = post_write(T_GROUP, g, data);
      end else begin
        id = cfg_next_id;
        racing_read[id] = 1;
        void'(post_read(T_GROUP, g));
      end
      if (section >= 0 && post_at < anchor - 1) begin
        wait_until(anchor - 1);
        sampled_at = sec_set(section, level);
      end
      wait_response(id);
      if (response_status[id] != 0)
        fail($sformatf("request to group %0d at offset %0d answered status %0d", g, offset, response_status[id]));
      taken = request_cycle[id] - sampled_at;
      seen = response_data[id];
      wait_until(sampled_at + 2);
    endtask

    // configuration as written, state as in the model and every command out
    task automatic race_check(int kind, int g, bit [63:0] written, int offset);
      bit [63:0] word;
      bit [63:0] expected;
      expected = model.grp[g];
      read_group(g, word);
      if (trace) note($sformatf("%s: group %0d reads %h", race_label(kind), g, word));
      if (word[36:0] != written[36:0] || word[63:48] != 0)
        fail($sformatf("%s: group %0d reads %h after a write of configuration %h at offset %0d", race_label(kind), g, word,
                       written[36:0], offset));
      if (group_state(word) != group_state(expected))
        fail($sformatf("%s: group %0d state %h (selected, phase, timer) after a write at offset %0d, expected %h",
                       race_label(kind), g, group_state(word), offset, group_state(expected)));
      board.compare();
      if (board.got_list[PORT_PROT][g].size() != board.expect_list[PORT_PROT][g].size())
        fail($sformatf("%s: %0d protection commands for group %0d after a write at offset %0d, expected %0d", race_label(kind),
                       board.got_list[PORT_PROT][g].size(), g, offset, board.expect_list[PORT_PROT][g].size()));
    endtask

    // group 100 races each tick, and its working path is failed or restored between ticks
    task automatic sweep_races();
      for (int round = 0; round < 160; round++) begin
        longint tick;
        longint anchor;
        longint sampled_at;
        int kind;
        int offset;
        int taken;
        bit write;
        bit done;
        bit [63:0] data;
        bit [63:0] seen;
        group_word_t before_word;
        done = 1;
        for (int k = 0; k < 4; k++) if (!race_covered(k)) done = 0;
        if (done) break;
        tick = prot_ticks;
        while (prot_ticks == tick) @(sampled);
        anchor = prot_sweep_start + 2 * 100;
        before_word = model.grp[100];
        kind = 0;
        if (before_word.phase == PHASE_HOLD_OFF) kind = (before_word.timer > 1) ? 0 : 1;
        else if (before_word.phase == PHASE_WTR) kind = (before_word.timer > 1) ? 2 : 3;
        else fail("group 100 is idle at a tick of the sweep race");
        offset = race_offset(kind, write);
        data = write ? race_value(kind, before_word) : 64'b0;
        race_request(100, write, data, -1, 0, anchor, offset, sampled_at, taken, seen);
        race_trace(kind, write, data, taken);
        wait_until(anchor + 80);
        if (write) begin
          race_record(kind, taken);
          race_check(kind, 100, data, taken);
        end else begin
          race_learn(kind, taken, seen, before_word, model.grp[100]);
        end
        if (model.grp[100].phase == PHASE_IDLE) begin
          void'(sec_set(62, !model.grp[100].selected));
          settle();
        end
      end
    endtask

    task automatic walker_step(int kind, int g, int section, bit level);
      longint sampled_at;
      int offset;
      int taken;
      bit write;
      bit [63:0] data;
      bit [63:0] seen;
      group_word_t before_word;
      before_word = model.grp[g];
      offset = race_offset(kind, write);
      data = write ? race_value(kind, before_word) : 64'b0;
      race_request(g, write, data, section, level, cycle + 40, offset, sampled_at, taken, seen);
      race_trace(kind, write, data, taken);
      settle();
      if (write) begin
        race_record(kind, taken);
        race_check(kind, g, data, taken);
      end else begin
        race_learn(kind, taken, seen, before_word, model.grp[g]);
      end
    endtask

    // group 110 switches at once and reverts when its protection path fails, group 111 holds off
    task automatic walker_races();
      for (int round = 0; round < 40; round++) begin
        bit done;
        done = 1;
        for (int k = 4; k < RACE_KINDS; k++) if (!race_covered(k)) done = 0;
        if (done) break;
        walker_step(4, 110, 56, 1);
        walker_step(5, 110, 56, 0);
        walker_step(6, 110, 57, 1);
        void'(sec_set(57, 0));
        settle();
        walker_step(7, 111, 58, 1);
        walker_step(8, 111, 58, 0);
      end
    endtask

    task automatic group_races();
      int id;
      longint posted;
      for (int p = 700; p < 706; p++) void'(post_write(T_PW, p, 64'(p)));
      void'(post_write(T_LSP, 240, lsp_word(700, 2, 0, 0, 0, 1, 110, 0)));
      void'(post_write(T_LSP, 241, lsp_word(0, 0, 0, 0, 0, 1, 110, 1)));
      void'(post_write(T_LSP, 242, lsp_word(702, 2, 0, 0, 0, 1, 111, 0)));
      void'(post_write(T_LSP, 243, lsp_word(0, 0, 0, 0, 0, 1, 111, 1)));
      void'(post_write(T_LSP, 244, lsp_word(704, 2, 0, 0, 0, 1, 100, 0)));
      void'(post_write(T_LSP, 245, lsp_word(0, 0, 0, 0, 0, 1, 100, 1)));
      void'(post_write(T_SECTION, 56, section_word(240, 1)));
      void'(post_write(T_SECTION, 57, section_word(241, 1)));
      void'(post_write(T_SECTION, 58, section_word(242, 1)));
      void'(post_write(T_SECTION, 62, section_word(244, 1)));
      void'(post_write(T_SECTION, 63, section_word(245, 1)));
      void'(post_write(T_LSP, 246, lsp_word(0, 0, 0, 0, 0, 1, 112, 0)));
      void'(post_write(T_LSP, 247, lsp_word(0, 0, 0, 0, 0, 1, 112, 1)));
      void'(post_write(T_SECTION, 59, section_word(246, 1)));
      void'(post_write(T_SECTION, 51, section_word(247, 1)));
      void'(post_write(T_GROUP, 110, group_word(240, 241, 0, 20, 1)));
      void'(post_write(T_GROUP, 111, group_word(242, 243, 20, 30, 1)));
      void'(post_write(T_GROUP, 112, group_word(246, 247, 1, 1, 1)));
      cfg_drain();

      // cycles from posting a request to its last beat, on an idle port
      posted = cycle;
      id = post_read(T_GROUP, 100);
      wait_response(id);
      lead_read = request_cycle[id] - posted;
      posted = cycle;
      id = post_write(T_GROUP, 100, group_word(244, 245, 2, 2, 1));
      wait_response(id);
      lead_write = request_cycle[id] - posted;
      settle();

      // timer sweep, with a tick every 768 cycles, which the 512-cycle sweep and the marked groups never overrun
      set_divider(2, 768);
      wait_phase(2, 350, 450);
      void'(sec_set(62, 1));
      settle();
      sweep_races();
      race_summary(0, 3);
      sweep_nonrevertive();
      marked_timers();
      sweep_wtr_zero();
      disable_at_tick();

      // walker updates, with the ticks stopped
      set_divider(2, 24'hFFFFFF);
      wait_cycles(600);
      walker_races();
      race_summary(4, RACE_KINDS - 1);
      walker_nonrevertive();
      nonrevertive_return();
      restore_meets_failure();
      disable_rows();
      disable_meets_failure();
      disable_meets_write();
      disable_queue_full();
    endtask

    // direct checks of a group's commands and state
    function automatic void check_commands(int g, int earlier, int added, int reason, bit selected, string what);
      bit [31:0] words[$];
      words = board.got_list[PORT_PROT][g];
      if (words.size() != earlier + added)
        fail($sformatf("%s: %0d protection commands for group %0d, expected %0d", what, words.size() - earlier, g, added));
      if (added > 0 && (words[words.size() - 1][27:26] != reason || words[words.size() - 1][24] != selected))
        fail($sformatf("%s: group %0d command %h, expected reason %0d to the %s path", what, g, words[words.size() - 1],
                       reason, selected ? "protection" : "working"));
    endfunction

    task automatic check_group(int g, bit selected, bit [1:0] phase, int timer, string what);
      bit [63:0] word;
      cfg_read(T_GROUP, g, word);
      if (word[37] != selected || word[39:38] != phase || (timer >= 0 && word[47:40] != timer))
        fail($sformatf("%s: group %0d reads selected %0d, phase %0d, timer %0d, expected %0d, %0d, %0d", what, g, word[37],
                       word[39:38], word[47:40], selected, phase, timer));
    endtask

    // exactly one command since earlier: reason 3 to the working member of the written word
    function automatic void check_disable_command(int g, int earlier, int working, string what);
      bit [31:0] words[$];
      words = board.got_list[PORT_PROT][g];
      if (words.size() != earlier + 1)
        fail($sformatf("%s: %0d protection commands for group %0d, expected one with reason 3", what, words.size() - earlier, g));
      if (words[earlier] != protection_word(2'd3, 0, working, g))
        fail($sformatf("%s: group %0d command %h, expected %h (reason 3 to working member %0d)", what, g, words[earlier],
                       protection_word(2'd3, 0, working, g), working));
    endfunction

    task automatic check_disabled(int g, string what);
      bit [63:0] word;
      cfg_read(T_GROUP, g, word);
      if (word[36] || word[37] || word[39:38] != PHASE_IDLE)
        fail($sformatf("%s: group %0d reads enable %0d, selected %0d, phase %0d, expected disabled on the working path, idle",
                       what, g, word[36], word[37], word[39:38]));
    endtask

    // read as soon as the command has left, ahead of the evaluation that the group event's pass marks
    task automatic check_switched(int g, bit selected, string what);
      bit [63:0] word;
      read_group(g, word);
      if (word[37] != selected || word[39:38] != PHASE_IDLE)
        fail($sformatf("%s: group %0d reads selected %0d, phase %0d after its command, expected %0d, idle", what, g, word[37],
                       word[39:38], selected));
    endtask

    // a write of wtr 255 at an offset from the sweep's read of group 100 in wait-to-restore, judged by the model, by the
    // word read back and by the order of the two
    task automatic wtr_race(int timer, int offset);
      int kind;
      longint tick;
      longint anchor;
      longint sampled_at;
      int taken;
      int earlier;
      bit write_first;
      bit [63:0] data;
      bit [63:0] seen;
      string what;
      group_word_t before_word;
      kind = (timer > 1) ? 2 : 3;
      tick = prot_ticks;
      while (prot_ticks == tick) @(sampled);
      anchor = prot_sweep_start + 2 * 100;
      before_word = model.grp[100];
      what = $sformatf("wtr 255 written at offset %0d to the sweep's read with timer %0d", offset - race_late[kind], timer);
      if (!before_word.selected || before_word.phase != PHASE_WTR || before_word.timer != timer)
        fail($sformatf("%s: group 100 is not in wait-to-restore with that timer", what));
      earlier = board.got_list[PORT_PROT][100].size();
      data = group_word(244, 245, 0, 255, 1);
      race_request(100, 1, data, -1, 0, anchor, offset, sampled_at, taken, seen);
      if (taken != offset) fail($sformatf("%s: the write was taken at offset %0d, not %0d", what, taken, offset));
      wait_until(anchor + 80);
      settle();
      race_check(kind, 100, data, taken);
      write_first = taken < race_late[kind];

      // a tick that reads timer 1 before the write reverts, as any tick of a revertive group does
      if (write_first || timer > 1) begin
        check_commands(100, earlier, 0, 0, 0, what);
        check_group(100, 1, PHASE_IDLE, -1, what);
      end else begin
        check_commands(100, earlier, 1, 1, 0, what);
        check_group(100, 0, PHASE_IDLE, -1, what);
      end
      if (trace) note($sformatf("%s: %0d commands", what, board.got_list[PORT_PROT][100].size() - earlier));
    endtask

    // from non-revertive back to a wait-to-restore time, both paths good
    task automatic wtr_restore(int wtr);
      string what;
      what = $sformatf("wtr %0d written to a non-revertive group on protection", wtr);
      wait_phase(2, 350, 450);
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, wtr, 1));
      settle();
      check_group(100, 1, PHASE_WTR, wtr, what);
    endtask

    // group 100 non-revertive at the sweep: both orders of a write and a tick, then the table's rows
    task automatic sweep_nonrevertive();
      int earlier;
      longint tick;
      longint tick_at;
      longint sampled_edge;
      if (race_late[2] != PROT_SWEEP_LAG + 1 || race_late[3] != PROT_SWEEP_LAG + 1)
        fail($sformatf("requests from offsets %0d and %0d follow the sweep's read of group 100, but the model's tick from %0d",
                       race_late[2], race_late[3], PROT_SWEEP_LAG + 1));

      // wait-to-restore with timer 2, from working idle
      void'(sec_set(62, 0));
      settle();
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 2, 0));
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 2, 1));
      earlier = board.got_list[PORT_PROT][100].size();
      void'(sec_set(62, 1));
      settle();
      check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0");
      wait_phase(2, 350, 450);
      void'(sec_set(62, 0));
      settle();

      wtr_race(2, race_late[2] - 1);

      // 254 stays a time, and 255 written in wait-to-restore leaves it
      wtr_restore(254);
      earlier = board.got_list[PORT_PROT][100].size();
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 255, 1));
      settle();
      check_commands(100, earlier, 0, 0, 0, "wtr 255 written in wait-to-restore");
      check_group(100, 1, PHASE_IDLE, -1, "wtr 255 written in wait-to-restore");

      wtr_restore(2);
      wtr_race(2, race_late[2]);

      // with timer 1, a write in each of the three slots before and after the sweep's read, taken at every cycle
      for (int offset = race_late[3] - 6; offset < race_late[3] + 6; offset++) begin
        if (model.grp[100].selected) begin
          wtr_restore(1);
        end else begin
          // back to protection, then wait-to-restore from the working path's recovery
          earlier = board.got_list[PORT_PROT][100].size();
          cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
          void'(sec_set(62, 1));
          wait_words(PORT_PROT, 100, earlier + 1, 1000);
          check_switched(100, 1, "working failure with hold-off 0 and wtr 1");
          settle();
          check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0 and wtr 1");
          check_group(100, 1, PHASE_IDLE, -1, "working failure with hold-off 0 and wtr 1");
          void'(sec_set(62, 0));
          settle();
          check_group(100, 1, PHASE_WTR, 1, "working recovery with wtr 1");
        end
        wtr_race(1, offset);
      end
      note($sformatf("wtr 255 written at offsets %0d to %0d to the sweep's read with timer 1, each as the model predicts",
                     -6, 5));

      // working path rows with wtr 255: hold-off and switch
      wait_phase(2, 350, 450);
      cfg_write(T_GROUP, 100, group_word(244, 245, 1, 255, 1));
      earlier = board.got_list[PORT_PROT][100].size();
      void'(sec_set(62, 1));
      settle();
      check_group(100, 0, PHASE_HOLD_OFF, 1, "working failure with hold-off 1 and wtr 255");
      tick = prot_ticks;
      while (prot_ticks == tick) @(sampled);
      tick_at = cycle;
      wait_words(PORT_PROT, 100, earlier + 1, 1000);
      check_commands(100, earlier, 1, 0, 1, "hold-off expiry with wtr 255");
      check_window("switch at the tick that ends hold-off, wtr 255", board.got_cycle[PORT_PROT][100][earlier] - tick_at, 1,
                   512 + 64);
      settle();
      check_group(100, 1, PHASE_IDLE, -1, "hold-off expiry with wtr 255");

      // working recovers: no command and no group event, at the pass's evaluation and at the next tick
      wait_phase(2, 350, 450);
      void'(sec_set(62, 0));
      settle();
      tick = prot_ticks;
      while (prot_ticks == tick) @(sampled);
      wait_phase(2, 350, 450);
      settle();
      check_commands(100, earlier + 1, 0, 0, 0, "working recovery with wtr 255");
      check_group(100, 1, PHASE_IDLE, -1, "working recovery with wtr 255");

      // protection fails: revert at once
      sampled_edge = sec_set(63, 1);
      wait_words(PORT_PROT, 100, earlier + 2, 1000);
      check_commands(100, earlier + 1, 1, 2, 0, "protection failure with wtr 255");
      check_window("revert on a protection failure with wtr 255", board.got_cycle[PORT_PROT][100][earlier + 1] - sampled_edge, 1,
                   100);
      settle();
      check_group(100, 0, PHASE_IDLE, -1, "protection failure with wtr 255");
      void'(sec_set(63, 0));
      settle();
    endtask

    // passes mark group 100 in wait-to-restore and group 112 in hold-off, both with timer 1, between two ticks, and only
    // the second tick ends either
    task automatic marked_timers();
      int earlier[2];
      longint tick;
      longint tick_at;
      longint next_at;
      string what;
      what = "marked evaluations with timer 1";
      earlier[0] = board.got_list[PORT_PROT][100].size();
      earlier[1] = board.got_list[PORT_PROT][112].size();
      wait_phase(2, 350, 450);
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
      void'(sec_set(62, 1));
      wait_words(PORT_PROT, 100, earlier[0] + 1, 1000);
      check_switched(100, 1, "working failure with hold-off 0 and wtr 1");
      settle();
      check_commands(100, earlier[0], 1, 0, 1, "working failure with hold-off 0 and wtr 1");
      check_group(100, 1, PHASE_IDLE, -1, "working failure with hold-off 0 and wtr 1");

      // both timers loaded once the sweep has passed both groups
      tick = prot_ticks;
      while (prot_ticks == tick) @(sampled);
      tick_at = prot_sweep_start;
      wait_until(tick_at + 2 * 112 + 16);
      void'(sec_set(62, 0));
      void'(sec_set(59, 1));
      settle();
      check_group(100, 1, PHASE_WTR, 1, "working recovery with wtr 1");
      check_group(112, 0, PHASE_HOLD_OFF, 1, "working failure with hold-off 1");

      // a pass over every member with the defects it holds
      void'(post_write(T_SECTION, 62, section_word(244, 1)));
      void'(post_write(T_SECTION, 63, section_word(245, 1)));
      void'(post_write(T_SECTION, 59, section_word(246, 1)));
      void'(post_write(T_SECTION, 51, section_word(247, 1)));
      cfg_drain();
      settle();
      check_commands(100, earlier[0] + 1, 0, 0, 0, what);
      check_commands(112, earlier[1], 0, 0, 0, what);
      check_group(100, 1, PHASE_WTR, 1, what);
      check_group(112, 0, PHASE_HOLD_OFF, 1, what);
      if (cycle >= tick_at + model.prot_div + 2 * 100)
        fail($sformatf("%s: the next sweep reached group 100 before the marked groups were read", what));

      // the next tick ends both
      while (prot_ticks == tick + 1) @(sampled);
      next_at = cycle;
      wait_words(PORT_PROT, 100, earlier[0] + 2, 1000);
      check_switched(100, 0, "wait-to-restore of 1 after marked evaluations");
      wait_words(PORT_PROT, 112, earlier[1] + 1, 1000);
      check_switched(112, 1, "hold-off of 1 after marked evaluations");
      check_commands(100, earlier[0] + 1, 1, 1, 0, "wait-to-restore of 1 after marked evaluations");
      check_commands(112, earlier[1], 1, 0, 1, "hold-off of 1 after marked evaluations");
      check_window("revert at the sweep's read after marked evaluations", board.got_cycle[PORT_PROT][100][earlier[0] + 1] - next_at,
                   2 * 100, 2 * 100 + 32);
      check_window("switch at the sweep's read after marked evaluations", board.got_cycle[PORT_PROT][112][earlier[1]] - next_at,
                   2 * 112, 2 * 112 + 32);
      settle();
      check_group(100, 0, PHASE_IDLE, -1, "wait-to-restore of 1 after marked evaluations");
      check_group(112, 1, PHASE_IDLE, -1, "hold-off of 1 after marked evaluations");
    endtask

    // switch at once, then wtr 0 written: revert at once
    task automatic sweep_wtr_zero();
      int earlier;
      int id;
      string what;
      what = "wtr 0 written to a non-revertive group on protection";
      earlier = board.got_list[PORT_PROT][100].size();
      wait_phase(2, 350, 450);
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 255, 1));
      void'(sec_set(62, 1));
      wait_words(PORT_PROT, 100, earlier + 1, 1000);
      check_switched(100, 1, "working failure with hold-off 0 and wtr 255");
      settle();
      check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0 and wtr 255");
      check_group(100, 1, PHASE_IDLE, -1, "working failure with hold-off 0 and wtr 255");
      void'(sec_set(62, 0));
      settle();
      id = post_write(T_GROUP, 100, group_word(244, 245, 0, 0, 1));
      wait_response(id);
      wait_words(PORT_PROT, 100, earlier + 2, 1000);
      check_switched(100, 0, what);
      check_commands(100, earlier + 1, 1, 1, 0, what);
      check_window("revert on wtr 0 written", board.got_cycle[PORT_PROT][100][earlier + 1] - request_cycle[id], 1, 64);
      settle();
      check_group(100, 0, PHASE_IDLE, -1, what);
    endtask

    // group 110 in wait-to-restore: wtr 255 written well before the evaluation of its protection path's failure, in the
    // cycles before it, which can meet it in one evaluation, and after it
    task automatic walker_nonrevertive();
      int offsets[6];
      offsets = '{race_late[6] - 12, race_late[6] - 3, race_late[6] - 2, race_late[6] - 1, race_late[6], race_late[6] + 1};
      foreach (offsets[i]) begin
        int offset;
        longint sampled_at;
        int taken;
        int earlier;
        bit [63:0] seen;
        bit [63:0] word;
        string what;
        group_word_t group;
        offset = offsets[i];
        void'(sec_set(56, 1));
        settle();
        void'(sec_set(56, 0));
        settle();
        group = model.grp[110];
        if (!group.selected || group.phase != PHASE_WTR) fail("group 110 is not in wait-to-restore");
        earlier = board.got_list[PORT_PROT][110].size();
        race_request(110, 1, group_word(group.working, group.protection, group.hold_off, 255, 1), 57, 1, cycle + 40, offset,
                     sampled_at, taken, seen);
        settle();
        what = $sformatf("wtr 255 written at offset %0d to the protection path's failure", taken);
        check_commands(110, earlier, 1, 2, 0, what);
        check_group(110, 0, PHASE_IDLE, -1, what);
        cfg_read(T_LSP, 240, word);
        if (word[59]) fail($sformatf("%s: the working member passes a client defect of 1", what));
        void'(sec_set(57, 0));
        settle();
        cfg_write(T_GROUP, 110, group_word(group.working, group.protection, group.hold_off, group.wtr, 1));
      end
    endtask

    // group 110 made non-revertive and parked on protection with both paths good
    task automatic park(string what);
      int earlier;
      earlier = board.got_list[PORT_PROT][110].size();
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
      void'(sec_set(56, 1));
      wait_words(PORT_PROT, 110, earlier + 1, 1000);
      check_switched(110, 1, what);
      settle();
      check_commands(110, earlier, 1, 0, 1, what);
      check_group(110, 1, PHASE_IDLE, -1, what);
      void'(sec_set(56, 0));
      settle();
      check_commands(110, earlier + 1, 0, 0, 0, what);
      check_group(110, 1, PHASE_IDLE, -1, what);
    endtask

    // with the ticks stopped: wtr 0 brings a parked group back at once, a disable sends reason 3 and enabling sends nothing
    task automatic nonrevertive_return();
      int earlier;
      int id;
      string what;
      park("group 110 parked before wtr 0");
      what = "wtr 0 written to a parked group";
      earlier = board.got_list[PORT_PROT][110].size();
      id = post_write(T_GROUP, 110, group_word(240, 241, 0, 0, 1));
      wait_response(id);
      wait_words(PORT_PROT, 110, earlier + 1, 1000);
      check_switched(110, 0, what);
      check_commands(110, earlier, 1, 1, 0, what);
      check_window("revert on wtr 0 written, ticks stopped", board.got_cycle[PORT_PROT][110][earlier] - request_cycle[id], 1, 64);
      settle();
      check_group(110, 0, PHASE_IDLE, -1, what);

      // enable cleared on protection
      park("group 110 parked before enable 0");
      what = "enable cleared on a parked group";
      earlier = board.got_list[PORT_PROT][110].size();
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 0));
      settle();
      check_disable_command(110, earlier, 240, what);
      check_disabled(110, what);

      // a disabled group is not evaluated, so a working failure sends nothing
      void'(sec_set(56, 1));
      settle();
      void'(sec_set(56, 0));
      settle();
      check_commands(110, earlier + 1, 0, 0, 0, "working failure of a disabled group");

      // enabled again with both paths good
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
      settle();
      check_commands(110, earlier + 1, 0, 0, 0, "group 110 enabled again");
      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again");
    endtask

    // wtr 10 written to a parked group well before the evaluation of its protection path's failure and in the cycles that
    // can meet it: the failure reverts at once with reason 2, and the group never waits to restore
    task automatic restore_meets_failure();
      int offsets[4];
      offsets = '{race_late[6] - 12, race_late[6] - 2, race_late[6] - 1, race_late[6]};
      foreach (offsets[i]) begin
        longint sampled_at;
        int taken;
        int earlier;
        bit [63:0] data;
        bit [63:0] seen;
        bit [63:0] word;
        string what;
        park($sformatf("group 110 parked before wtr 10 at offset %0d", offsets[i] - race_late[6]));
        earlier = board.got_list[PORT_PROT][110].size();
        data = group_word(240, 241, 0, 10, 1);
        race_request(110, 1, data, 57, 1, cycle + 40, offsets[i], sampled_at, taken, seen);
        what = $sformatf("wtr 10 written at offset %0d to the protection path's failure", taken - race_late[6]);
        wait_words(PORT_PROT, 110, earlier + 1, 1000);
        check_switched(110, 0, what);
        settle();
        check_commands(110, earlier, 1, 2, 0, what);
        cfg_read(T_GROUP, 110, word);
        if (word[36:0] != data[36:0] || word[37] || word[39:38] != PHASE_IDLE)
          fail($sformatf("%s: group 110 reads %h, expected configuration %h on the working path, idle", what, word,
                         data[36:0]));
        void'(sec_set(57, 0));
        settle();
      end
    endtask

    // group 100 in wait-to-restore with timer 1, disabled in the slots around the sweep's read that reverts it: a disable
    // ahead of the read sends reason 3 from wait-to-restore, and one after it finds the group reverted with reason 1
    task automatic disable_at_tick();
      for (int offset = race_late[3] - 3; offset < race_late[3] + 3; offset++) begin
        int earlier;
        longint tick;
        longint anchor;
        longint sampled_at;
        int taken;
        bit [63:0] data;
        bit [63:0] seen;
        string what;
        what = $sformatf("disable at offset %0d to the sweep's read with timer 1", offset - race_late[3]);

        // enabled again, switched and back in wait-to-restore with timer 1
        wait_phase(2, 350, 450);
        earlier = board.got_list[PORT_PROT][100].size();
        cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
        void'(sec_set(62, 1));
        wait_words(PORT_PROT, 100, earlier + 1, 1000);
        settle();
        check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0 and wtr 1");
        void'(sec_set(62, 0));
        settle();
        check_group(100, 1, PHASE_WTR, 1, "working recovery with wtr 1");

        tick = prot_ticks;
        while (prot_ticks == tick) @(sampled);
        anchor = prot_sweep_start + 2 * 100;
        earlier = board.got_list[PORT_PROT][100].size();
        data = group_word(244, 245, 0, 1, 0);
        race_request(100, 1, data, -1, 0, anchor, offset, sampled_at, taken, seen);
        if (taken != offset) fail($sformatf("%s: the write was taken at offset %0d", what, taken));
        wait_until(anchor + 80);
        settle();
        race_check(3, 100, data, taken);
        if (taken < race_late[3]) check_disable_command(100, earlier, 244, what);
        else check_commands(100, earlier, 1, 1, 0, what);
        check_disabled(100, what);
      end
      note($sformatf("disables at offsets %0d to %0d to the sweep's read with timer 1, reason 3 before it and reason 1 after",
                     -3, 2));
      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
      settle();
      check_group(100, 0, PHASE_IDLE, -1, "group 100 enabled again");
    endtask

    // group 110 switched from working idle and recovered with the ticks stopped, which leaves it in wait-to-restore
    task automatic switch_and_recover(int earlier, string what);
      void'(sec_set(56, 1));
      wait_words(PORT_PROT, 110, earlier + 1, 1000);
      settle();
      check_commands(110, earlier, 1, 0, 1, what);
      void'(sec_set(56, 0));
      settle();
      check_group(110, 1, PHASE_WTR, 10, what);
    endtask

    // the rows of a disable, with the ticks stopped
    task automatic disable_rows();
      int earlier;
      bit [63:0] word;
      string what;

      // working, idle
      what = "enable cleared on the working path, idle";
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
      settle();
      check_group(110, 0, PHASE_IDLE, -1, what);
      earlier = board.got_list[PORT_PROT][110].size();
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
      settle();
      check_commands(110, earlier, 0, 0, 0, what);
      check_disabled(110, what);
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 20, 0));
      settle();
      check_commands(110, earlier, 0, 0, 0, "disabled group written with enable 0");
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
      settle();
      check_commands(110, earlier, 0, 0, 0, "group 110 enabled again on the working path");
      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again on the working path");

      // working, hold-off, and enabled again while the working path still fails
      what = "enable cleared on the working path in hold-off";
      earlier = board.got_list[PORT_PROT][111].size();
      cfg_write(T_GROUP, 111, group_word(242, 243, 20, 30, 1));
      void'(sec_set(58, 1));
      settle();
      check_group(111, 0, PHASE_HOLD_OFF, 20, "working failure with hold-off 20");
      cfg_write(T_GROUP, 111, group_word(242, 243, 20, 30, 0));
      settle();
      check_commands(111, earlier, 0, 0, 0, what);
      check_disabled(111, what);
      cfg_write(T_GROUP, 111, group_word(242, 243, 20, 30, 1));
      settle();
      check_commands(111, earlier, 0, 0, 0, "group 111 enabled again with its working path failed");
      check_group(111, 0, PHASE_HOLD_OFF, 20, "group 111 enabled again with its working path failed");
      void'(sec_set(58, 0));
      settle();
      check_group(111, 0, PHASE_IDLE, -1, "working recovery in hold-off");

      // protection, right after the switch, with the working path still failed
      what = "enable cleared after a switch";
      earlier = board.got_list[PORT_PROT][110].size();
      void'(sec_set(56, 1));
      wait_words(PORT_PROT, 110, earlier + 1, 1000);
      settle();
      check_commands(110, earlier, 1, 0, 1, "working failure with hold-off 0");
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
      settle();
      check_disable_command(110, earlier + 1, 240, what);
      check_disabled(110, what);
      void'(sec_set(56, 0));
      settle();
      check_commands(110, earlier + 2, 0, 0, 0, "working recovery of a disabled group");
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
      settle();
      check_commands(110, earlier + 2, 0, 0, 0, "group 110 enabled again after a disable on protection");
      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again after a disable on protection");

      // protection, wait-to-restore
      what = "enable cleared in wait-to-restore";
      earlier = board.got_list[PORT_PROT][110].size();
      switch_and_recover(earlier, "working failure and recovery with wtr 10");
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
      settle();
      check_disable_command(110, earlier + 1, 240, what);
      check_disabled(110, what);
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
      settle();
      check_commands(110, earlier + 2, 0, 0, 0, "group 110 enabled again after a disable in wait-to-restore");

      // a revert on the protection path's failure before the disable
      what = "enable cleared after a revert";
      earlier = board.got_list[PORT_PROT][110].size();
      switch_and_recover(earlier, "working failure and recovery with wtr 10");
      void'(sec_set(57, 1));
      wait_words(PORT_PROT, 110, earlier + 2, 1000);
      settle();
      check_commands(110, earlier + 1, 1, 2, 0, "protection failure in wait-to-restore");
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
      settle();
      check_commands(110, earlier + 2, 0, 0, 0, what);
      check_disabled(110, what);
      void'(sec_set(57, 0));
      settle();

      // parked, a write that keeps enable, then a disable that changes the members
      park("group 110 parked before a disable with new members");
      what = "enable cleared with new members";
      earlier = board.got_list[PORT_PROT][110].size();
      cfg_write(T_GROUP, 110, group_word(240, 241, 5, 255, 1));
      settle();
      check_commands(110, earlier, 0, 0, 0, "parked group written with enable kept");
      check_group(110, 1, PHASE_IDLE, -1, "parked group written with enable kept");
      cfg_write(T_GROUP, 110, group_word(248, 249, 0, 255, 0));
      settle();
      check_disable_command(110, earlier, 248, what);
      check_disabled(110, what);
      cfg_read(T_GROUP, 110, word);
      if (word[9:0] != 248 || word[19:10] != 249) fail($sformatf("%s: group 110 reads %h", what, word));
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
      settle();
      check_commands(110, earlier + 1, 0, 0, 0, "group 110 enabled again with its members back");
      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again with its members back");
    endtask

    // words of a group captured since a count, exactly one expected
    function automatic void check_captured(int g, int earlier, bit [31:0] expected, string what);
      bit [31:0] words[$];
      void'(board.captured_words(PORT_PROT, g, words));
      if (words.size() != earlier + 1)
        fail($sformatf("%s: %0d protection commands for group %0d, expected one", what, words.size() - earlier, g));
      if (words[earlier] != expected)
        fail($sformatf("%s: group %0d command %h, expected %h", what, g, words[earlier], expected));
    endfunction

    // parked group 110 disabled in the slots around the evaluation of its protection path's failure and the signal-fail
    // update before it: a disable ahead of the evaluation sends reason 3, one after it finds the group reverted with
    // reason 2. The model applies the write at its last beat, not at its slot, so the commands are judged here.
    task automatic disable_meets_failure();
      for (int offset = race_late[6] - 6; offset <= race_late[6] + 1; offset++) begin
        longint sampled_at;
        int taken;
        int earlier;
        bit [31:0] words[$];
        bit [63:0] data;
        bit [63:0] seen;
        string what;
        park($sformatf("group 110 parked before a disable at offset %0d", offset - race_late[6]));
        board.capture(PORT_PROT, 110, 1);
        earlier = board.captured_words(PORT_PROT, 110, words);
        data = group_word(240, 241, 0, 255, 0);
        race_request(110, 1, data, 57, 1, cycle + 40, offset, sampled_at, taken, seen);
        what = $sformatf("disable at offset %0d to the protection path's failure", taken - race_late[6]);
        settle();
        if (taken < race_late[6]) check_captured(110, earlier, protection_word(2'd3, 0, 240, 110), what);
        else check_captured(110, earlier, protection_word(2'd2, 0, 240, 110), what);
        board.capture(PORT_PROT, 110, 0);
        check_disabled(110, what);
        void'(sec_set(57, 0));
        settle();
      end
      note($sformatf("disables at offsets %0d to %0d to the protection path's failure, reason 3 before it and reason 2 after",
                     -6, 1));
    endtask

    // a disable right behind a write of wtr 0 to a parked group: the order of the second write and the first one's marked
    // evaluation is free, so exactly one command leaves, the revert with reason 1 or the disable with reason 3
    task automatic disable_meets_write();
      int earlier;
      int id;
      bit [31:0] words[$];
      string what;
      what = "disable behind a write of wtr 0";
      park("group 110 parked before a write of wtr 0 and a disable");
      board.capture(PORT_PROT, 110, 1);
      earlier = board.captured_words(PORT_PROT, 110, words);
      void'(post_write(T_GROUP, 110, group_word(240, 241, 0, 0, 1)));
      id = post_write(T_GROUP, 110, group_word(240, 241, 0, 0, 0));
      wait_response(id);
      settle();
      void'(board.captured_words(PORT_PROT, 110, words));
      if (words.size() == earlier + 1 && words[earlier] == protection_word(2'd3, 0, 240, 110))
        note($sformatf("%s: the disable came before the marked evaluation", what));
      else
        check_captured(110, earlier, protection_word(2'd1, 0, 240, 110), what);
      board.capture(PORT_PROT, 110, 0);
      check_disabled(110, what);
      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
      settle();
    endtask

    // six groups parked on protection and disabled with prot_ready low: the queue fills and the writes wait for room,
    // so no command is lost, and all leave in the order of the writes
    task automatic disable_queue_full();
      int earlier[6];
      int ids[6];
      int commands;
      int answered;
      for (int k = 0; k < 6; k++) begin
        void'(post_write(T_LSP, 250 + k, lsp_word(0, 0, 0, 0, 0, 1, 20 + k, 0)));
        void'(post_write(T_LSP, 256 + k, lsp_word(0, 0, 0, 0, 0, 1, 20 + k, 1)));
        void'(post_write(T_GROUP, 20 + k, group_word(250 + k, 256 + k, 0, 255, 1)));
      end
      void'(post_write(T_SECTION, 44, section_word(250, 6)));
      cfg_drain();
      settle();
      for (int k = 0; k < 6; k++) earlier[k] = board.got_list[PORT_PROT][20 + k].size();
      void'(sec_set(44, 1));
      settle();
      void'(sec_set(44, 0));
      settle();
      for (int k = 0; k < 6; k++) begin
        check_commands(20 + k, earlier[k], 1, 0, 1, "working failure of six groups");
        check_group(20 + k, 1, PHASE_IDLE, -1, "six groups parked");
      end

      ready_mode[READY_PROT] = LOW;
      commands = board.transfers[PORT_PROT];
      for (int k = 0; k < 6; k++) ids[k] = post_write(T_GROUP, 20 + k, group_word(250 + k, 256 + k, 0, 255, 0));
      wait_cycles(400);
      if (board.transfers[PORT_PROT] != commands) fail("a protection command moved with prot_ready low");
      answered = 0;
      for (int k = 0; k < 6; k++) answered += response_status.exists(ids[k]);
      if (answered == 6) fail("six disables on protection were all taken with prot_ready low");
      note($sformatf("%0d of six disables on protection taken with prot_ready low", answered));
      ready_mode[READY_PROT] = HIGH;
      settle();
      for (int k = 0; k < 6; k++) begin
        check_disable_command(20 + k, earlier[k] + 1, 250 + k, "disable with prot_ready low");
        if (k > 0 &&
            board.got_cycle[PORT_PROT][20 + k][earlier[k] + 1] <= board.got_cycle[PORT_PROT][19 + k][earlier[k - 1] + 1])
          fail($sformatf("the disable command of group %0d left before that of group %0d", 20 + k, 19 + k));
        check_disabled(20 + k, "disable with prot_ready low");
      end
      for (int k = 0; k < 6; k++) void'(post_write(T_GROUP, 20 + k, group_word(250 + k, 256 + k, 0, 255, 1)));
      cfg_drain();
      settle();
      for (int k = 0; k < 6; k++) check_commands(20 + k, earlier[k] + 2, 0, 0, 0, "six groups enabled again");
    endtask

    // PWs 0 and 1 under working member 10 of group 5: one new AIS and AC-fault raise each, and server 1 and reported 1
    // read back
    task automatic check_pw_ais(int earlier_act[2], int earlier_acf[2], string what);
      longint start;
      start = cycle;
      while (cycle - start < 200 && (board.got_list[PORT_ACT][2048].size() == earlier_act[0] ||
                                     board.got_list[PORT_ACT][2049].size() == earlier_act[1] ||
                                     board.got_list[PORT_ACF][0].size() == earlier_acf[0] ||
                                     board.got_list[PORT_ACF][1].size() == earlier_acf[1]))
        @(sampled);
      for (int p = 0; p < 2; p++) begin
        bit [31:0] words[$];
        bit [63:0] word;
        words = board.got_list[PORT_ACT][2048 + p];
        if (words.size() != earlier_act[p] + 1 || words[words.size() - 1] != action_word(CODE_AIS, 1, p, 0, 1))
          fail($sformatf("%s: PW %0d got %0d action words, expected one AIS with server 1", what, p,
                         words.size() - earlier_act[p]));
        words = board.got_list[PORT_ACF][p];
        if (words.size() != earlier_acf[p] + 1 || words[words.size() - 1] != ac_fault_word(1, p, 16'(p)))
          fail($sformatf("%s: PW %0d got %0d AC-fault words, expected one raise", what, p, words.size() - earlier_acf[p]));
        cfg_read(T_PW, p, word);
        if (!word[57] || !word[58])
          fail($sformatf("%s: PW %0d reads server %0d, reported %0d, expected 1 and 1", what, p, word[57], word[58]));
      end
    endtask

    // commands of group 5 captured since a count: none when the disable came before the marked evaluation, else the
    // switch with reason 0 and the disable's reason 3; returns 1 for the first
    function automatic bit disable_came_first(int earlier, string what);
      bit [31:0] words[$];
      void'(board.captured_words(PORT_PROT, 5, words));
      if (words.size() == earlier) return 1;
      if (words.size() != earlier + 2 || words[earlier] != protection_word(2'd0, 1, 11, 5) ||
          words[earlier + 1] != protection_word(2'd3, 0, 10, 5))
        fail($sformatf("%s: group 5 sent %0d protection commands, expected none, or reason 0 to LSP 11 and then reason 3",
                       what, words.size() - earlier));
      return 0;
    endfunction

    // group 5's working member fails at edge E and a write clears enable at offsets -6 to 12 from E, in either order
    // with the evaluation that the failure marks, then once more while prot_ready is low and the write waits for room
    task automatic disable_races();
      int earlier_act[2];
      int earlier_acf[2];
      int earlier;
      int first_late;
      int ahead;
      int id;
      int commands;
      bit [63:0] enabled_word;
      bit [63:0] disabled_word;
      bit [31:0] words[$];
      string what;

      core_reset(4);
      wait_release();
      cfg_write(T_CONTROL, 1, 24'hFFFFFF);
      cfg_write(T_CONTROL, 2, 24'hFFFFFF);
      cfg_write(T_CONTROL, 3, 32'hFFFFFFFF);
      enabled_word = group_word(10, 11, 0, 0, 1);
      disabled_word = group_word(10, 11, 0, 0, 0);
      for (int p = 0; p < 2; p++) void'(post_write(T_PW, p, 64'(p)));
      void'(post_write(T_LSP, 10, lsp_word(0, 2, 0, 0, 0, 1, 5, 0)));
      void'(post_write(T_LSP, 11, lsp_word(0, 0, 0, 0, 0, 1, 5, 1)));
      void'(post_write(T_SECTION, 0, section_word(10, 1)));
      void'(post_write(T_SECTION, 1, section_word(11, 1)));
      void'(post_write(T_GROUP, 5, enabled_word));
      cfg_drain();
      settle();

      first_late = 1000;
      ahead = 0;
      for (int offset = -6; offset <= 12; offset++) begin
        longint sampled_at;
        int taken;
        bit [63:0] seen;
        what = $sformatf("disable at offset %0d to the working member's failure", offset);
        for (int p = 0; p < 2; p++) begin
          earlier_act[p] = board.got_list[PORT_ACT][2048 + p].size();
          earlier_acf[p] = board.got_list[PORT_ACF][p].size();
        end
        board.capture(PORT_PROT, 5, 1);
        earlier = board.captured_words(PORT_PROT, 5, words);
        race_request(5, 1, disabled_word, 0, 1, cycle + 40, offset, sampled_at, taken, seen);
        if (taken != offset) fail($sformatf("%s: the write was taken at offset %0d", what, taken));
        check_pw_ais(earlier_act, earlier_acf, what);
        settle();
        if (disable_came_first(earlier, what)) begin
          if (first_late < offset) fail($sformatf("%s: the disable came before the evaluation, at offset %0d after it", what,
                                                  first_late));
          ahead++;
        end else if (first_late == 1000) begin
          first_late = offset;
        end
        board.capture(PORT_PROT, 5, 0);
        check_disabled(5, what);
        void'(sec_set(0, 0));
        settle();
        cfg_write(T_GROUP, 5, enabled_word);
        settle();
      end
      if (ahead == 0 || first_late == 1000) fail("the disables did not meet the marked evaluation from both sides");
      note($sformatf("disables at offsets -6 to 12 to the working member's failure, %0d before the marked evaluation and %0d after it",
                     ahead, 13 - first_late));

      // groups 20 to 23 switch with prot_ready low and fill the command queue
      what = "disable while the command queue is full";
      for (int k = 0; k < 4; k++) begin
        void'(post_write(T_LSP, 20 + k, lsp_word(0, 0, 0, 0, 0, 1, 20 + k, 0)));
        void'(post_write(T_LSP, 24 + k, lsp_word(0, 0, 0, 0, 0, 1, 20 + k, 1)));
        void'(post_write(T_GROUP, 20 + k, group_word(20 + k, 24 + k, 0, 0, 1)));
      end
      void'(post_write(T_SECTION, 2, section_word(20, 4)));
      void'(post_write(T_SECTION, 3, section_word(24, 4)));
      cfg_drain();
      settle();
      for (int p = 0; p < 2; p++) begin
        earlier_act[p] = board.got_list[PORT_ACT][2048 + p].size();
        earlier_acf[p] = board.got_list[PORT_ACF][p].size();
      end
      board.capture(PORT_PROT, 5, 1);
      earlier = board.captured_words(PORT_PROT, 5, words);
      ready_mode[READY_PROT] = LOW;
      commands = board.transfers[PORT_PROT];
      void'(sec_set(2, 1));
      wait_cycles(100);
      void'(sec_set(0, 1));
      wait_cycles(100);
      id = post_write(T_GROUP, 5, disabled_word);
      wait_cycles(100);
      if (response_status.exists(id)) fail($sformatf("%s: the write was answered with prot_ready low", what));
      if (board.transfers[PORT_PROT] != commands) fail("a protection command moved with prot_ready low");
      ready_mode[READY_PROT] = HIGH;
      check_pw_ais(earlier_act, earlier_acf, what);
      settle();
      note($sformatf("%s: the disable came %s the marked evaluation, PWs 0 and 1 in AIS", what,
                     disable_came_first(earlier, what) ? "before" : "after"));
      board.capture(PORT_PROT, 5, 0);
      check_disabled(5, what);
    endtask

    // refresh
    task automatic refresh_bins(int scans, string label);
      longint first_tick;
      longint edges[$];
      longint period;
      int counts[4096];
      period = model.ais_div;
      while (ais_count < 200 || ais_count > 300) @(sampled);
      first_tick = cycle - ais_count;
      for (int i = 0; i <= scans; i++) edges.push_back(first_tick + period * (i + 1));
      wait_until(edges[scans] + 100);
      for (int bin = 0; bin < scans; bin++) begin
        foreach (counts[i]) counts[i] = 0;
        foreach (board.refresh_cycle[i]) begin
          if (board.refresh_cycle[i] >= edges[bin] - 50 && board.refresh_cycle[i] < edges[bin] + 50)
            fail("an AIS refresh word left next to a refresh tick, so scans cannot be told apart");
          if (board.refresh_cycle[i] >= edges[bin] && board.refresh_cycle[i] < edges[bin + 1]) begin
            counts[board.refresh_key[i]]++;
            if (board.refresh_data[i][31:16] != {CODE_REFRESH, board.refresh_data[i][27:16]})
              fail($sformatf("malformed refresh word %h", board.refresh_data[i]));
          end
        end
        for (int i = 0; i < 1024; i++) begin
          int lsp_expected;
          int pw_expected;
          lsp_expected = model.lsp[i].reported && !model.lsp_undefined(i);
          pw_expected = model.pw[i].reported && !model.pw_undefined(i);
          if (counts[1024 + i] != lsp_expected)
            fail($sformatf("%s: %0d refresh words for LSP %0d in one scan, expected %0d", label, counts[1024 + i], i, lsp_expected));
          if (counts[2048 + i] != pw_expected)
            fail($sformatf("%s: %0d refresh words for PW %0d in one scan, expected %0d", label, counts[2048 + i], i, pw_expected));
        end
      end
      note($sformatf("%s: %0d scans checked", label, scans));
    endtask

    task automatic test_refresh();
      power_on();
      cfg_write(T_CONTROL, 1, 2048);
      cfg_write(T_CONTROL, 3, 5000);
      board.refresh_check_state = 1;
      for (int k = 0; k < 8; k++) void'(post_write(T_LSP, 700 + k, lsp_word(600 + 2 * k, 2)));
      void'(post_write(T_LSP, 1000, lsp_word(880, 20)));
      for (int p = 600; p < 616; p++) void'(post_write(T_PW, p, 64'(p + 16'hD000)));
      for (int p = 880; p < 900; p++) void'(post_write(T_PW, p, 64'(p + 16'hD000)));
      void'(post_write(T_PW, 620, 64'hD620));
      void'(post_write(T_SECTION, 30, section_word(700, 8)));
      cfg_drain();
      settle();
      void'(sec_set(30, 1));
      settle();

      // LSP and last PW lose continuity together
      wait_phase(1, 1200, 1300);
      void'(post_write(T_SESSION, sid(0, 10), session_word(16'h0040, 1, 1, 0, 1000)));
      void'(post_write(T_SESSION, sid(0, 11), session_word(16'h0044, 1, 1, 1, 899)));
      void'(post_write(T_SESSION, sid(0, 12), session_word(16'h0048, 1, 1, 1, 620)));
      cfg_drain();
      wait_session_loc(sid(0, 11), 8000);
      wait_session_loc(sid(0, 12), 8000);
      settle();
      cfg_check(T_PW, 899);
      cfg_check(T_LSP, 1000);
      cfg_check(T_PW, 880);
      refresh_bins(2, "entries in AIS and LDI");

      // child leaves a failed range
      cfg_write(T_LSP, 700, lsp_word(600, 1));
      settle();
      cfg_check(T_PW, 601);
      refresh_bins(2, "after PW 601 left its tunnel");

      // tunnels leave a failed section
      cfg_write(T_SECTION, 30, section_word(700, 6));
      settle();
      cfg_check(T_LSP, 706);
      cfg_check(T_LSP, 707);
      cfg_check(T_PW, 615);
      refresh_bins(2, "after tunnels 706 and 707 left their section");

      // divider write restarts the refresh count
      wait_phase(3, 2400, 2600);
      begin
        int id;
        int seen;
        longint written;
        seen = board.refresh_cycle.size();
        id = post_write(T_CONTROL, 3, 5000);
        wait_response(id);
        written = request_cycle[id];
        while (board.refresh_cycle.size() == seen) begin
          @(sampled);
          if (cycle - written > 8000) fail("no AIS refresh word after ais_div was rewritten");
        end
        check_window("first refresh word after ais_div was rewritten with 5000", board.refresh_cycle[seen] - written, 5000, 7200);
      end

      // recovery, between two scans
      wait_phase(3, 2400, 2600);
      void'(sec_set(30, 0));
      settle();
      wait_phase(1, 1200, 1300);
      void'(post_receive(sid(0, 10), 16'h0040, 0));
      cc_drain();
      settle();
      cfg_check(T_PW, 899);
      cfg_check(T_LSP, 1000);
      refresh_bins(1, "after recovery");
    endtask

    // backpressure
    task automatic test_backpressure();
      longint drained;
      int section_words;
      longint section_release;
      int from;
      int needed;
      int taken;
      int id;
      power_on();
      cfg_write(T_CONTROL, 1, 4096);
      for (int t = 0; t < 384; t++) void'(post_write(T_LSP, t, lsp_word(t, 1)));
      for (int p = 0; p < 384; p += 3) void'(post_write(T_PW, p, 64'(p + 16'hE000)));
      for (int k = 0; k < 4; k++) begin
        void'(post_write(T_GROUP, k, group_word(400 + k, 404 + k, 0, 5, 1)));
        void'(post_write(T_LSP, 400 + k, lsp_word(0, 0, 0, 0, 0, 1, k, 0)));
        void'(post_write(T_LSP, 404 + k, lsp_word(0, 0, 0, 0, 0, 1, k, 1)));
      end
      void'(post_write(T_SECTION, 0, section_word(0, 384)));
      void'(post_write(T_SECTION, 1, section_word(400, 4)));
      void'(post_write(T_SECTION, 2, section_word(404, 4)));
      void'(post_write(T_SECTION, 3, section_word(390, 1)));
      void'(post_write(T_SECTION, 4, section_word(0, 128)));
      cfg_drain();
      settle();

      // act_ready low
      ready_mode[READY_ACT] = LOW;
      from = model.order;
      taken = board.transfers[PORT_ACF];
      void'(sec_set(0, 1));
      wait_cycles(3000);
      needed = board.words_before(PORT_ACF, PORT_ACT, 256 - 16, from);
      note($sformatf("act_ready low: %0d AC-fault words left, at least %0d required", board.transfers[PORT_ACF] - taken, needed));
      if (board.transfers[PORT_ACF] - taken < needed) fail("AC-fault words stopped before the action region was full");
      ready_mode[READY_ACT] = HIGH;
      settle();

      // acf_ready low
      ready_mode[READY_ACF] = LOW;
      from = model.order;
      taken = board.transfers[PORT_ACT];
      void'(sec_set(0, 0));
      wait_cycles(3000);
      needed = board.words_before(PORT_ACT, PORT_ACF, 256 - 16, from);
      note($sformatf("acf_ready low: %0d action words left, at least %0d required", board.transfers[PORT_ACT] - taken, needed));
      if (board.transfers[PORT_ACT] - taken < needed) fail("action words stopped before the AC-fault region was full");
      ready_mode[READY_ACF] = HIGH;
      settle();

      // prot_ready low
      ready_mode[READY_PROT] = LOW;
      taken = board.transfers[PORT_PROT];
      void'(sec_set(1, 1));
      wait_cycles(50);
      void'(sec_set(0, 1));
      settle_ports(1, 1, 6000);
      if (board.transfers[PORT_PROT] != taken) fail("a protection command moved with prot_ready low");
      ready_mode[READY_PROT] = HIGH;
      settle();
      void'(sec_set(1, 0));
      wait_cycles(20);
      void'(sec_set(0, 0));
      settle();

      // action region filled exactly by a pass, with a configuration write behind it
      ready_mode[READY_ACT] = LOW;
      void'(sec_set(4, 1));
      wait_cycles(2);
      void'(post_write(T_LSP, 398, lsp_word(398, 1)));
      wait_cycles(1500);
      ready_mode[READY_ACT] = HIGH;
      settle();
      void'(sec_set(4, 0));
      settle();

      // cfg_out_ready low
      ready_mode[READY_CFG] = LOW;
      id = post_read(T_LSP, 5);
      void'(post_read(T_CONTROL, 1));
      wait_cycles(40);
      void'(sec_set(0, 1));
      settle_ports(1, 1, 6000);
      if (response_status.exists(id)) fail("a response moved with cfg_out_ready low");
      ready_mode[READY_CFG] = HIGH;
      wait_response(id);
      settle();
      void'(sec_set(0, 0));
      settle();

      // event queue full, so the lanes hold their configuration accesses until it drains
      // a lane that waits on the queue sweeps late and then catches up on held ticks, so the loss words of this step
      // are collected and counted instead of timed by the model
      for (int p = 384; p < 1024; p++) begin
        board.capture(PORT_ACT, 2048 + p, 1);
        board.capture(PORT_ACF, p, 1);
      end
      for (int l = 500; l < 1024; l++) board.capture(PORT_ACT, 1024 + l, 1);
      ready_mode[READY_ACT] = LOW;
      for (int s = 0; s < 1164; s++)
        void'(post_write(T_SESSION, s, session_word(s, 1, 1, s < 640, (s < 640) ? 384 + s : 500 + s - 640)));
      wait_cycles(8 * 4096);
      void'(sec_set(3, 1));
      wait_cycles(2000);

      // section 3 returns while its event waits for the full queue, so a second event follows it
      section_words = board.got_list[PORT_ACT][1024 + 390].size();
      void'(sec_set(3, 0));
      wait_cycles(20);
      ready_mode[READY_ACT] = HIGH;
      section_release = cycle;
      cfg_drain();
      drained = cycle;
      for (int s = 0; s < 1164; s++) wait_session_loc(s, 40000);
      while (board.captured_data.size() < 1164 + 640) begin
        @(sampled);
        if (cycle - drained > 60000) fail("loss words missing after the event queue drained");
      end
      settle(40000);
      if (board.captured_data.size() != 1164 + 640)
        fail($sformatf("%0d words for the 1,164 sessions that lost continuity, expected %0d", board.captured_data.size(),
                       1164 + 640));
      foreach (board.captured_data[i]) begin
        bit [31:0] word;
        int index;
        word = board.captured_data[i];
        index = word[25:16];
        if (board.captured_port[i] == PORT_ACF) begin
          if (word != ac_fault_word(1, index, 16'h0)) fail($sformatf("AC-fault word %h for a PW that lost continuity", word));
        end else if (word != action_word(CODE_LDI, word[27:26] == 2'd2, index, 1, 0)) begin
          fail($sformatf("action word %h for an entity that lost continuity", word));
        end
      end
      for (int p = 384; p < 1024; p++) begin
        board.capture(PORT_ACT, 2048 + p, 0);
        board.capture(PORT_ACF, p, 0);
      end
      for (int l = 500; l < 1024; l++) board.capture(PORT_ACT, 1024 + l, 0);
      for (int s = 0; s < 1164; s += 291) cfg_check(T_SESSION, s);
      check_ais_clear(390, section_words, "section 3 returned behind a full event queue");
      if (board.got_cycle[PORT_ACT][1024 + 390][section_words] <= section_release)
        fail("the AIS of section 3 left before the event queue drained");

      // random readies
      ready_mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
      void'(sec_set(0, 1));
      wait_cycles(20);
      void'(sec_set(1, 1));
      void'(post_read(T_LSP, 7));
      for (int l = 395; l < 398; l++) void'(post_write(T_LSP, l, lsp_word(l, 1)));
      settle(30000);
      void'(sec_set(0, 0));
      wait_cycles(20);
      void'(sec_set(1, 0));
      settle(30000);
      ready_mode = '{HIGH, HIGH, HIGH, HIGH};
    endtask

    // mbist
    task automatic test_mbist();
      bit [63:0] captured_dr;
      bit [15:0] status;
      int id;
      longint length;
      longint peak_from_ns;
      longint abort_cycle;
      longint raise_cycle;
      power_on();
      tap_reset();
      tap_dr('0, 32, captured_dr);
      if (captured_dr[31:0] != IDCODE) fail($sformatf("IDCODE after TAP reset read %h", captured_dr[31:0]));
      tap_idle(2);
      tap_instruction(IR_IDCODE);
      tap_dr('0, 32, captured_dr);
      if (captured_dr[31:0] != IDCODE) fail($sformatf("IDCODE read %h", captured_dr[31:0]));
      tap_instruction(IR_BYPASS);
      tap_dr(64'hA5, 8, captured_dr);
      if (captured_dr[7:0] != 8'h4A) fail($sformatf("BYPASS shifted %h out for A5 in", captured_dr[7:0]));
      tap_instruction(4'b0011);
      tap_dr(64'h3C, 8, captured_dr);
      if (captured_dr[7:0] != 8'h78) fail($sformatf("an unknown instruction shifted %h out for 3C in", captured_dr[7:0]));
      mbist_status(status);
      if (status != 0) fail($sformatf("MBIST status %h before any request", status));
      tap_instruction(IR_MBIST_STAT);
      tap_dr({32'hFFFF_FFFF, 32'hFFFF_FFFF}, status_length() + 4, captured_dr);
      if (captured_dr[status_length() +: 4] != 4'hF || captured_dr[status_length() - 1] != 1'b0)
        fail($sformatf("MBIST_STAT is not %0d bits long: %h shifted out for ones in", status_length(), captured_dr));
      tap_walk();
      tap_idle(4);

      // full run
      cfg_write(T_CONTROL, 1, 4321);
      cfg_write(T_LSP, 3, lsp_word(3, 1));
      cfg_write(T_SESSION, 7, session_word(7, 9, 0, 0, 7));
      cfg_write(T_GROUP, 9, group_word(1, 2, 3, 4, 0));
      settle();
      peak_from_ns = $time;
      mbist_request(1);
      while (functional) @(sampled);
      mbist_wait_status(ack_bit() | 16'd1, ack_bit() | 16'd1, 40000, status);
      if (fail_flags(status) != 0) fail($sformatf("MBIST reports a failure: status %h", status));
      wait_release(10000);
      length = release_cycle - clear_start;
      note($sformatf("MBIST run with the clear: %0d cycles", length));
      $display("FIGURE peak_from_ns %0d", peak_from_ns);
      $display("FIGURE peak_to_ns %0d", $time);
      cfg_check(T_CONTROL, 1);
      cfg_check(T_LSP, 3);
      cfg_check(T_SESSION, 7);
      cfg_check(T_GROUP, 9);
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
      wait_cycles(100);
      if (!functional || releases != 2) fail("lowering the request after a run disturbed the core");
      @(negedge jtag_tck);
      trst_request = 0;
      @(negedge jtag_tck);
      trst_request = 1;
      tms_request = 0;
      mbist_status(status);
      if (status != 16'd1) fail($sformatf("MBIST status %h after jtag_trst_n with done still 1, expected 0001", status));

      // run started under backpressure
      for (int t = 0; t < 300; t++) void'(post_write(T_LSP, t, lsp_word(t, 1)));
      void'(post_write(T_SECTION, 0, section_word(0, 300)));
      cfg_drain();
      settle();
      ready_mode = '{LOW, LOW, LOW, LOW};
      void'(sec_set(0, 1));
      wait_cycles(1500);
      void'(post_beat(header(1, T_LSP, 8'h77, 9), 1, 0, 0));
      wait_cycles(50);
      for (int k = 0; k < 8; k++) void'(post_receive(100, 1, 0));
      wait_cycles(200);
      mbist_request(1);
      while (functional) @(sampled);
      ready_mode = '{HIGH, HIGH, HIGH, HIGH};
      id = post_read(T_CONTROL, 1);
      void'(post_receive(3000, 5, 0));
      mbist_wait_status(ack_bit() | 16'd1, ack_bit() | 16'd1, 40000, status);
      if (fail_flags(status) != 0) fail($sformatf("MBIST reports a failure: status %h", status));
      wait_release(10000);
      wait_cycles(2);
      if (cfg_first_transfer != release_cycle + 1 || cc_first_transfer != release_cycle + 1)
        fail($sformatf("first board.transfers at cycles %0d and %0d after a release at %0d", cfg_first_transfer,
                       cc_first_transfer, release_cycle));
      wait_response(id);
      wait_cycles(10);
      cfg_check(T_CONTROL, 4);
      cfg_check(T_LSP, 5);
      settle();
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);

      // abort by jtag_trst_n
      mbist_request(1);
      while (functional) @(sampled);
      wait_cycles(1500);
      @(negedge jtag_tck);
      trst_request = 0;
      clear_start = cycle;
      release_min = 512;
      release_max = 800;
      @(negedge jtag_tck);
      @(negedge jtag_tck);
      trst_request = 1;
      tms_request = 0;
      tap_dr('0, 32, captured_dr);
      if (captured_dr[31:0] != IDCODE) fail($sformatf("IDCODE in the first access after jtag_trst_n read %h", captured_dr[31:0]));
      wait_release(2000);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
      if (status != 0) fail($sformatf("MBIST status %h after a run aborted by jtag_trst_n, expected 0", status));
      cfg_check(T_CONTROL, 1);
      mbist_request(1);
      while (functional) @(sampled);
      mbist_wait_status(ack_bit() | 16'd1, ack_bit() | 16'd1, 40000, status);
      if (fail_flags(status) != 0) fail($sformatf("MBIST reports a failure after an abort: status %h", status));
      wait_release(10000);
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);

      // request raised again in the clear that follows an abort, so a whole run follows the clear with no release
      mbist_request(1);
      while (functional) @(sampled);
      wait_cycles(1500);
      mbist_request(0);
      abort_cycle = cycle;
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
      mbist_request(1);
      raise_cycle = cycle;
      if (raise_cycle - abort_cycle > 400)
        fail($sformatf("the request rose %0d cycles after the abort, too late for its clear", raise_cycle - abort_cycle));
      clear_start = abort_cycle;
      release_min = 512 + 5120;
      release_max = 512 + 5640 + 200;
      mbist_wait_status(ack_bit() | 16'd1, ack_bit() | 16'd1, 40000, status);
      if (fail_flags(status) != 0) fail($sformatf("MBIST reports a failure in the run requested during a clear: status %h", status));
      wait_release(10000);
      note($sformatf("run requested %0d cycles into the clear of an abort, released %0d cycles after the abort",
                     raise_cycle - abort_cycle, release_cycle - abort_cycle));
      cfg_check(T_CONTROL, 1);
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
    endtask

    // one MBIST run, with a stuck bit held in one macro through its first march elements
    task automatic mbist_flags_run(int macro, output bit [15:0] status);
      bit [15:0] lowered;
      mbist_request(1);
      while (functional) @(sampled);
      fault_macro = macro;
      wait_cycles(1500);
      fault_macro = -1;
      wait_release(10000);
      tap_idle(4);
      mbist_status(status);
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, lowered);
    endtask

    // status bits of the four-lane design, and with +planted a stuck bit in each macro in turn
    task automatic test_mbist_flags();
      string macro_names[$];
      int order[$];
      bit [15:0] status;
      bit [15:0] expected;
      bit [63:0] captured_dr;
      power_on();
      if (model.lanes != 4) fail($sformatf("the design has %0d CC lanes, the status map is that of four", model.lanes));
      for (int lane = 0; lane < model.lanes; lane++) macro_names.push_back($sformatf("cc_bank %0d", lane));
      macro_names = {macro_names, "sec_tab", "lsp_tab 0", "lsp_tab 1", "pw_tab 0", "pw_tab 1", "prot_tab", "evq_ram",
                     "actq_ram"};
      tap_reset();

      // done, fail, twelve flags from bit 2, the acknowledge and a 0
      if (status_length() != 16 || ack_bit() != 16'h4000)
        fail($sformatf("status of %0d bits with the acknowledge at %h for %0d lanes", status_length(), ack_bit(), model.lanes));
      tap_instruction(IR_MBIST_STAT);
      tap_dr('1, 20, captured_dr);
      if (captured_dr[15:0] != 16'h0 || captured_dr[19:16] != 4'hF)
        fail($sformatf("MBIST_STAT shifted %h out for ones in, expected 16 zeros before any run", captured_dr[19:0]));

      // the procedure of the integration notes, run after run; the kit's models of make mbist-faults hold no cell
      if (!$test$plusargs("planted")) mbist_procedure();

      mbist_flags_run(-1, status);
      expected = ack_bit() | 16'd1;
      if (status != expected) fail($sformatf("MBIST status %h after a run on good macros, expected %h", status, expected));
      note($sformatf("no planted fault: status %h, all %0d flags clear", status, macro_names.size()));

      // the sign-off bench holds a cell of prot_tab through its own macro model, make mbist-faults plants a bit
      // in each of the kit's models instead
      if (!$test$plusargs("planted")) begin
        mbist_prot_cell();
        return;
      end
      order = {3, 0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11};
      foreach (order[i]) begin
        int m;
        m = order[i];
        mbist_flags_run(m, status);
        expected = ack_bit() | (16'd1 << (m + 2)) | 16'd3;
        if (status != expected)
          fail($sformatf("stuck bit in %s: MBIST status %h, expected %h", macro_names[m], status, expected));
        note($sformatf("planted fault in %s: status %h, flag bit %0d alone", macro_names[m], status, m + 2));
      end
    endtask

    // a stuck cell of prot_tab during a run must set the fail flag of prot_tab alone
    task automatic mbist_prot_cell();
      bit [15:0] status;
      bit [15:0] prot_flag;
      prot_flag = 16'(1) << (model.lanes + 7);

      // the cell is stuck through the first read element of the march, then mended
      fpe_faults_pkg::prot_cell_word = 77;
      fpe_faults_pkg::prot_cell_bit = 29;
      fpe_faults_pkg::prot_cell_stuck = 1;
      mbist_request(1);
      while (functional) @(sampled);
      wait_cycles(2000);
      fpe_faults_pkg::prot_cell_stuck = 0;
      wait_release(10000);
      wait_cycles(100);
      mbist_status(status);
      if (fail_flags(status) != (prot_flag | 16'd2))
        fail($sformatf("MBIST status %h with a stuck cell in prot_tab, expected fail flags %h", status, prot_flag | 16'd2));
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);

      // the next run starts with clear flags and passes on the mended macro; the status copy takes its result a few
      // jtag_tck cycles after the release
      mbist_request(1);
      while (functional) @(sampled);
      wait_release(10000);
      wait_cycles(100);
      mbist_status(status);
      if (status != (ack_bit() | 16'd1)) fail($sformatf("MBIST status %h after the cell was mended", status));
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
    endtask

    // jtag_tck stopped low between accesses
    task automatic tap_pause(longint count);
      tck_stopped = 1;
      wait_cycles(count);
      tck_stopped = 0;
    endtask

    // read until the acknowledge is low, with jtag_tck stopped between reads
    task automatic mbist_wait_lowered(output bit [15:0] status);
      longint start;
      start = cycle;
      forever begin
        tap_pause(100);
        mbist_status(status);
        if ((status & ack_bit()) == 0) break;
        if (cycle - start > 4000) fail($sformatf("MBIST status %h: the acknowledge stayed high after the request fell", status));
      end
    endtask

    // One run made as the integration notes give it, with jtag_tck stopped between accesses and for the given number
    // of cycles after the request. A stuck cell of prot_tab is mended at the first read 2,000 cycles into the run.
    task automatic mbist_procedure_run(int run_number, bit [15:0] expected, longint stopped, output longint length);
      bit [15:0] status;
      int released;
      longint start;
      longint first_ack;
      released = releases;
      first_ack = -1;
      mbist_request(1);
      start = cycle;
      tap_pause(stopped);

      // done reads 0 from the acknowledge until the run ends
      forever begin
        mbist_status(status);
        if (fpe_faults_pkg::prot_cell_stuck && cycle - start >= 2000) fpe_faults_pkg::prot_cell_stuck = 0;
        if ((status & ack_bit()) != 0 && first_ack < 0) first_ack = cycle - start;
        if ((status & (ack_bit() | 16'd1)) == (ack_bit() | 16'd1)) break;
        if ((status & ack_bit()) != 0 && status != ack_bit())
          fail($sformatf("run %0d: MBIST status %h %0d cycles after the request, expected the acknowledge alone until the run ends",
                         run_number, status, cycle - start));
        if (cycle - start > 40000)
          fail($sformatf("run %0d: MBIST status %h, done never read with the acknowledge", run_number, status));
        tap_pause(300);
      end
      fpe_faults_pkg::prot_cell_stuck = 0;
      if (releases == released)
        fail($sformatf("run %0d: MBIST status %h read %0d cycles after the request, before the run released the ports",
                       run_number, status, cycle - start));
      if (status != expected)
        fail($sformatf("run %0d: MBIST status %h when done is first read, expected %h", run_number, status, expected));
      length = release_cycle - start;
      note($sformatf("run %0d: acknowledge first read after %0d cycles, status %h after %0d, released after %0d", run_number,
                     first_ack, status, cycle - start, length));

      // the result stays after the request falls
      mbist_request(0);
      mbist_wait_lowered(status);
      if (status != (expected & ~ack_bit()))
        fail($sformatf("run %0d: MBIST status %h after the request fell, expected %h", run_number, status,
                       expected & ~ack_bit()));
    endtask

    // Runs made one after another with no reset: a good run, a run with a stuck cell of prot_tab, a good run with
    // jtag_tck stopped until it has ended, a run aborted by its falling request, a good run and one aborted through
    // Test-Logic-Reset, and a run whose request falls during the final clear.
    task automatic mbist_procedure();
      bit [15:0] status;
      bit [15:0] prot_failed;
      longint length;
      longint ignored;
      longint start;
      longint lower_cycles;
      longint fell;
      prot_failed = ack_bit() | (16'(1) << (model.lanes + 7)) | 16'd3;
      mbist_procedure_run(1, ack_bit() | 16'd1, 0, length);

      fpe_faults_pkg::prot_cell_word = 77;
      fpe_faults_pkg::prot_cell_bit = 29;
      fpe_faults_pkg::prot_cell_stuck = 1;
      mbist_procedure_run(2, prot_failed, 0, ignored);

      // acknowledge and done reach the tap together
      mbist_procedure_run(3, ack_bit() | 16'd1, length + 1500, ignored);

      // abort
      mbist_request(1);
      tap_pause(1500);
      start = cycle;
      mbist_request(0);
      lower_cycles = cycle - start;
      clear_start = cycle;
      release_min = 512;
      release_max = 800;
      mbist_wait_lowered(status);
      wait_release(2000);
      mbist_status(status);
      if (status != 16'd0) fail($sformatf("MBIST status %h after a run aborted by its falling request, expected 0", status));

      // abort by Test-Logic-Reset through TMS
      mbist_procedure_run(4, ack_bit() | 16'd1, 0, ignored);
      mbist_request(1);
      tap_pause(1500);
      clear_start = cycle;
      release_min = 512;
      release_max = 800;
      tap_reset();
      mbist_wait_lowered(status);
      wait_release(2000);
      mbist_status(status);
      if (status != 16'd0) fail($sformatf("MBIST status %h after a run aborted through Test-Logic-Reset, expected 0", status));

      // the request falls 250 cycles before the release, inside the final clear, and the run completes
      mbist_request(1);
      start = cycle;
      tap_pause(length - 250 - lower_cycles);
      mbist_request(0);
      fell = cycle - start;
      if (fell < length - 400 || fell > length - 100)
        fail($sformatf("the request fell %0d cycles into a run of %0d, outside the final clear", fell, length));
      mbist_wait_lowered(status);
      wait_release(2000);
      if (release_cycle - start < length - 20 || release_cycle - start > length + 20)
        fail($sformatf("a run whose request fell during the final clear released after %0d cycles, a whole run takes %0d",
                       release_cycle - start, length));
      mbist_status(status);
      if (status != 16'd1)
        fail($sformatf("MBIST status %h after a request that fell during the final clear, expected 0001", status));
      note($sformatf("request fell %0d cycles into a run of %0d, released after %0d, status %h", fell, length,
                     release_cycle - start, status));
    endtask

    // resets
    task automatic test_resets();
      bit [63:0] captured_dr;
      bit [15:0] status;
      bit [15:0] kept;
      bit [15:0] flags;
      bit tdo;
      power_on();
      tap_reset();
      tap_instruction(IR_BYPASS);
      cfg_write(T_CONTROL, 1, 1024);
      for (int t = 0; t < 256; t++) void'(post_write(T_LSP, t, lsp_word(t, 1)));
      void'(post_write(T_SECTION, 0, section_word(0, 256)));
      for (int s = 0; s < 8; s++) void'(post_write(T_SESSION, s, session_word(s, 255, 1, 1, 600 + s)));
      cfg_drain();
      settle();

      // rst_n alone in mid-traffic
      void'(sec_set(0, 1));
      wait_cycles(300);
      for (int k = 0; k < 4; k++) void'(post_read(T_LSP, k));
      for (int k = 0; k < 16; k++) void'(post_receive(k % 8, k % 8, 0));
      scan_done = 0;
      fork
        begin
          tap_dr(64'hDEAD_BEEF_1234_5678, 64, scan_result);
          scan_done = 1;
        end
      join_none
      wait_cycles(60);
      core_reset_begin();
      wait_cycles(5);
      sec_write(0, 0);
      void'(post_read(T_CONTROL, 1));
      void'(post_receive(3000, 1, 0));
      core_reset_end();
      wait_release();
      wait_cycles(2);
      if (cfg_first_transfer != release_cycle + 1 || cc_first_transfer != release_cycle + 1)
        fail($sformatf("first board.transfers at cycles %0d and %0d after a release at %0d", cfg_first_transfer,
                       cc_first_transfer, release_cycle));
      cfg_drain();
      cfg_check(T_CONTROL, 4);
      while (!scan_done) @(sampled);
      if (scan_result != 64'hBD5B_7DDE_2468_ACF0)
        fail($sformatf("BYPASS scan across a core reset shifted out %h", scan_result));

      // round robin from section 0 after the reset
      cfg_write(T_CONTROL, 1, 1024);
      for (int t = 0; t < 256; t++) void'(post_write(T_LSP, t, lsp_word(t, 1)));
      void'(post_write(T_SECTION, 0, section_word(0, 256)));
      void'(post_write(T_SECTION, 63, section_word(300, 1)));
      cfg_drain();
      settle();
      board.first_valid[1024 + 0] = 0;
      board.first_valid[1024 + 300] = 0;
      sec_write(0, 1);
      sec_write(63, 1);
      settle();
      if (board.first_valid[1024 + 300] < board.first_valid[1024 + 0])
        fail("section 63 was served before section 0 in the first section events after a reset");

      // jtag_trst_n alone in mid-traffic
      tap_instruction(IR_MBIST_STAT);
      void'(sec_set(0, 0));
      watch_cc_ready = 1;
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 5; i++) tap_step(0, 0, tdo);
      @(negedge jtag_tck);
      trst_request = 0;
      @(negedge jtag_tck);
      trst_request = 1;
      tms_request = 0;
      tap_dr('0, 32, captured_dr);
      if (captured_dr[31:0] != IDCODE) fail($sformatf("IDCODE in the first access after jtag_trst_n read %h", captured_dr[31:0]));
      settle();
      watch_cc_ready = 0;

      // core reset with MBIST requested
      mbist_request(1);
      while (functional) @(sampled);
      mbist_wait_status(ack_bit() | 16'd1, ack_bit() | 16'd1, 40000, status);
      wait_release(10000);
      kept = status;
      flags = ack_bit() - 16'd1;
      core_reset_begin();
      wait_cycles(5);
      core_reset_end();
      wait_release();
      watch_cc_ready = 1;
      cfg_check(T_CONTROL, 1);
      wait_cycles(7000);
      watch_cc_ready = 0;
      mbist_status(status);
      if ((status & flags) != (kept & flags)) fail($sformatf("MBIST status %h after a core reset, %h before", status, kept));

      // status read across a core reset
      tap_instruction(IR_MBIST_STAT);
      core_reset_begin();
      tap_dr('0, status_length(), captured_dr);
      if ((captured_dr[15:0] & flags) != (kept & flags))
        fail($sformatf("MBIST status %h captured during a core reset, %h before", captured_dr[15:0], kept));
      core_reset_end();
      wait_release();
      tap_dr('0, status_length(), captured_dr);
      if ((captured_dr[15:0] & flags) != (kept & flags))
        fail($sformatf("MBIST status %h after a core reset, %h before", captured_dr[15:0], kept));
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
      cfg_check(T_CONTROL, 1);

      // request rising during the clear after a core reset
      core_reset_begin();
      wait_cycles(5);
      core_reset_end();
      wait_cycles(20);
      mbist_request(1);
      mbist_wait_status(ack_bit() | 16'd1, ack_bit() | 16'd1, 40000, status);
      if (fail_flags(status) != 0) fail($sformatf("MBIST reports a failure: status %h", status));
      wait_release(10000);
      mbist_request(0);
      mbist_wait_status(ack_bit(), 16'd0, 4000, status);
      cfg_check(T_CONTROL, 1);

      // jtag_trst_n and a core reset while jtag_tck is stopped, so done falls with no edge to sample it
      if (status[0] != 1'b1) fail($sformatf("MBIST status %h after a completed run, expected done", status));
      tck_stopped = 1;
      wait (jtag_tck == 1'b0);
      trst_request = 0;
      core_reset_begin();
      wait_cycles(5);
      trst_request = 1;
      core_reset_end();
      wait_cycles(5);
      tms_request = 0;
      tck_stopped = 0;
      wait_release();
      mbist_status(status);
      if (status != 16'd0)
        fail($sformatf("MBIST status %h after jtag_trst_n and a core reset with jtag_tck stopped, expected 0", status));
    endtask

  endclass

  procedures run;

  initial begin
    initialize_bench();
    run = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": run.test_workload();
      "ais": run.test_ais();
      "unprotected": run.test_unprotected();
      "config": run.test_config();
      "cc": run.test_cc();
      "sessions": run.test_sessions();
      "prot": run.test_prot();
      "refresh": run.test_refresh();
      "backpressure": run.test_backpressure();
      "mbist": run.test_mbist();
      "mbist_flags": run.test_mbist_flags();
      "resets": run.test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    board.compare();
    if (functional) begin
      run.settle(40000);
      board.report_missing();
      if (response_expected.size() > 0) fail("configuration responses missing at the end");
      run.check_sections();
    end
    $display("%s: %0d cycles, %0d act, %0d acf and %0d prot words", test_name, cycle, board.transfers[PORT_ACT],
             board.transfers[PORT_ACF], board.transfers[PORT_PROT]);
    if (deferred > 0) begin
      $display("%s: %0d checks failed", test_name, deferred);
      $display("BENCH FAIL %s", test_name);
      $error("%s: %0d checks failed", test_name, deferred);
    end else if (failures == 0 && board.failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
