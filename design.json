{
  "top": "tcc",
  "files": [
    "rtl/tcc_sync.sv",
    "rtl/tcc_reset_sync.sv",
    "rtl/tcc_clock_gate.sv",
    "rtl/tcc_sram_256x48.sv",
    "rtl/tcc_sram_256x16.sv",
    "rtl/tcc_sram_256x64.sv",
    "rtl/tcc_cell_in.sv",
    "rtl/tcc_loader.sv",
    "rtl/tcc_lane.sv",
    "rtl/tcc_counter_bank.sv",
    "rtl/tcc_bank_arbiter.sv",
    "rtl/tcc_counter_core.sv",
    "rtl/tcc_evolve_ctrl.sv",
    "rtl/tcc_chi2.sv",
    "rtl/tcc_extractor.sv",
    "rtl/tcc_sorter.sv",
    "rtl/tcc_cleaner.sv",
    "rtl/tcc_cand_out.sv",
    "rtl/tcc_apb.sv",
    "rtl/tcc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tcc_tb",
    "files": ["tb/tcc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=limits", "+test=trunk",
                 "+test=directed", "+test=ordered", "+test=ring", "+test=joins", "+test=junctions",
                 "+test=config", "+test=resets", "+test=apb"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_first_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
