# Clock tree

source flow/load.tcl
source flow/measure.tcl
source flow/clock_window.tcl

# Price clock wires on M5, where the tree is routed
# The platform's clock value stands for a thin layer at 51 ohm/um, against
# 19 on M5, and would make the tree too deep.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the partitions' clock branch before the tree
# One buffer at the centre of the four partition clk pins drives one buffer at
# the centre of the northern pair and one at the centre of the southern pair.
# The three are held, so the builder balances the rest of the tree to them and
# never splits the pins between clusters of its own, which left them up to
# 28 ps apart. A single buffer at the centre would reach the pins with about
# 100 ps of slew, five times that at which the partitions' window is measured.
if {[info exists partition_clock_cell]} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $part_master"] -filter "name == clk"]
    set centre [pin_centre $pins]
    set branch {}
    foreach side {north south} {
        set pair {}
        foreach pin $pins {
            if {([lindex [pin_centre [list $pin]] 1] > [lindex $centre 1]) == ($side eq "north")} {
                lappend pair $pin
            }
        }
        lappend branch [insert_buffer -load_pins $pair -buffer_cell $partition_pair_cell \
            -location [pin_centre $pair] -buffer_name partition_clock_$side -net_name partition_clock_$side]
    }
    lappend branch [insert_buffer -load_pins [get_pins -of_objects $branch -filter "direction == input"] \
        -buffer_cell $partition_clock_cell -location $centre -buffer_name partition_clock -net_name partition_clock]

    # Legalize the branch and hold it in place
    detailed_placement
    foreach cell $branch {
        set inst [$block findInst [get_full_name $cell]]
        $inst setPlacementStatus FIRM
        set_dont_touch $cell
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set box [$inst getBBox]
        puts [format "clock window: %s placed at %.1f %.1f" [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    }
}

# Build one tree for registers, clock gates and SRAMs
# The register files stay on the net: the builder balances them with the
# registers, where hanging them on a branch afterwards clocked them 50 to
# 90 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Centre the top's registers in the partitions' window by the size of the
# branch's root
# The root is released for the legalization below, since its new size can
# be wider than the old one.
if {[info exists partition_clock_cell]} {
    set root [partition_clock_driver]
    centre_partition_window $root $partition_clock_buffers -placement
    $root setPlacementStatus PLACED

    # Give the branch the routing rule of the net that feeds it
    # The builder rules the nets into the partitions itself, but leaves held
    # nets alone.
    set rule [[[$root findITerm A] getNet] getNonDefaultRule]
    if {$rule ne "NULL"} {
        foreach net [get_nets -of_objects [get_pins -of_objects $branch -filter "direction == output"]] {
            assign_ndr -ndr [$rule getName] -net [get_full_name $net]
        }
    }
}

# Legalize the tree's cells
detailed_placement
check_placement
if {[info exists partition_clock_cell]} {
    $root setPlacementStatus FIRM
}

# Report the tree at each corner
estimate_parasitics -placement
foreach each $corners {
    report_clock_latency -corner $each
    report_clock_skew -corner $each
}
report_clock_tree $corners

write_db $::env(OUTPUT_DB)
