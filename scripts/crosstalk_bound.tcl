# Crosstalk bound of the flat top with its partitions, in one mode and corner
#
# The extraction's coupling capacitances count as ground in timing, times a
# factor. Sign-off counts them once. The bound counts them twice for setup at
# the slow corner, as if every aggressor switched against its victim, and not
# at all for hold at the fast one, as if every aggressor switched with it.
# The session times the flat design both ways and writes, for each level
# (the partitions' endpoints and the top's), the worst slack with the
# coupling counted once and under the bound, and the worst path under the
# bound. With NET_DELAYS it also writes the delay of every net, driver and
# wire, both ways, for the table of the nets that move most.
#
# Result lines:
#   slack LEVEL ORDINARY BOUND STARTPOINT ENDPOINT
#   net NAME DRIVER_CELL ORDINARY BOUND       (with NET_DELAYS)

set bound_factor [expr {$::env(CORNER) eq "fast" ? 0 : 2}]
set ::env(COUPLING_FACTOR) 1
source scripts/flat_design.tcl
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set mode [file rootname [file tail $::env(MODE_SDC)]]

proc level_of {name} {
    expr {[regexp {^u_part\d+/} $name] ? "partition" : "top"}
}

# Worst path of each level's endpoints, from the worst endpoints of every
# path group
proc worst_by_level {delay} {
    set found [dict create]
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        set end [get_full_name [get_property $path endpoint]]
        set level [level_of $end]
        if {![dict exists $found $level] || $slack < [lindex [dict get $found $level] 0]} {
            dict set found $level [list $slack [get_full_name [get_property $path startpoint]] $end]
        }
    }
    if {![dict size $found]} {
        error "crosstalk: no constrained $delay path in the design"
    }
    return $found
}

# Delay of each net at its drivers' outputs: the worst arc into the driver
# and the worst wire from it, on the side that the corner checks
proc net_delays {delay} {
    set result [dict create]
    foreach pin [get_pins -hierarchical -quiet * -filter "direction == output"] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set worst_cell 0.0
        foreach edge [get_timing_edges -to $pin] {
            foreach side {rise fall} {
                set value [get_property $edge delay_${delay}_$side]
                if {[string is double -strict $value] && $value > $worst_cell} {
                    set worst_cell $value
                }
            }
        }
        set worst_wire 0.0
        foreach edge [get_timing_edges -from $pin] {
            foreach side {rise fall} {
                set value [get_property $edge delay_${delay}_$side]
                if {[string is double -strict $value] && $value > $worst_wire} {
                    set worst_wire $value
                }
            }
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        dict set result [get_full_name $net] [list [get_property [get_cells -of_objects $pin] ref_name] \
            [expr {$worst_cell + $worst_wire}]]
    }
    return $result
}

set want_nets [expr {[info exists ::env(NET_DELAYS)] && $::env(NET_DELAYS)}]
set ordinary [worst_by_level $delay]
if {$want_nets} {
    set ordinary_nets [net_delays $delay]
    puts "crosstalk: [dict size $ordinary_nets] nets timed with coupling counted once"
}

# The bound
read_flat_parasitics $bound_factor
puts "crosstalk: coupling counted $bound_factor times"
set bound [worst_by_level $delay]

set out [open $::env(RESULT) w]
# A level without constrained paths in this mode, such as the partitions in
# a mode that powers them off, gets 'none'; the table judges that
foreach level {partition top} {
    if {[dict exists $ordinary $level] != [dict exists $bound $level]} {
        error "crosstalk: the $level has constrained paths only one way"
    }
    if {![dict exists $bound $level]} {
        puts $out [list slack $level none none - -]
        puts "crosstalk: $mode $corner $level has no constrained $delay path"
        continue
    }
    lassign [dict get $ordinary $level] slack_once
    lassign [dict get $bound $level] slack_bound start end
    puts $out [list slack $level [format %.2f $slack_once] [format %.2f $slack_bound] $start $end]
    puts [format "crosstalk: %s %s %s worst %s %.2f ps, %.2f ps with coupling counted once" \
        $mode $corner $level [expr {$delay eq "max" ? "setup" : "hold"}] $slack_bound $slack_once]
}
if {$want_nets} {
    set bound_nets [net_delays $delay]
    dict for {net entry} $bound_nets {
        if {[dict exists $ordinary_nets $net]} {
            lassign $entry cell value
            puts $out [list net $net $cell [format %.3f [lindex [dict get $ordinary_nets $net] 1]] [format %.3f $value]]
        }
    }
}
close $out

# The worst paths under the bound, for the record
set paths [file rootname $::env(RESULT)].rpt
report_checks -path_delay $delay -group_path_count 3 -fields {slew capacitance} -digits 2 > $paths
puts "crosstalk: worst paths under the bound in $paths"
