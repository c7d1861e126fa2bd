# Crosstalk ECO settings

# Count coupling as the bound does
set si_setup_coupling 2.0
set si_hold_coupling 0.0

# Slack targets in ps, level alone
# Inside the partition the level alone and the flat design agree within a
# picosecond, and the next extraction of a round's rerouted nets reads about
# a picosecond worse than the round's estimate. The top needs more in three
# places that it cannot see alone:
# - A path into a partition pin goes on inside the partition on the
#   sign-off model, which counts the coupling once. In run 022 the path from
#   scan_in[0] into a partition read 25.5 ps at the top alone and 0.65 ps flat
#   under the bound, because the partition's input buffer drives a long net.
# - Flat, the input budgets count from the mean clock arrival of the top's and
#   the partitions' registers together, which came 12.3 ps earlier than the
#   top's own on release 1.3's 1.0 GHz top, so hold from an input port reads
#   worse flat.
# - A path to one of the top's output ports reads better alone than flat,
#   because alone the port's budget counts from its reference register's
#   late clock arrival (output_budget_reference in signoff/pending): in run
#   025 the 1.1 GHz top's path to rast_data[152] read +18.6 ps alone under
#   the bound and -3.1 ps flat.
set si_setup_target 4.0
set si_setup_block_target 4.0
set si_setup_port_target 4.0
set si_hold_target 4.0
set si_hold_port_target 4.0
if {$level eq "vpmc"} {
    set si_setup_target 6.0
    set si_setup_block_target 30.0
    set si_setup_port_target 30.0
    set si_hold_target $si_top_hold_target
    set si_hold_port_target 18.0
}

# Upsize weak drivers of long nets first
set si_long_net_length 20.0
set si_weak_drive 1.0
set si_weak_drive_buffer 2.0

# Pad hold with RVT buffers
# A pin takes a buffer where its setup slack exceeds the target by about what
# two buffers add at the slow corner with the coupling counted twice, or by
# one buffer's delay where no pin on the path has more.
set si_hold_cells {BUFx2_ASAP7_75t_R}
set si_hold_depth 4
set si_hold_setup_room 20.0
set si_hold_buffer_room 10.0
