include = "signoff/meuse_psfp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/meuse_psfp/1_synth.v"
def = "build/meuse_psfp/6_final.def"
gds = "build/meuse_psfp/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/meuse_psfp_func.sdc"]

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through its own synchronizer"
