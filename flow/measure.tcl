# Measurements for the stage reports

# Clock pins of the registers of one clock, and of the macros of the given masters
proc clock_sink_pins {clock masters} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend pins $pin
        }
    }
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

# Latest rising clock arrival at some pins at one corner
proc latest_arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        lappend times [list [lindex [clock_arrival $pin $corner] 1] [get_full_name $pin]]
    }
    lsort -real -index 0 $times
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

# Clock tree figures of the level, as the latest arrival at each sink
# The partition reports its sinks and the remap loop; the top reports its own
# registers and SRAMs apart from the partitions' clk pins, whose registers
# come later by the partitions' own insertion. The spreads are taken without
# derates, so this unsets them and must come last in a session.
proc report_clock_tree {corners} {
    global level remap_master part_master sram_master
    if {$level eq "vpmc_part"} {
        set macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros [[$inst getMaster] getName]
            }
        }
        set groups [list tree [clock_sink_pins clk [lsort -unique $macros]] \
            remap_loop [remap_loop_pins $remap_master]]
    } else {
        set groups [list tree [clock_sink_pins clk [list $sram_master]] \
            partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $part_master"] -filter "name == clk"] \
            apb_tree [clock_sink_pins pclk {}]]
    }
    set derated [dict create]
    foreach {name pins} $groups {
        foreach corner $corners {
            dict set derated $name $corner [lindex [latest_arrivals $pins $corner] end 0]
        }
    }
    unset_timing_derate
    foreach {name pins} $groups {
        foreach corner $corners {
            set times [latest_arrivals $pins $corner]
            lassign [lindex $times 0] first first_name
            lassign [lindex $times end] last last_name
            puts [format "clock %s at %s: %d pins, %.1f to %.1f ps without derates (spread %.1f), latest with the late derate %.1f ps" \
                $name $corner [llength $pins] $first $last [expr {$last - $first}] [dict get $derated $name $corner]]
            puts "  earliest $first_name, latest $last_name"
        }
    }
}
