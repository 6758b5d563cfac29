include = ["signoff/meuse_psfp_135.limits.toml", "signoff/meuse_psfp_135.power.toml"]
design = "design.json"
patience = 3

# RELEASE 1.10, THE 135 MHZ GRADE
# Release 1.7's function (CTRL.SEQ_REQUIRED in the RTL) with release 1.8's local time and recovery on the
# elapsed time, laid out again on the qualified cell subset with the settings of flow/meuse_psfp_135.
# A run on a copy of a build: -D layout=FOLDER
[vars]
layout = "build/meuse_psfp_135"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ABSTRACT OF RELEASE 1.1
# The chip keeps the block's outline, ports, pin shapes and pin order in both grades. The start holds only those
# of release 1.1's final layout (make abstract-1.1 writes it).
[frozen]
start = "signoff/meuse_psfp_release_1_1_abstract.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 135 MHz grade lays out the block again inside the abstract that the chip holds for release 1.1"

# GOALS OF RELEASE 1.4, PLANNED BEFORE ITS FIRST LAYOUT AND KEPT FOR RELEASES 1.5, 1.6 AND 1.8 TO 1.10
# From release 1.3's layout (636,798 um2, 39.63 mW on the workload) and the spare budget of the plan: 45 west and
# 21 channel clusters take 11,960 um2 from the LEF, and the 45 spare flops about 0.15 mW on the clock at
# 135 MHz, the spare gates nothing. The bank select in channel F moves 64 muxes and adds a select register
# (about 70 um2 and 0.01 mW). Estimates: 648,830 um2 and 39.79 mW. Release 1.3's goals stood about 1% above
# its estimates for the spread of a new layout, so the goals are 655,000 um2 and 40.2 mW.
[[goal]]
figure = "power_mw"
max = 40.2

[[goal]]
figure = "cell_area_um2"
max = 655000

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
committed = "views/release_1_10_135/meuse_psfp.lef"
built = "$layout/views/meuse_psfp.lef"

[[rebuilt]]
committed = "views/release_1_10_135/meuse_psfp_*.lib"
built = "$layout/views/meuse_psfp_*.lib"

[[rebuilt]]
committed = "views/release_1_10_135/meuse_psfp_*.sdc"
built = "$layout/views/meuse_psfp_*.sdc"

[[rebuilt]]
committed = "views/release_1_10_135/meuse_psfp_scan.yaml"
built = "$layout/views/meuse_psfp_scan.yaml"
