`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic        clk = 1'b0;
  logic        jtag_tck = 1'b0;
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

  // function inputs idle, resets off, shift mode throughout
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    jtag_tck = ~jtag_tck;
  end

  int expected [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];

  // expected lengths from the stitch report
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $fatal(1);
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end
  end

  // one pseudo-random sequence per chain, so that a crossed chain shows too
  function automatic bit [30:0] step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    bit [30:0] state;
    int failures;
    #1;
    cycles = longest + 300;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      state = 31'h1234567 + 31'(chain) * 31'h9E3779B;
      for (int j = 0; j < cycles; j++) begin
        state = step(state);
        pattern[chain][j] = state[0];
      end
    end

    // drive and sample after the falling edge, which keeps the falling-edge head of chain 7 in step
    for (int j = 0; j < cycles; j++) begin
      @(negedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][j] = scan_out[chain];
        scan_in[chain] = pattern[chain][j];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int unknown;
      int wrong;
      delay = -1;
      for (int candidate = 0; candidate <= longest + 100 && delay < 0; candidate++) begin
        bit match;
        match = 1;
        for (int j = candidate; j < cycles && match; j++)
          match = observed[chain][j] === logic'(pattern[chain][j - candidate]);
        if (match)
          delay = candidate;
      end
      unknown = 0;
      wrong = 0;
      for (int j = expected[chain]; j < cycles; j++) begin
        if ($isunknown(observed[chain][j]))
          unknown++;
        else if (observed[chain][j] !== logic'(pattern[chain][j - expected[chain]]))
          wrong++;
      end
      if (delay == expected[chain]) begin
        $display("PASS chain %0d: %0d flops, pattern out after %0d cycles, %0d bits compared", chain,
                 expected[chain], delay, cycles - delay);
      end else begin
        failures++;
        if (delay < 0)
          $display("FAIL chain %0d: %0d flops, no shift of the pattern matches (%0d unknown and %0d wrong bits at %0d)",
                   chain, expected[chain], unknown, wrong, expected[chain]);
        else
          $display("FAIL chain %0d: %0d flops, pattern out after %0d cycles", chain, expected[chain], delay);
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule
