# PORTS AND RESETS
# Every port keeps a buffer of its own, which the sign-off's electrical check asks for, and the gates between
# a reset input and its registers stay as written, so that the equivalence check can follow them.
set_opt_config -keep_port_buffers 1 -keep_reset_gates 1
