# SPEED GRADE
# The period of clk and the header and result budgets are variables of the mode: the sign-off sets them by the
# mode's vars and the flow by its block settings, as CLK_PERIOD_NS, HEADER_BUDGET_NS and RESULT_BUDGET_NS. Where
# none is set they are those of the 115 MHz part (8.695, 3.8 and 3.3 ns), so its constraints stay as signed off.
foreach {grade_name grade_default} {CLK_PERIOD_NS 8.695 HEADER_BUDGET_NS 3.8 RESULT_BUDGET_NS 3.3} {
  if {![info exists ::$grade_name]} { set ::$grade_name $grade_default }
}
set clk_period $::CLK_PERIOD_NS
set apb_clk_period 20.0
source constraints/meuse_psfp_clocks.sdc

# TEST CONTROLS
# The layout flow sets scan_controls_free so that scan_en and scan_mode stay open and the shift paths between flops
# get hold repair in the same run.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # Functional operation keeps scan_mode low, so the reset synchronizers drive the registers.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional operation keeps scan_en low, so the scan muxes pass functional data and scan_out stays 0.
  set_case_analysis 0 [get_ports scan_en]
}

# CLOCK GATES BEFORE THE TREE
# A clock gate's CLK pin hangs near the root of the tree, well ahead of the registers that launch its enable, and
# ideal clocks hide that lead from synthesis and placement. Where the block sets CLOCK_GATE_LEAD_NS, each gate's
# CLK pin gets it as a negative latency until the tree is built. The gate's GCLK pin gets a latency of 0, because
# the registers behind the gate would otherwise inherit the lead. The latency goes on the gate's own pins rather
# than on every register clock pin, since synthesis keeps every register that a constraint names, unread ones too.
if {[info exists ::CLOCK_GATE_LEAD_NS] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set gate_inputs {}
  set gate_outputs {}
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    lappend gate_inputs [get_pins [get_full_name $gate]/CLK]
    lappend gate_outputs [get_pins [get_full_name $gate]/GCLK]
  }
  set_clock_latency [expr {-$::CLOCK_GATE_LEAD_NS}] $gate_inputs
  set_clock_latency 0 $gate_outputs
}

source constraints/meuse_psfp_boundary.sdc
source /opt/signoff/sdc.tcl

# CLK: HEADER BUS
set outside [at_mean_arrival clk]
set header_inputs [get_ports {hdr_valid hdr_last hdr_data[*] hdr_port[*] hdr_length[*] hdr_timestamp[*]}]
set_input_delay {*}$outside -max $::HEADER_BUDGET_NS $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max $::HEADER_BUDGET_NS [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# CLK: RESULT DESCRIPTOR
set_input_delay {*}$outside -max $::RESULT_BUDGET_NS [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $::RESULT_BUDGET_NS $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# CLK: GATE VECTOR
set_input_delay {*}$outside -max 4.6 [get_ports {gate_state[*]}]
set_input_delay {*}$outside -min 0 [get_ports {gate_state[*]}]

# APB_CLK: APB
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$outside -max 8.0 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_pready apb_pslverr apb_prdata[*]}]
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# TEST: CHAIN INPUTS
# scan_in reaches only the scan inputs of the first flop of each chain, which
# functional operation never selects. They still get a budget like the other
# inputs, so that those scan-input checks stay constrained endpoints.
set outside [at_mean_arrival clk]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 4.0 $core_chain_inputs
set_input_delay {*}$outside -min 0 $core_chain_inputs
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]

source constraints/meuse_psfp_crossings.sdc
