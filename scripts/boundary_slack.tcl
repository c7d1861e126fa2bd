# Slack across each partition pin, at the top alone or flat, in one mode and corner
#
# The top alone is timed on the sign-off's database of the top, with the
# partitions as their timing views; flat timing links the partitions'
# netlists and parasitics into the top, as the flat check does. Setup is read
# at the slow corner and hold at the fast one. For each pin of each partition
# instance the result file gets the worst slack of the paths across it:
# instance pin, direction, slack in ps, and the endpoint of the worst path
# (the view's own pin where the top's path ends at a partition input). A pin that no constrained path
# crosses gets no line, and a mode that holds the partitions off can leave
# the file empty; the comparison judges that.

set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]
set view $::env(VIEW)
set delay [expr {$corner eq "fast" ? "min" : "max"}]

proc fail {text} {
    puts "boundary: FAIL $text"
    exit 1
}

if {$view eq "flat"} {
    source scripts/flat_design.tcl
} else {
    foreach {role file} [list "top database" $::env(TOP_DB) "top parasitics" $::env(TOP_SPEF) \
            "constraints" $mode_sdc "partition view" $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib] {
        if {$file eq "" || ![file readable $file]} {
            fail "no $role at '$file'"
        }
        puts "boundary: $role $file"
    }
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_liberty $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib
    read_db $::env(TOP_DB)
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    # As sign-off does, macros with a typical view alone get the wider derate
    set macro_cells [get_lib_cells [lmap macro $::env(MACROS) {format "*/%s" $macro}]]
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# The top alone records the registers that its ports count from, which flat
# timing then takes, so that both count a port's budget from the same clock
# arrival
if {$view ne "flat"} {
    set reference [open $::env(PORT_REFERENCE) w]
    foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
        set option [at_mean_arrival $clock]
        set at [lsearch -exact $option -reference_pin]
        if {$at >= 0} {
            puts $reference [list $clock [get_full_name [lindex $option $at+1]]]
        }
    }
    close $reference
}

set partitions [get_cells -filter "ref_name == vpmc_part"]
if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions in the top, where 4 were expected"
}

# Worst slack of the paths across a pin, or the empty string where none is
# constrained. Each is read from the worst path that the timer reports, which
# counts the clock's common path as sign-off's report does.
proc worst_across {pin delay option} {
    set paths [find_timing_paths $option $pin -path_delay $delay]
    if {![llength $paths]} {
        return ""
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return [list $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

set out [open $::env(RESULT) w]
set count 0
foreach partition $partitions {
    set name [get_full_name $partition]
    foreach pin [get_pins -of_objects $partition] {
        set direction [get_property $pin direction]
        set port [string range [get_full_name $pin] [string length $name/] end]
        if {$port in {clk VDD VSS}} {
            continue
        }
        # A view's input is the end of the top's paths, where its check stands
        set option [expr {$view ne "flat" && $direction eq "input" ? "-to" : "-through"}]
        set worst [worst_across $pin $delay $option]
        if {$worst eq ""} {
            continue
        }
        lassign $worst slack end
        puts $out [list $name/$port $direction [format %.2f $slack] $end]
        incr count
    }
}
close $out
puts "boundary: $view $mode $corner: $count partition pins with constrained $delay paths"
