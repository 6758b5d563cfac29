# The gate vector without its input delay
unset_input_delay -clock clk [get_ports {gate_state[*]}]
