# Partition settings of the 1.1 GHz grade, over flow/vpmc_part.tcl

# Floorplan
# The grade keeps the 1.0 GHz grade's core of 131.22 x 87.48 um, inside a die
# of 133.38 x 89.64 um, whatever its netlist's area.
set fixed_core_size {131.220 87.480}

# Repair
# Setup repair at 909 ps bypassed the input buffer of rst_n, the port with the
# least slack, and left the port driving three gates.
set keep_input_buffers 1
