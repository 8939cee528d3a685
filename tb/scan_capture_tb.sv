`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic        clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         cc_rx_ready;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire  [63:0] cfg_out_data;
  wire         cfg_out_sop;
  wire         cfg_out_eop;
  wire         act_valid;
  wire  [31:0] act_data;
  wire         acf_valid;
  wire  [31:0] acf_data;
  wire         prot_valid;
  wire  [31:0] prot_data;
  wire         jtag_tdo;

  // function inputs idle, resets off, test mode throughout
  congo_fpe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cc_rx_valid   (1'b0),
    .cc_rx_ready   (cc_rx_ready),
    .cc_rx_data    (64'd0),
    .sec_fault     (64'd0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (64'd0),
    .cfg_in_sop    (1'b0),
    .cfg_in_eop    (1'b0),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b0),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_eop   (cfg_out_eop),
    .act_valid     (act_valid),
    .act_ready     (1'b0),
    .act_data      (act_data),
    .acf_valid     (acf_valid),
    .acf_ready     (1'b0),
    .acf_data      (acf_data),
    .prot_valid    (prot_valid),
    .prot_ready    (1'b0),
    .prot_data     (prot_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (1'b1),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    jtag_tck = ~jtag_tck;
  end

  int reported [CHAINS];
  int traced [CHAINS];
  bit inverted [CHAINS];
  int longest;

  int    spare_chain [$];
  int    spare_position [$];
  bit    spare_loaded [$];
  bit    spare_shown [$];
  string spare_name [$];

  // stitch report lengths, then the traced chains and spare flops
  initial begin
    string path;
    string kind;
    int file;
    int chain;
    int count;
    int position;
    int loaded;
    int shown;
    int inversion;
    string name;
    bit broken;

    longest = 0;
    broken = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), reported[chain]) || reported[chain] < 1) begin
        $display("FAIL scan capture: no length for chain %0d", chain);
        broken = 1;
      end
      if (reported[chain] > longest)
        longest = reported[chain];
    end

    if (!$value$plusargs("positions=%s", path)) begin
      $display("FAIL scan capture: no +positions file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan capture: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "length") begin
        if ($fscanf(file, "%d %d %d\n", chain, count, inversion) != 3 || chain < 0 || chain >= CHAINS) begin
          $display("FAIL scan capture: unreadable length line in %s", path);
          $fatal(1);
        end
        traced[chain] = count;
        inverted[chain] = inversion != 0;
      end else if (kind == "spare") begin
        if ($fscanf(file, "%d %d %d %d %s\n", chain, position, loaded, shown, name) != 5
            || chain < 0 || chain >= CHAINS || position < 0) begin
          $display("FAIL scan capture: unreadable spare line in %s", path);
          $fatal(1);
        end
        spare_chain.push_back(chain);
        spare_position.push_back(position);
        spare_loaded.push_back(loaded != 0);
        spare_shown.push_back(shown != 0);
        spare_name.push_back(name);
      end else begin
        $display("FAIL scan capture: unknown line '%s' in %s", kind, path);
        $fatal(1);
      end
    end
    $fclose(file);

    for (chain = 0; chain < CHAINS; chain++) begin
      if (traced[chain] != reported[chain]) begin
        $display("FAIL chain %0d: %0d flops traced in the netlist against %0d in the stitch report", chain,
                 traced[chain], reported[chain]);
        broken = 1;
      end
    end
    foreach (spare_name[index]) begin
      if (spare_position[index] >= traced[spare_chain[index]]) begin
        $display("FAIL %s: position %0d past the end of chain %0d", spare_name[index], spare_position[index],
                 spare_chain[index]);
        broken = 1;
      end
    end
    if (spare_name.size() == 0) begin
      $display("FAIL scan capture: no spare flop in %s", path);
      broken = 1;
    end
    if (broken) begin
      $display("scan capture: FAIL, no chains and spare flops to check");
      $fatal(1);
    end
  end

  // every spare flop is loaded with 1 and every other flop with a 0 at its scan input, twice
  // over, and the first load is read back while the second goes in, with no capture between
  int cycles;
  logic stream [CHAINS][];
  logic observed [CHAINS][];

  function automatic int load_index(int position);
    return longest - 1 - position;
  endfunction

  function automatic int control_sample(int chain, int position);
    return longest + traced[chain] - 1 - position;
  endfunction

  function automatic int capture_sample(int chain, int position);
    return 2 * longest + traced[chain] - position;
  endfunction

  initial begin
    int capture;
    int failures;
    int checked;
    int unknown [CHAINS];
    int spares [CHAINS];
    int kept [CHAINS];
    int differ [CHAINS];
    bit spare_at [CHAINS][];
    #1;

    capture = 2 * longest;
    cycles = 3 * longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      observed[chain] = new[cycles];
      spare_at[chain] = new[traced[chain]];
      for (int j = 0; j < cycles; j++)
        stream[chain][j] = 1'b0;
    end
    foreach (spare_name[index]) begin
      int chain;
      int position;
      chain = spare_chain[index];
      position = spare_position[index];
      spare_at[chain][position] = 1;
      stream[chain][load_index(position)] = 1'b1 ^ spare_loaded[index];
      stream[chain][longest + load_index(position)] = 1'b1 ^ spare_loaded[index];
    end

    // drive and sample after the falling edge, as the scan shift simulation does
    for (int j = 0; j < cycles; j++) begin
      @(negedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][j] = scan_out[chain];
        scan_in[chain] = stream[chain][j];
      end
      scan_en = j != capture;
    end

    // every flop without capture, then the spare flops after it
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      differ[chain] = 0;
      unknown[chain] = 0;
      spares[chain] = 0;
      kept[chain] = 0;
      for (int position = 0; position < traced[chain]; position++) begin
        logic expected;
        logic seen;
        expected = stream[chain][load_index(position)] ^ inverted[chain];
        seen = observed[chain][control_sample(chain, position)];
        if (seen !== expected)
          differ[chain]++;
        if (!spare_at[chain][position] && $isunknown(observed[chain][capture_sample(chain, position)]))
          unknown[chain]++;
      end
    end

    foreach (spare_name[index]) begin
      int chain;
      int position;
      logic shifted;
      logic captured;
      chain = spare_chain[index];
      position = spare_position[index];
      shifted = observed[chain][control_sample(chain, position)] ^ spare_shown[index];
      captured = observed[chain][capture_sample(chain, position)] ^ spare_shown[index];
      spares[chain]++;
      if (shifted !== 1'b1) begin
        $display("FAIL %s: chain %0d position %0d reads %b without capture, not the 1 shifted in",
                 spare_name[index], chain, position, shifted);
        kept[chain]++;
      end else if (captured !== 1'b0) begin
        $display("FAIL %s: chain %0d position %0d reads %b after capture, not 0", spare_name[index], chain,
                 position, captured);
        kept[chain]++;
      end
    end

    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differ[chain] == 0 && kept[chain] == 0) begin
        $display("PASS chain %0d: %0d flops read back, %0d spare flops 1 without capture and 0 after it, %0d other flops unknown after it",
                 chain, traced[chain], spares[chain], unknown[chain]);
      end else begin
        failures += kept[chain];
        if (differ[chain] != 0)
          $display("FAIL chain %0d: %0d flops, %0d bits differ from the pattern read back without capture", chain,
                   traced[chain], differ[chain]);
        else
          $display("FAIL chain %0d: %0d flops, %0d of %0d spare flops wrong", chain, traced[chain], kept[chain],
                   spares[chain]);
      end
      checked += differ[chain];
    end

    if (failures == 0 && checked == 0) begin
      $display("scan capture: PASS, %0d spare flops load 0, %0d shift cycles at %0.1f ns with one capture",
               spare_name.size(), cycles - 1, PERIOD_NS);
      $finish;
    end
    $display("scan capture: FAIL, %0d of %0d spare flops, %0d bits wrong without capture", failures,
             spare_name.size(), checked);
    $fatal(1);
  end

endmodule
