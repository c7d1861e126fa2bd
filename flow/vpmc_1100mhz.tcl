# Top settings of the 1.1 GHz grade, over flow/vpmc.tcl

# Crosstalk ECO
# The grade carries no hold goal, so the ECO pads hold to its own target.
set si_top_hold_target 4.0

# Repair
# Setup repair at 909 ps can bypass the input buffer of the port with the
# least slack, as it did for the partition's rst_n.
set keep_input_buffers 1

# Clock tree
# The top's registers spread over 18 ps, about the width of the partitions'
# window at 909 ps (17 ps in the partition's view), so the window must be
# centred on them to within a picosecond or two. The added buffer behind the
# partition clock gate left the window 2.4 ps late after routing, with five
# top registers up to 0.3 ps before it in the flat check, so a smaller offset
# hands the trim to the builder's own first buffer, as in release 1.1.
set window_tolerance 1.0
