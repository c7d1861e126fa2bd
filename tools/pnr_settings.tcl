# Place-and-route tool settings

# Keep the reset gates of synthesis through repair, so that a four-state
# simulation of the netlist still clears every flop on reset.
set_opt_config -keep_reset_gates 1
