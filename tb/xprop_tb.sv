`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 8.695;
  localparam real TCK_NS = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 1000;
  localparam int CONTROLS = 9;

  logic        clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        jtag_trst_n = 1'b1;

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
  wire  [7:0]  scan_out;

  // inputs idle, every sink ready, function mode
  congo_fpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .cfg_out_ready (1'b1),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_eop   (cfg_out_eop),
    .act_valid     (act_valid),
    .act_ready     (1'b1),
    .act_data      (act_data),
    .acf_valid     (acf_valid),
    .acf_ready     (1'b1),
    .acf_data      (acf_data),
    .prot_valid    (prot_valid),
    .prot_ready    (1'b1),
    .prot_data     (prot_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(TCK_NS / 2) jtag_tck = ~jtag_tck;

  wire [CONTROLS-1:0] controls = {cc_rx_ready, cfg_in_ready, cfg_out_valid, cfg_out_sop, cfg_out_eop,
                                  act_valid, acf_valid, prot_valid, jtag_tdo};
  string names [CONTROLS] = '{"cc_rx_ready", "cfg_in_ready", "cfg_out_valid", "cfg_out_sop", "cfg_out_eop",
                              "act_valid", "acf_valid", "prot_valid", "jtag_tdo"};

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  bit checking = 1'b0;
  int cycle = 0;
  int ready_cycle = -1;

  // both resets asserted together, released apart, each between the edges of its own clock
  initial begin
    #(CLK_NS * 2.25);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(TCK_NS * 2);
    @(negedge jtag_tck);
    #(TCK_NS / 4);
    jtag_trst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    checking = 1'b1;
  end

  // sampled at each falling edge of clk, once rst_n is released
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if (ready_cycle < 0 && cc_rx_ready === 1'b1 && cfg_in_ready === 1'b1)
        ready_cycle = cycle;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS - 1 - index])) begin
          if (unknown[index] == 0)
            first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    int failures;
    wait (checking);
    wait (cycle == IDLE_CYCLES);
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s known in all %0d cycles", names[index], IDLE_CYCLES);
      end else begin
        failures++;
        $display("FAIL %s unknown in %0d samples, first in cycle %0d", names[index], unknown[index],
                 first_unknown[index]);
      end
    end
    if (ready_cycle < 0) begin
      failures++;
      $display("FAIL cc_rx_ready and cfg_in_ready never rose, so idle function after the clear was not reached");
    end else begin
      $display("PASS cc_rx_ready and cfg_in_ready rose in cycle %0d after the release of rst_n", ready_cycle);
    end
    if (failures == 0) begin
      $display("four-state reset: PASS, %0d control outputs over %0d cycles", CONTROLS, IDLE_CYCLES);
      $finish;
    end
    $display("four-state reset: FAIL, %0d failures", failures);
    $fatal(1);
  end

endmodule
