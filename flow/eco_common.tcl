# Procedures that both passes of the ECO share

set dbu [$block getDbUnitsPerMicron]

# The change report, one line a change: kind, instance, cell, details
proc open_changes {file} {
    global changes
    set changes [open $file w]
    puts $changes "# ECO changes to the released top, one line each: kind, instance, cell, details"
}

# Nets whose pins changed or moved, which are routed again
set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL" && $net ne ""} {
        dict set touched_nets [$net getName] 1
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Lock every cell in place, keeping each one's own status for later
proc lock_released {} {
    global block released_status
    set released_status [dict create]
    foreach inst [$block getInsts] {
        dict set released_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

# Hold padding, up to the ECO's target at the fast corner
# Each path under the target gets a delay cell in front of the pin nearest its
# end that has setup room for it: the endpoint itself where the path is the
# only one there, further back where the endpoint serves a path that is late.
# A cell that falls short is swapped for a slower flavour, then another cell
# goes in series, up to eco_hold_depth. Returns the new cells.
proc hold_ends {} {
    global eco_hold_target eco_setup_floor eco_hold_setup_room
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_target] {
        set end [get_property $path endpoint]
        set chosen $end
        set points [get_property $path points]
        for {set at [expr {[llength $points] - 1}]} {$at >= 0} {incr at -1} {
            set pin [get_property [lindex $points $at] pin]
            if {[get_property $pin direction] ne "input" || [lindex [sta::sta_to_db_pin $pin] 0] in {NULL {}}} {
                continue
            }
            if {[get_property $pin slack_max] >= $eco_setup_floor + $eco_hold_setup_room} {
                set chosen $pin
                break
            }
        }
        lappend ends [list $end [get_property $path slack] $chosen]
    }
    return $ends
}

proc pad_hold {} {
    global block dbu changes eco_hold_target eco_hold_cells eco_hold_depth eco_setup_floor
    set hold_cells {}
    for {set round 1} {$round <= 2 * [llength $eco_hold_cells] * $eco_hold_depth} {incr round} {
        set ends [hold_ends]
        puts "eco: hold round $round, [llength $ends] endpoints under $eco_hold_target ps"
        if {![llength $ends]} {
            break
        }
        foreach end $ends {
            lassign $end endpoint slack pin
            set load [lindex [sta::sta_to_db_pin $pin] 0]
            if {$load in {NULL {}}} {
                error "eco: hold endpoint [get_full_name $endpoint] under the target has no cell pin to pad"
            }
            set where "hold [format %.2f $slack] ps at [get_full_name $endpoint], before [get_full_name $pin]"
            set net [$load getNet]
            set driver [driver_of $net]
            set depth 0
            set chain $driver
            while {$chain ne "" && [string match eco_hold_* [$chain getName]]} {
                incr depth
                set chain [driver_of [[$chain findITerm A] getNet]]
            }
            if {$driver ne "" && [string match eco_hold_* [$driver getName]]} {
                set at [lsearch -exact $eco_hold_cells [[$driver getMaster] getName]]
                if {$at >= 0 && $at < [llength $eco_hold_cells] - 1} {
                    set slower [lindex $eco_hold_cells [expr {$at + 1}]]
                    $driver swapMaster [[ord::get_db] findMaster $slower]
                    puts $changes [list resized [$driver getName] $slower $where]
                    continue
                }
                if {$depth >= $eco_hold_depth} {
                    continue
                }
            }
            lassign [[$load getInst] getLocation] x y
            set cell [insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold -net_name eco_hold_net]
            set inst [sta::sta_to_db_inst $cell]
            lappend hold_cells $inst
            touch $net
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            puts $changes [list added [$inst getName] [[$inst getMaster] getName] $where]
        }
    }
    set left [hold_ends]
    if {[llength $left]} {
        foreach end $left {
            puts "eco: hold still [format %.2f [lindex $end 1]] ps at [get_full_name [lindex $end 0]]"
        }
        error "eco: [llength $left] endpoints stay under the hold target of $eco_hold_target ps"
    }
    puts "eco: [llength $hold_cells] hold cells put in"

    # Setup must keep its floor everywhere
    set floor_misses 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_setup_floor] {
        puts "eco: setup [format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
        incr floor_misses
    }
    if {$floor_misses} {
        report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
        error "eco: $floor_misses endpoints under the setup floor of $eco_setup_floor ps"
    }
    return $hold_cells
}

# Legalize the new cells around the locked ones, give these their own status
# back, route every touched net again from scratch in the global router's
# incremental session, fill the rows again and join the new cells to the
# supplies
proc place_and_route_changes {new_cells congestion_report} {
    global block released_status touched_nets changes fill_cells
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released_status $name]} {
            $inst setPlacementStatus [dict get $released_status $name]
        }
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    set rerouted 0
    foreach name [lsort [dict keys $touched_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $changes [list rerouted $name]
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $congestion_report
    puts "eco: $rerouted nets to route again"
    filler_placement $fill_cells
    global_connect
    check_placement
}
