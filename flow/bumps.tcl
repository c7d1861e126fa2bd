# Bump feed points of the top's rails

# Check that every pad of the settings' bump array lies on the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$bump_pad / 2}]
foreach bump $bumps {
    lassign $bump net_name x y
    if {$x - $half_pad < 0 || $y - $half_pad < 0 || $x + $half_pad > $die_width || $y + $half_pad > $die_height} {
        error [format "bumps: the pad of the %s bump at %.3f %.3f lies off the %.3f x %.3f um die" \
            $net_name $x $y $die_width $die_height]
    }
}

# Take the top-layer straps of each rail
set layer [[ord::get_db_tech] findLayer $bump_layer]
set straps [dict create]
foreach net_name [lsort -unique [lmap bump $bumps {lindex $bump 0}]] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Feed each bump at four points along every strap of its rail under its pad
set half_pad_dbu [expr {round($half_pad * $dbu)}]
set points [dict create]
foreach bump $bumps {
    lassign $bump net_name x y
    set centre_x [expr {round($x * $dbu)}]
    set centre_y [expr {round($y * $dbu)}]
    set found {}
    foreach strap [dict get $straps $net_name] {
        lassign $strap left bottom right top
        if {$left < $centre_x - $half_pad_dbu || $right > $centre_x + $half_pad_dbu} {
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
        error [format "bumps: no %s strap on %s under the bump at %.3f %.3f" $net_name $bump_layer $x $y]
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
