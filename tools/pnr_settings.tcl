# Place-and-route tool settings

# Keep the reset gates of synthesis through repair, so that a four-state
# simulation of the netlist still clears every flop on reset.
set_opt_config -keep_reset_gates 1

# Leave nets into and over hardened blocks to the limits alone
# Without the timing aim the router's repair still buffers such nets against
# noise from their neighbours. No limit asks for it, and on the top it put
# about 5,300 buffers on the spine's nets at global routing.
set_signoff_parts -noise_cures 0

# Extra options of hold repair, for levels that set hold_padding to 0
# By default repair also pads ends that already meet the hold margin. With
# this option it stops at the margin.
set hold_repair_options {}
if {[info exists hold_padding] && !$hold_padding} {
    set hold_repair_options -hold_missed_only
}
