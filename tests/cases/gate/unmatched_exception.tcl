# An exception on a pin that the netlist lacks
set_false_path -to [get_pins u_meter/no_such_register/D]
