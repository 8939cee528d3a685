{
  "top": "congo_fpe",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/rst_ctrl.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_sp_64x64.v",
    "rtl/sram_sp_256x48.v",
    "rtl/sram_2p_512x32.v",
    "rtl/mbist_collar.v",
    "rtl/mbist.v",
    "rtl/tap.v",
    "rtl/cfg.v",
    "rtl/cc_queue.v",
    "rtl/cc_rx.v",
    "rtl/cc_lane.v",
    "rtl/sec_mon.v",
    "rtl/seq.v",
    "rtl/walker_slots.v",
    "rtl/walker_fifo.v",
    "rtl/walker_port.v",
    "rtl/walker.v",
    "rtl/prot_pick.v",
    "rtl/prot.v",
    "rtl/act.v",
    "rtl/congo_fpe.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "jtag_tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "congo_fpe_tb",
    "files": ["tb/fpe_faults.sv", "tb/fpe_model.sv", "tb/fpe_scoreboard.sv", "tb/congo_fpe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=ais", "+test=unprotected", "+test=config", "+test=cc", "+test=prot",
                 "+test=refresh", "+test=backpressure", "+test=mbist", "+test=resets",
                 "+test=sessions", "+test=mbist_flags"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fpe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "walk_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
