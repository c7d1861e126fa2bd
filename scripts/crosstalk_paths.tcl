# Paths under the crosstalk bound

# Write each end within SLACK_LIMIT of missing the bound, flat, with the
# delay of every net on its worst path counted once and under the bound:
#   end LEVEL CHECK MODE SLACK_ONCE SLACK_BOUND STARTPOINT ENDPOINT
#   stage ENDPOINT NET DRIVER_CELL DELAY_ONCE DELAY_BOUND

# The constraints are read on the sign-off's parasitics, coupling counted once,
# as in the bound's own session: the register that the top's port budgets
# count from is chosen by its clock arrival then.
set bound_factor [expr {$::env(CORNER) eq "fast" ? 0 : 2}]
set ::env(COUPLING_FACTOR) 1
source scripts/flat_design.tcl
read_flat_parasitics $bound_factor
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set mode [file rootname [file tail $::env(MODE_SDC)]]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

proc level_of {name} {
    expr {[regexp {^u_part\d+/} $name] ? "partition" : "top"}
}

# Delay of a net at its driver's output: the worst arc into the driver and
# the worst wire from it, on the side that the corner checks
proc stage_delay {pin delay} {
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
    expr {$worst_cell + $worst_wire}
}

# Endpoints under the limit, and the driver pins on their worst paths
set ends {}
set drivers [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set stages {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        lappend stages [list $name [get_full_name $net] [get_property [get_cells -of_objects $pin] ref_name]]
        dict set drivers $name [stage_delay $pin $delay]
    }
    lappend ends [list [level_of $end] $slack [get_full_name [get_property $path startpoint]] $end $stages]
}
puts "crosstalk: $mode $corner [llength $ends] $check ends under $limit ps with coupling counted $bound_factor times"

# The same nets and ends with the coupling counted once
read_flat_parasitics 1
set once [dict create]
dict for {name value} $drivers {
    dict set once $name [stage_delay [get_pins $name] $delay]
}

set out [open $::env(RESULT) w]
foreach entry $ends {
    lassign $entry level slack start end stages
    set pin [get_pins -quiet $end]
    if {![llength $pin]} {
        set pin [get_ports $end]
    }
    set slack_once [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    puts $out [list end $level $check $mode [format %.2f $slack_once] [format %.2f $slack] $start $end]
    foreach stage $stages {
        lassign $stage name net cell
        puts $out [list stage $end $net $cell [format %.2f [dict get $once $name]] [format %.2f [dict get $drivers $name]]]
    }
}
close $out
puts "crosstalk: paths in $::env(RESULT)"
