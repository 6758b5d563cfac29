include = ["signoff/meuse_psfp.limits.toml", "signoff/meuse_psfp_115.power.toml"]
design = "build/meuse_psfp_115/src/design.json"
patience = 3

# RELEASE 1.10, THE 115 MHZ PART
# Release 1.2's function with release 1.8's local time and recovery on the elapsed time, laid out again on the
# qualified cell subset with the settings of flow/meuse_psfp_115, from a copy of the committed RTL with the
# grade's patches taken out.
# A run on a copy of a build: -D layout=FOLDER
[vars]
layout = "build/meuse_psfp_115"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ABSTRACT OF RELEASE 1.1
# The chip keeps the block's outline, ports, pin shapes and pin order. The start holds only those of release
# 1.1's final layout (make abstract-1.1 writes it), so this sign-off needs no build of release 1.1.
[frozen]
start = "signoff/meuse_psfp_release_1_1_abstract.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 115 MHz part is laid out again inside the abstract that the chip holds for release 1.1"

# RELEASE 1.2 TARGETS, KEPT FOR RELEASES 1.8 TO 1.10
# Planned against release 1.1 (677,397 um2, 36.83 mW, +1.095 ns): area from the flops' and gates' weakest drives,
# shared ties and delay cells for hold; power from a smaller clock tree and sweeps that write back only a change;
# setup kept at 0.60 ns or more while synthesis and repair spend the rest for area.
[[goal]]
figure = "cell_area_um2"
max = 630000

[[goal]]
figure = "power_mw"
max = 35.0

[[goal]]
figure = "setup_slack_ns"
min = 0.60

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
committed = "views/release_1_10_115/meuse_psfp.lef"
built = "$layout/views/meuse_psfp.lef"

[[rebuilt]]
committed = "views/release_1_10_115/meuse_psfp_*.lib"
built = "$layout/views/meuse_psfp_*.lib"

[[rebuilt]]
committed = "views/release_1_10_115/meuse_psfp_*.sdc"
built = "$layout/views/meuse_psfp_*.sdc"

[[rebuilt]]
committed = "views/release_1_10_115/meuse_psfp_scan.yaml"
built = "$layout/views/meuse_psfp_scan.yaml"
