{
  "top": "meuse_psfp",
  "files": [
    "rtl/psfp_pkg.sv",
    "rtl/psfp_clock_gate.sv",
    "rtl/psfp_sync.sv",
    "rtl/psfp_reset_sync.sv",
    "rtl/psfp_sram_256x64.sv",
    "rtl/psfp_sram_512x64.sv",
    "rtl/psfp_hdr_in.sv",
    "rtl/psfp_parser.sv",
    "rtl/psfp_hash.sv",
    "rtl/psfp_stream_lookup.sv",
    "rtl/psfp_filter.sv",
    "rtl/psfp_meter.sv",
    "rtl/psfp_recovery.sv",
    "rtl/psfp_verdict.sv",
    "rtl/psfp_ctrl.sv",
    "rtl/psfp_apb.sv",
    "rtl/meuse_psfp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "meuse_psfp_tb",
    "files": ["model/psfp_ref_pkg.sv", "tb/psfp_tb_pkg.sv", "tb/meuse_psfp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=apb_load", "+test=apb", "+test=resets",
                 "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7", "+test=parser", "+test=meter",
                 "+test=recovery,murphi", "+test=sweep,local_time,pull_back,stall_pull_back", "+test=gate_open", "+test=seq_required"]
  },
  "spec": "doc/plan.rst",
  "model": "model/psfp_ref_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/meuse_psfp_135/config.tcl", "sdc": ["constraints/meuse_psfp_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_header", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
