include = ["signoff/meuse_psfp_135.limits.toml"]
design = "design.json"

# SPARE TRIAL ON THE BASE OF RELEASE 1.4
# A copy of the grade's routed final layout in which one register is copied into a west cluster's spare flop
# and one of its loads reads it through the cluster's spare mux. make spare-trial writes the folder; the RTL is
# unchanged, so its synthesized netlist is the release's. make spare-trial-signoff names both folders of the
# layout that it was given (-D layout=... -D release=...).
[vars]
layout = "build/meuse_psfp_135_spare_trial"
release = "build/meuse_psfp_135"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers"]
reason = "after tape-out every change of the block is metal-only, so the trial keeps every cell, fill included, where the release placed it and changes only connections and routing"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/meuse_psfp_func.sdc"]
vars = { CLK_PERIOD_NS = "7.407", HEADER_BUDGET_NS = "3.24", RESULT_BUDGET_NS = "2.82" }

[[mode]]
name = "shift"
sdc = ["constraints/meuse_psfp_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and chains are stitched after global placement"
