# Top settings of the 1.1 GHz grade, over flow/vpmc.tcl

# Crosstalk ECO
# The grade carries no hold goal, so the ECO pads hold to its own target.
set si_top_hold_target 4.0

# Repair
# Setup repair at 909 ps can bypass the input buffer of the port with the
# least slack, as it did for the partition's rst_n.
set keep_input_buffers 1
