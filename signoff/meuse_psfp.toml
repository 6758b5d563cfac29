include = ["signoff/meuse_psfp.limits.toml", "signoff/meuse_psfp.power.toml"]
design = "build/meuse_psfp/src/design.json"
patience = 3

# A run on a copy of a build: -D layout=FOLDER
[vars]
layout = "build/meuse_psfp"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_ctrl.acknowledge", "u_ctrl.core_ready"]
reason = "the request, its acknowledge and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "request fields are held while the request is up and are taken only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.response_error", "u_ctrl.response_rdata"]
reason = "the response is held while the acknowledge is up and is taken only after the synchronized acknowledge is seen"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "the descriptor's reserved bits are 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB addresses are word aligned and the protection bits are ignored, as the interface specification says"

# PORTS
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

# HAND-OFF VIEWS
# Committed from make views-commit; netlist, SPEF and GDS stay in the build.
[[rebuilt]]
committed = "views/meuse_psfp.lef"
built = "$layout/views/meuse_psfp.lef"

[[rebuilt]]
committed = "views/meuse_psfp_*.lib"
built = "$layout/views/meuse_psfp_*.lib"

[[rebuilt]]
committed = "views/meuse_psfp_*.sdc"
built = "$layout/views/meuse_psfp_*.sdc"

[[rebuilt]]
committed = "views/meuse_psfp_scan.yaml"
built = "$layout/views/meuse_psfp_scan.yaml"
