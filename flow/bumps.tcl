# Bump feed points of the top's rails

# Find the spine and the partitions' columns
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set part_width 0.0
set spine_left 0.0
set spine_right $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} {
        continue
    }
    set box [$inst getBBox]
    set part_width [expr {[$box dx] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
    }
}

# Centre a row of bumps at the pitch over a span
proc bump_row {low high pitch} {
    set count [expr {int(floor(($high - $low) / $pitch + 1e-6))}]
    set first [expr {$low + ($high - $low - $count * $pitch) / 2}]
    set row {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend row [expr {$first + $index * $pitch}]
    }
    return $row
}

# Place each rail's bumps on its own lattice
# VDDP and VSS share the rows over the partitions, VSS half a pitch nearer the
# spine than VDDP, and VDD runs down the spine in the rows between them. The
# first column stands just inside the die edge, so that all three columns of
# both rails lie over a partition; centred, the last VSS column fell into the
# spine and the partitions' ground dropped a third more than their rail.
set full_rows [bump_row 0.0 $die_height $bump_pitch]
set half [expr {$bump_pitch / 2}]
set half_rows [bump_row $half [expr {$die_height - $half}] $bump_pitch]
set first_column [expr {$bump_pad / 2 + $bump_edge_clearance}]
set columns [expr {int(floor(($part_width - $first_column - $half) / $bump_pitch)) + 1}]
set bumps {}
foreach y $full_rows {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_column + $column * $bump_pitch}]
        lappend bumps VDDP $x $y VDDP [expr {$die_width - $x}] $y
        lappend bumps VSS [expr {$x + $half}] $y VSS [expr {$die_width - $x - $half}] $y
    }
}
foreach y $half_rows {
    lappend bumps VDD [expr {($spine_left + $spine_right) / 2}] $y
}

# Take the top-layer straps of each rail under each bump's pad
set layer [[ord::get_db_tech] findLayer $bump_layer]
set straps [dict create]
foreach net_name {VDD VDDP VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set half_pad [expr {round($bump_pad / 2 * $dbu)}]
set points [dict create]
foreach {net_name x y} $bumps {
    set centre_x [expr {round($x * $dbu)}]
    set centre_y [expr {round($y * $dbu)}]
    set found {}
    foreach strap [dict get $straps $net_name] {
        lassign $strap left bottom right top
        if {$right < $centre_x - $half_pad || $left > $centre_x + $half_pad} {
            continue
        }
        set strap_x [expr {($left + $right) / 2 / double($dbu)}]
        foreach offset $bump_feed_offsets {
            set point_y [expr {$centre_y + round($offset * $dbu)}]
            if {$point_y >= $bottom && $point_y <= $top} {
                lappend found [format {["%s", %.3f, %.3f]} $bump_layer $strap_x [expr {$point_y / double($dbu)}]]
            }
        }
    }
    if {![llength $found]} {
        error [format "bumps: no %s strap on %s under the bump at %.2f %.2f" $net_name $bump_layer $x $y]
    }
    dict lappend points $net_name [join $found {, }]
}

# Write the feed points for the sign-off configuration
set sources [open $level_dir/final/power_sources.toml w]
dict for {net_name list} $points {
    puts $sources "sources.$net_name = \["
    puts $sources "    [join $list ",\n    "],"
    puts $sources "\]"
    puts "bumps: $net_name fed under [llength $list] bumps"
}
close $sources
