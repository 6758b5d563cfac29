set clk_period 40.0
set apb_clk_period 40.0
source constraints/meuse_psfp_clocks.sdc

# TEST CONTROLS
# Shift holds scan_mode high, so the reset pins reach every register past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, so every register loads from its chain and the chain ends reach scan_out.
set_case_analysis 1 [get_ports scan_en]

source constraints/meuse_psfp_boundary.sdc
source /opt/signoff/sdc.tcl

# CLK: HEADER, RESULT, GATE AND CHAINS 0 TO 7
set outside [at_mean_arrival clk]
set core_inputs [get_ports {hdr_valid hdr_last hdr_data[*] hdr_port[*] hdr_length[*] hdr_timestamp[*] res_ready gate_state[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports {hdr_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB_CLK: APB AND CHAIN 8
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[8]}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_pready apb_pslverr apb_prdata[*] scan_out[8]}]
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

source constraints/meuse_psfp_crossings.sdc
