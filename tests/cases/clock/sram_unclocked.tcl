# The clock pin of one SRAM cut from its tree, so no clock reaches it.
set pin [get_pins {u_meter/u_state_sram/u_macro/A_CLK}]
disconnect_pin [get_nets -of_objects $pin] $pin
