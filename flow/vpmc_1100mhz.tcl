# Top settings of the 1.1 GHz grade, over flow/vpmc.tcl

# Floorplan
# The grade keeps the 1.0 GHz grade's spine of 39.69 um, and so its die of
# 306.45 x 187.38 um, whatever its netlist's area.
set fixed_spine_width 39.690

# Repair
# Setup repair at 909 ps can bypass the input buffer of the port with the
# least slack, as it did for the partition's rst_n.
set keep_input_buffers 1
