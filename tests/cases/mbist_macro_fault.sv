module mbist_macro_fault;

  // bit 17 of word 5 is held at 1 in the macro that the bench names. This reaches into the kit's memory models,
  // which the sign-off bench must not do, so the file is compiled only by make mbist-faults.
  always @(negedge congo_fpe_tb.clk)
    case (congo_fpe_tb.fault_macro)
      0: congo_fpe_tb.dut.u_lane[0].u_cc_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      1: congo_fpe_tb.dut.u_lane[1].u_cc_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      2: congo_fpe_tb.dut.u_lane[2].u_cc_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      3: congo_fpe_tb.dut.u_lane[3].u_cc_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      4: congo_fpe_tb.dut.u_walker.u_section.g_section.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      5: congo_fpe_tb.dut.u_walker.u_lsp0.g_entry.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      6: congo_fpe_tb.dut.u_walker.u_lsp1.g_entry.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      7: congo_fpe_tb.dut.u_walker.u_pw0.g_entry.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      8: congo_fpe_tb.dut.u_walker.u_pw1.g_entry.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      9: congo_fpe_tb.dut.u_prot.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      10: congo_fpe_tb.dut.u_seq.u_evq_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][17] = 1'b1;
      11: congo_fpe_tb.dut.u_act.u_actq_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][17] = 1'b1;
      default: ;
    endcase

endmodule

bind congo_fpe_tb mbist_macro_fault u_mbist_macro_fault ();
