# Clock tree

source flow/load.tcl
source flow/measure.tcl
source flow/clock_window.tcl

# Price clock wires on M5, where the tree is routed
# The platform's clock value stands for a thin layer at 51 ohm/um, against
# 19 on M5, and would make the tree too deep.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build one tree for registers, clock gates and SRAMs
# The register files stay on the net: the builder balances them with the
# registers, where hanging them on a branch afterwards clocked them 50 to
# 90 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Put a buffer behind the partition clock gate and centre the top's registers
# in the partitions' window with it
# If even its fastest cell leaves the window late, the buffer is taken out
# again and the builder's first buffer behind the gate is sized instead.
if {[info exists partition_branch_buffers]} {
    set buffer [partition_branch_buffer 1]
    set offset [centre_partition_window $buffer $partition_branch_buffers -placement]
    if {$offset > $window_tolerance} {
        remove_buffers [$buffer getName]
        centre_partition_window [partition_branch_buffer 0] $partition_branch_buffers -placement
    }
}

# Legalize the tree's cells
detailed_placement
check_placement

# Report the tree at each corner
estimate_parasitics -placement
foreach each $corners {
    report_clock_latency -corner $each
    report_clock_skew -corner $each
}
report_clock_tree $corners

write_db $::env(OUTPUT_DB)
