{
  "top": "scd_top",
  "files": [
    "rtl/scd_sync.sv",
    "rtl/scd_reset_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_sram_2p512x32.sv",
    "rtl/scd_map_bank.sv",
    "rtl/scd_map_engine.sv",
    "rtl/scd_combiner.sv",
    "rtl/scd_integrator_buffer.sv",
    "rtl/scd_integrator.sv",
    "rtl/scd_intake.sv",
    "rtl/scd_apb_regs.sv",
    "rtl/scd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scd_tb",
    "files": ["tb/scd_model.sv", "tb/scd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=commits",
                 "+test=shadow", "+test=resets +seed=1", "+test=resets +seed=2", "+test=reinit",
                 "+test=short", "+test=half", "+test=framing", "+test=registers"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scd_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/scd_compact_config.tcl", "sdc": ["constraints/scd_grade_130.sdc", "constraints/scd_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
