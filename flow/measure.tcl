# Measurements for the stage reports

# Clock pins of every register, and of the macros of the given masters
proc clock_sink_pins {masters} {
    set pins [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Early and late rising arrival of a clock pin at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Clock pins of the remap copies and of the registers at both ends of the loop
# through them: those that capture their read data and those that launch
# their writes
proc remap_loop_pins {remap_master} {
    set copies [get_cells -hierarchical -filter "ref_name == $remap_master"]
    set cells [dict create]
    foreach cell $copies {
        dict set cells [get_full_name $cell] $cell
    }
    foreach end [find_timing_paths -from [get_pins -of_objects $copies -filter "direction == output"] \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $end endpoint]]
        dict set cells [get_full_name $cell] $cell
    }
    set queue [get_pins -of_objects $copies -filter "direction == input && name =~ w*"]
    set seen [dict create]
    while {[llength $queue]} {
        set pin [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $seen $name] || [sta::is_clock $driver]} {
                continue
            }
            dict set seen $name 1
            if {[get_property $cell is_sequential]} {
                dict set cells $name $cell
            } else {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
    }
    set pins {}
    dict for {name cell} $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Spread of the clock arrival over some clock pins, without derates
# The derates are symmetric, so the middle of the early and late arrivals is
# the arrival without them.
proc report_clock_spread {name pins corners} {
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            lassign [clock_arrival $pin $corner] early late
            lappend times [list [expr {($early + $late) / 2}] [get_full_name $pin] $late]
        }
        set times [lsort -real -index 0 $times]
        set first [lindex $times 0]
        set last [lindex $times end]
        set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
        puts [format "clock %s at %s: %d pins, %.1f to %.1f ps (spread %.1f), latest with the late derate %.1f ps" \
            $name $corner [llength $pins] [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] $latest]
        puts "  earliest [lindex $first 1], latest [lindex $last 1]"
    }
}

# Worst setup and hold paths at each corner, and the totals over all corners
proc report_corner_slack {corners} {
    foreach corner $corners {
        puts "slack at the $corner corner"
        report_checks -path_delay max -scenes $corner -format end -group_path_count 5
        report_checks -path_delay min -scenes $corner -format end -group_path_count 5
    }
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# Clock tree figures of the level
# The partition reports its sinks and the remap loop; the top reports its own
# registers and SRAMs apart from the partitions' clk pins, whose registers
# come later by the partitions' own insertion.
proc report_clock_tree {corners} {
    global level remap_master part_master sram_master
    if {$level eq "vpmc_part"} {
        set macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros [[$inst getMaster] getName]
            }
        }
        report_clock_spread tree [clock_sink_pins [lsort -unique $macros]] $corners
        report_clock_spread remap_loop [remap_loop_pins $remap_master] $corners
    } else {
        report_clock_spread tree [clock_sink_pins [list $sram_master]] $corners
        report_clock_spread partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $part_master"] -filter "name == clk"] $corners
    }
}
