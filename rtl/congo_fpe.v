module congo_fpe #(
  parameter CC_LANES = 4
) (
  input         clk,
  input         rst_n,

  input         cc_rx_valid,
  output        cc_rx_ready,
  input  [63:0] cc_rx_data,

  input  [63:0] sec_fault,

  input         cfg_in_valid,
  output        cfg_in_ready,
  input  [63:0] cfg_in_data,
  input         cfg_in_sop,
  input         cfg_in_eop,
  output        cfg_out_valid,
  input         cfg_out_ready,
  output [63:0] cfg_out_data,
  output        cfg_out_sop,
  output        cfg_out_eop,

  output        act_valid,
  input         act_ready,
  output [31:0] act_data,
  output        acf_valid,
  input         acf_ready,
  output [31:0] acf_data,
  output        prot_valid,
  input         prot_ready,
  output [31:0] prot_data,

  input         jtag_tck,
  input         jtag_tms,
  input         jtag_tdi,
  output        jtag_tdo,
  input         jtag_trst_n,

  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  localparam MACROS = CC_LANES + 8;

  genvar lane;

  // resets and test
  wire                core_rst_n;
  wire                func_rst_n;
  wire                func_hold;
  wire                mbist_req;
  wire                mbist_ack;
  wire                mbist_done;
  wire [MACROS-1:0]   mbist_fail_flags;
  wire [14:0]         bist_ctl;
  wire [MACROS-1:0]   bist_fail;

  rst_ctrl u_rst_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .func_hold  (func_hold),
    .core_rst_n (core_rst_n),
    .func_rst_n (func_rst_n)
  );

  tap #(
    .MACROS (MACROS)
  ) u_tap (
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .scan_en     (scan_en),
    .tms         (jtag_tms),
    .tdi         (jtag_tdi),
    .tdo         (jtag_tdo),
    .mbist_req   (mbist_req),
    .ack         (mbist_ack),
    .done        (mbist_done),
    .fail_flags  (mbist_fail_flags)
  );

  mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start_req  (mbist_req),
    .ack        (mbist_ack),
    .done       (mbist_done),
    .fail_flags (mbist_fail_flags),
    .bist_ctl   (bist_ctl),
    .bist_fail  (bist_fail),
    .func_hold  (func_hold)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // unit nets
  wire [CC_LANES-1:0]    lane_rx_valid;
  wire [8:0]             lane_rx_word;
  wire [15:0]            lane_rx_mep;
  wire                   lane_rx_rdi;
  wire [CC_LANES-1:0]    lane_rx_ready;
  wire                   drop_pulse;

  wire [CC_LANES-1:0]    lane_req_valid;
  wire                   lane_req_write;
  wire [8:0]             lane_req_word;
  wire [63:0]            lane_req_data;
  wire [CC_LANES-1:0]    lane_req_ready;
  wire [CC_LANES-1:0]    lane_rsp_valid;
  wire [CC_LANES*64-1:0] lane_rsp_data;
  wire [CC_LANES-1:0]    lane_overrun_pulse;
  wire [CC_LANES-1:0]    lane_mismatch_pulse;

  wire [CC_LANES-1:0]    lane_ev_valid;
  wire [CC_LANES*32-1:0] lane_ev_data;
  wire [CC_LANES-1:0]    lane_ev_ready;
  wire                   sec_ev_valid;
  wire [31:0]            sec_ev_data;
  wire                   sec_ev_ready;
  wire                   prot_ev_valid;
  wire [31:0]            prot_ev_data;
  wire                   prot_ev_ready;
  wire                   cfg_ev_valid;
  wire [31:0]            cfg_ev_data;
  wire                   cfg_ev_ready;
  wire [63:0]            cfg_wdata;

  wire                   cmd_valid;
  wire [31:0]            cmd_data;
  wire                   cmd_ready;
  wire                   walk_rsp_valid;
  wire [7:0]             walk_rsp_status;
  wire [63:0]            walk_rsp_data;

  wire                   act_push_valid;
  wire [31:0]            act_push_data;
  wire                   acf_push_valid;
  wire [31:0]            acf_push_data;
  wire [8:0]             act_space;
  wire [8:0]             acf_space;

  wire                   sf_valid;
  wire [7:0]             sf_group;
  wire                   sf_role;
  wire                   sf_value;
  wire [255:0]           client_defect;
  wire [255:0]           group_enable;

  wire                   prot_req_valid;
  wire                   prot_req_write;
  wire [7:0]             prot_req_word;
  wire [47:0]            prot_req_data;
  wire                   prot_req_ready;
  wire                   prot_rsp_valid;
  wire [47:0]            prot_rsp_data;

  wire                   cc_tick;
  wire                   prot_tick;
  wire                   ais_tick;
  wire                   prot_overrun_pulse;
  wire                   refresh_overrun_pulse;
  wire                   cap_pulse;

  // receive and lanes
  cc_rx #(
    .CC_LANES (CC_LANES)
  ) u_cc_rx (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .cc_rx_valid   (cc_rx_valid),
    .cc_rx_data    (cc_rx_data),
    .cc_rx_ready   (cc_rx_ready),
    .lane_rx_valid (lane_rx_valid),
    .lane_rx_word  (lane_rx_word),
    .lane_rx_mep   (lane_rx_mep),
    .lane_rx_rdi   (lane_rx_rdi),
    .lane_rx_ready (lane_rx_ready),
    .drop_pulse    (drop_pulse)
  );

  generate
    for (lane = 0; lane < CC_LANES; lane = lane + 1) begin : u_lane
      cc_lane #(
        .LANE (lane)
      ) u_cc_lane (
        .clk            (clk),
        .rst_n          (func_rst_n),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .rx_valid       (lane_rx_valid[lane]),
        .rx_word        (lane_rx_word),
        .rx_mep         (lane_rx_mep),
        .rx_rdi         (lane_rx_rdi),
        .rx_ready       (lane_rx_ready[lane]),
        .tick           (cc_tick),
        .overrun_pulse  (lane_overrun_pulse[lane]),
        .mismatch_pulse (lane_mismatch_pulse[lane]),
        .cfg_req_valid  (lane_req_valid[lane]),
        .cfg_req_write  (lane_req_write),
        .cfg_req_word   (lane_req_word),
        .cfg_req_data   (lane_req_data),
        .cfg_req_ready  (lane_req_ready[lane]),
        .cfg_rsp_valid  (lane_rsp_valid[lane]),
        .cfg_rsp_data   (lane_rsp_data[lane*64 +: 64]),
        .ev_valid       (lane_ev_valid[lane]),
        .ev_data        (lane_ev_data[lane*32 +: 32]),
        .ev_ready       (lane_ev_ready[lane]),
        .bist_ctl       (bist_ctl),
        .bist_fail      (bist_fail[lane])
      );
    end
  endgenerate

  sec_mon u_sec_mon (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .scan_en   (scan_en),
    .sec_fault (sec_fault),
    .ev_valid  (sec_ev_valid),
    .ev_data   (sec_ev_data),
    .ev_ready  (sec_ev_ready)
  );

  // event path
  seq #(
    .CC_LANES (CC_LANES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .lane_ev_valid (lane_ev_valid),
    .lane_ev_data  (lane_ev_data),
    .lane_ev_ready (lane_ev_ready),
    .sec_ev_valid  (sec_ev_valid),
    .sec_ev_data   (sec_ev_data),
    .sec_ev_ready  (sec_ev_ready),
    .prot_ev_valid (prot_ev_valid),
    .prot_ev_data  (prot_ev_data),
    .prot_ev_ready (prot_ev_ready),
    .cfg_ev_valid  (cfg_ev_valid),
    .cfg_ev_data   (cfg_ev_data),
    .cfg_ev_ready  (cfg_ev_ready),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail[CC_LANES+6])
  );

  walker u_walker (
    .clk                   (clk),
    .rst_n                 (func_rst_n),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .cmd_valid             (cmd_valid),
    .cmd_data              (cmd_data),
    .cmd_ready             (cmd_ready),
    .cfg_wdata             (cfg_wdata),
    .cfg_rsp_valid         (walk_rsp_valid),
    .cfg_rsp_status        (walk_rsp_status),
    .cfg_rsp_data          (walk_rsp_data),
    .act_push_valid        (act_push_valid),
    .act_push_data         (act_push_data),
    .acf_push_valid        (acf_push_valid),
    .acf_push_data         (acf_push_data),
    .act_space             (act_space),
    .acf_space             (acf_space),
    .sf_valid              (sf_valid),
    .sf_group              (sf_group),
    .sf_role               (sf_role),
    .sf_value              (sf_value),
    .client_defect         (client_defect),
    .group_enable          (group_enable),
    .ais_tick              (ais_tick),
    .refresh_overrun_pulse (refresh_overrun_pulse),
    .cap_pulse             (cap_pulse),
    .bist_ctl              (bist_ctl),
    .bist_fail             (bist_fail[CC_LANES+4:CC_LANES])
  );

  prot u_prot (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .sf_valid      (sf_valid),
    .sf_group      (sf_group),
    .sf_role       (sf_role),
    .sf_value      (sf_value),
    .client_defect (client_defect),
    .group_enable  (group_enable),
    .tick          (prot_tick),
    .overrun_pulse (prot_overrun_pulse),
    .ev_valid      (prot_ev_valid),
    .ev_data       (prot_ev_data),
    .ev_ready      (prot_ev_ready),
    .cfg_req_valid (prot_req_valid),
    .cfg_req_write (prot_req_write),
    .cfg_req_word  (prot_req_word),
    .cfg_req_data  (prot_req_data),
    .cfg_req_ready (prot_req_ready),
    .cfg_rsp_valid (prot_rsp_valid),
    .cfg_rsp_data  (prot_rsp_data),
    .cmd_valid     (prot_valid),
    .cmd_data      (prot_data),
    .cmd_ready     (prot_ready),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail[CC_LANES+5])
  );

  act u_act (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .act_push_valid (act_push_valid),
    .act_push_data  (act_push_data),
    .acf_push_valid (acf_push_valid),
    .acf_push_data  (acf_push_data),
    .act_space      (act_space),
    .acf_space      (acf_space),
    .act_valid      (act_valid),
    .act_data       (act_data),
    .act_ready      (act_ready),
    .acf_valid      (acf_valid),
    .acf_data       (acf_data),
    .acf_ready      (acf_ready),
    .bist_ctl       (bist_ctl),
    .bist_fail      (bist_fail[CC_LANES+7])
  );

  // configuration
  cfg #(
    .CC_LANES (CC_LANES)
  ) u_cfg (
    .clk                   (clk),
    .rst_n                 (func_rst_n),
    .scan_en               (scan_en),
    .cfg_in_valid          (cfg_in_valid),
    .cfg_in_data           (cfg_in_data),
    .cfg_in_sop            (cfg_in_sop),
    .cfg_in_eop            (cfg_in_eop),
    .cfg_in_ready          (cfg_in_ready),
    .cfg_out_valid         (cfg_out_valid),
    .cfg_out_data          (cfg_out_data),
    .cfg_out_sop           (cfg_out_sop),
    .cfg_out_eop           (cfg_out_eop),
    .cfg_out_ready         (cfg_out_ready),
    .lane_req_valid        (lane_req_valid),
    .lane_req_write        (lane_req_write),
    .lane_req_word         (lane_req_word),
    .lane_req_data         (lane_req_data),
    .lane_req_ready        (lane_req_ready),
    .lane_rsp_valid        (lane_rsp_valid),
    .lane_rsp_data         (lane_rsp_data),
    .prot_req_valid        (prot_req_valid),
    .prot_req_write        (prot_req_write),
    .prot_req_word         (prot_req_word),
    .prot_req_data         (prot_req_data),
    .prot_req_ready        (prot_req_ready),
    .prot_rsp_valid        (prot_rsp_valid),
    .prot_rsp_data         (prot_rsp_data),
    .cfg_ev_valid          (cfg_ev_valid),
    .cfg_ev_data           (cfg_ev_data),
    .cfg_wdata             (cfg_wdata),
    .cfg_ev_ready          (cfg_ev_ready),
    .walk_rsp_valid        (walk_rsp_valid),
    .walk_rsp_status       (walk_rsp_status),
    .walk_rsp_data         (walk_rsp_data),
    .cc_tick               (cc_tick),
    .prot_tick             (prot_tick),
    .ais_tick              (ais_tick),
    .drop_pulse            (drop_pulse),
    .mismatch_pulse        (lane_mismatch_pulse),
    .cc_overrun_pulse      (lane_overrun_pulse),
    .prot_overrun_pulse    (prot_overrun_pulse),
    .refresh_overrun_pulse (refresh_overrun_pulse),
    .cap_pulse             (cap_pulse)
  );

endmodule
