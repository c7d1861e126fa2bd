# Clock tree

source flow/load.tcl
source flow/measure.tcl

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

# Delay the partitions' branch behind its clock gate
# The builder balances the top's registers with the partitions' latest
# registers, from the latency in their timing views, so the top's registers
# come late in the partitions' window. A buffer behind the partition clock
# gate moves that window later by about half its width.
if {[info exists partition_branch_buffer]} {
    set partition [get_full_name [lindex [get_cells -filter "ref_name == $part_master"] 0]]
    set net [[[$block findInst $partition] findITerm clk] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    insert_buffer -net [$net getName] -buffer_cell $partition_branch_buffer \
        -buffer_name partition_clock_delay -net_name partition_clock
    puts "cts: $partition_branch_buffer behind [$driver getName]"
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
