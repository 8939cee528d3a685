module walker_cs_read (
  input          clk,
  input          rst_n,
  input          core_rst_n,
  input          scan_en,
  input          cmd_valid,
  input  [31:0]  cmd_data,
  input  [63:0]  cfg_wdata,
  input  [8:0]   act_space,
  input  [8:0]   acf_space,
  input  [255:0] client_defect,
  input  [255:0] group_enable,
  input          ais_tick,
  input  [14:0]  bist_ctl
);

  // walker signals made ports before this module is read
  wire [3:0] cs_state;
  wire [1:0] cs_table;
  wire [9:0] cs_index;
  wire       s1_valid;
  wire       s2_valid;
  wire       pick_cs_read;

  walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cfg_wdata     (cfg_wdata),
    .act_space     (act_space),
    .acf_space     (acf_space),
    .client_defect (client_defect),
    .group_enable  (group_enable),
    .ais_tick      (ais_tick),
    .bist_ctl      (bist_ctl),
    .cs_state      (cs_state),
    .cs_table      (cs_table),
    .cs_index      (cs_index),
    .s1_valid      (s1_valid),
    .s2_valid      (s2_valid),
    .pick_cs_read  (pick_cs_read)
  );

  // CS_READ or CS_OLD
  wire reading = (cs_state == 4'd1) || (cs_state == 4'd2);

  initial assume (!rst_n);

  // The mutant holds bit 4 of cs_port & port_free at 1, which turns pick_cs_read into reading. Where port_free
  // holds in every state reached from reset, the mutated walker goes through the same states and drives the same
  // outputs and macro pins.
  always @* begin
    table_named: assert (cs_table != 2'd3);
    pipe_empty: assert (!reading || (!s1_valid && !s2_valid));
    port_free: assert (pick_cs_read == reading);
    if (rst_n) pw_odd_read: cover (pick_cs_read && (cs_table == 2'd2) && cs_index[0]);
  end

endmodule
