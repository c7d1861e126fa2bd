# Crosstalk ECO round

source flow/load.tcl
source flow/measure.tcl
source flow/si_settings.tcl

set round $::env(SI_ROUND)
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports
file mkdir $reports
set changes [open $reports/si_changes_$round.txt w]
puts $changes "# Crosstalk ECO, round $round: kind, instance, cell, details"

proc si_read_parasitics {spef} {
    global si_setup_coupling si_hold_coupling
    read_spef -corner slow -coupling_reduction_factor $si_setup_coupling $spef
    read_spef -corner fast -coupling_reduction_factor $si_hold_coupling $spef
}

# Report slack against the targets
proc si_worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "si: no constrained $delay path"
    }
    get_property [lindex $paths 0] slack
}
proc si_is_port_start {path} {
    get_property [get_property $path startpoint] is_port
}
proc si_is_block_end {path} {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        return 0
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    expr {$master ne "NULL" && [$master isBlock]}
}
proc si_is_port_end {path} {
    get_property [get_property $path endpoint] is_port
}
proc si_setup_ends {} {
    global si_setup_target si_setup_block_target si_setup_port_target
    set limit [expr {max($si_setup_target, $si_setup_block_target, $si_setup_port_target)}]
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
        if {[si_is_port_end $path]} {
            set target $si_setup_port_target
        } elseif {[si_is_block_end $path]} {
            set target $si_setup_block_target
        } else {
            set target $si_setup_target
        }
        if {[get_property $path slack] < $target} {
            lappend ends $path
        }
    }
    return $ends
}
proc si_hold_ends {} {
    global si_hold_target si_hold_port_target
    set limit [expr {max($si_hold_target, $si_hold_port_target)}]
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
        set target [expr {[si_is_port_start $path] ? $si_hold_port_target : $si_hold_target}]
        if {[get_property $path slack] < $target} {
            lappend ends $path
        }
    }
    return $ends
}
proc si_summary {label} {
    set setup [si_worst max]
    set hold [si_worst min]
    puts [format "si: %s setup %.2f ps (%d ends under target), hold %.2f ps (%d ends under target)" \
        $label $setup [llength [si_setup_ends]] $hold [llength [si_hold_ends]]]
    list $setup $hold
}

# Read the round's parasitics
# The constraints are read again with the coupling counted once, as sign-off
# reads them, because the top's port budgets count from the register nearest
# the mean clock arrival, which the first reading chose on no wires at all.
set start_spef $::env(SI_SPEF)
foreach each $corners {
    read_spef -corner $each $start_spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
si_read_parasitics $start_spef
puts "si: round $round on $start_spef, coupling counted $si_setup_coupling times for setup and $si_hold_coupling times for hold"
lassign [si_summary "round $round before"] setup_before hold_before

# Stop where every end meets its target
proc si_result {text} {
    global level_dir round
    puts $text
    set out [open $level_dir/si_$round.result w]
    puts $out $text
    close $out
}
if {![llength [si_setup_ends]] && ![llength [si_hold_ends]]} {
    close $changes
    si_result [format "si: round %s setup %.2f hold %.2f, every end on its target, CONVERGED" $round $setup_before $hold_before]
    exit
}
if {[info exists ::env(SI_CHECK_ONLY)] && $::env(SI_CHECK_ONLY)} {
    close $changes
    si_result [format "si: round %s setup %.2f hold %.2f, %d setup and %d hold ends under target after the last round, OPEN" \
        $round $setup_before $hold_before [llength [si_setup_ends]] [llength [si_hold_ends]]]
    exit
}

# Hold the clock tree, registers, clock gates, macros, taps and fill
set held_masters {DFF* SDF* ICG* DHL* DLL* ASYNC* TAPCELL* FILLER* DECAP*}
proc si_held {inst} {
    global held_masters
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 1
    }
    foreach pattern $held_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set held_insts {}
set start_master [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && [si_held $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "si: [llength $held_insts] cells and [llength $held_nets] clock and supply nets held"

# Lock the held cells in place, so that a larger size beside one cannot push it
# aside; the legalization below restores every cell's own status
foreach inst $held_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

remove_fillers
global_route -start_incremental

# Collect the nets to route again
set touched_nets [dict create]
proc si_touch {net} {
    global touched_nets
    if {$net ne "NULL" && $net ne ""} {
        dict set touched_nets [$net getName] 1
    }
}

# Upsize weak drivers of long nets on late paths
proc si_strength {name} {
    if {![regexp {x(p?)(\d+)(p(\d+))?f?_ASAP7} $name -> frac whole - part]} {
        return -1
    }
    if {$frac eq "p"} {
        return [expr {double("0.$whole")}]
    }
    expr {$part eq "" ? double($whole) : double("$whole.$part")}
}
proc si_family {name} {
    if {![regexp {^(.*)x(p?\d+(p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base - - - flavour]} {
        return {}
    }
    list $base $flavour
}
proc si_larger {name} {
    global dont_use_patterns
    lassign [si_family $name] base flavour
    if {$base eq ""} {
        return {}
    }
    set own [si_strength $name]
    set found {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
        set other [get_name $cell]
        if {[si_family $other] ne [list $base $flavour] || [si_strength $other] <= $own} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_patterns {
            if {[string match $pattern $other]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend found [list [si_strength $other] $other]
        }
    }
    lmap pair [lsort -unique -real -index 0 $found] { lindex $pair 1 }
}
set dont_use_patterns $::env(PNR_DONT_USE)

proc si_weak {name} {
    global si_weak_drive si_weak_drive_buffer
    set strength [si_strength $name]
    if {$strength < 0} {
        return 0
    }
    set limit [expr {[regexp {^(BUF|INV)} $name] ? $si_weak_drive_buffer : $si_weak_drive}]
    expr {$strength <= $limit}
}

proc si_endpoint_slack {pin} {
    get_property $pin slack_max
}

set resized [dict create]
proc si_long_nets {} {
    global block dbu si_long_net_length changes resized
    set tried [dict create]
    set upsized 0
    foreach path [si_setup_ends] {
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                continue
            }
            set length [expr {double([[$net getWire] getLength]) / $dbu}]
            set master [[$inst getMaster] getName]
            if {$length < $si_long_net_length || ![si_weak $master]} {
                continue
            }
            # Keep the better of the next two sizes
            set before [si_endpoint_slack $endpoint]
            set best $master
            set best_slack $before
            foreach larger [lrange [si_larger $master] 0 1] {
                replace_cell $cell $larger
                set slack [si_endpoint_slack $endpoint]
                if {$slack > $best_slack + 0.5} {
                    set best $larger
                    set best_slack $slack
                }
            }
            replace_cell $cell $best
            if {$best ne $master} {
                dict set resized $name 1
                incr upsized
                puts $changes [list resized $name $best [format "long net %s of %.1f um, from %s, end %s %.2f to %.2f ps" \
                    [$net getName] $length $master [get_full_name $endpoint] $before $best_slack]]
            }
        }
    }
    return $upsized
}
set long_upsized [si_long_nets]
puts "si: $long_upsized weak drivers of long nets upsized"
si_summary "after the long nets"

# Repair the rest of setup by sizes and buffers
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
}
set si_repair_options {}
if {[info exists ::env(SI_PNR_SETTINGS)] && $::env(SI_PNR_SETTINGS) ne ""} {
    source $::env(SI_PNR_SETTINGS)
}
if {[llength [si_setup_ends]]} {
    repair_timing -setup -setup_margin [expr {max($si_setup_target, $si_setup_block_target, $si_setup_port_target)}] -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp {*}$si_repair_options
}
set setup_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name]} {
        puts $changes [list added $name [[$inst getMaster] getName] "setup repair"]
        incr setup_buffers
    } elseif {[[$inst getMaster] getName] ne [dict get $names_before $name]} {
        dict set resized $name 1
        puts $changes [list resized $name [[$inst getMaster] getName] "setup repair, from [dict get $names_before $name]"]
    }
}
foreach name [dict keys $names_before] {
    if {[$block findInst $name] eq "NULL"} {
        error "si: setup repair removed $name"
    }
}
puts "si: setup repair added $setup_buffers buffers"
si_summary "after setup repair"

# Release the held cells for hold buffers before their pins
foreach inst $held_insts {
    $inst setDoNotTouch 0
}

# Pad hold at the pin nearest each end with setup room
# Where no pin has the full room, the pin with the most setup slack takes the
# buffer if that covers one, or else the end is left and listed, because
# padding it would break setup.
proc si_pad_pin {path} {
    global si_setup_target si_hold_setup_room si_hold_buffer_room
    set best {}
    set best_slack -1e9
    set points [get_property $path points]
    for {set at [expr {[llength $points] - 1}]} {$at >= 0} {incr at -1} {
        set pin [get_property [lindex $points $at] pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack >= $si_setup_target + $si_hold_setup_room} {
            return $pin
        }
        if {$slack > $best_slack} {
            set best $pin
            set best_slack $slack
        }
    }
    if {$best ne "" && $best_slack >= $si_setup_target + $si_hold_buffer_room} {
        return $best
    }
    return {}
}
set hold_cells {}
for {set pass 1} {$pass <= $si_hold_depth} {incr pass} {
    set ends [si_hold_ends]
    puts "si: hold pass $pass, [llength $ends] ends under target"
    if {![llength $ends]} {
        break
    }
    set padded 0
    foreach path $ends {
        set pin [si_pad_pin $path]
        if {$pin eq ""} {
            puts [format "si: hold %.2f ps at %s left: no pin on its path has setup room for a buffer" \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            continue
        }
        incr padded
        set load [lindex [sta::sta_to_db_pin $pin] 0]
        if {$load in {NULL {}}} {
            puts "si: hold end [get_full_name [get_property $path endpoint]] has no cell pin to pad"
            continue
        }
        set net [$load getNet]
        lassign [[$load getInst] getLocation] x y
        set cell [insert_buffer -buffer_cell [lindex $si_hold_cells 0] -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name si_hold -net_name si_hold_net]
        set inst [sta::sta_to_db_inst $cell]
        lappend hold_cells $inst
        si_touch $net
        puts $changes [list added [$inst getName] [[$inst getMaster] getName] \
            [format "hold %.2f ps at %s, before %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name $pin]]]
    }
    if {!$padded} {
        break
    }
}
puts "si: [llength $hold_cells] hold buffers put in"
si_summary "after hold padding"

# Stop where no move is left
if {![dict size $resized] && !$setup_buffers && ![llength $hold_cells]} {
    close $changes
    si_result [format "si: round %s setup %.2f hold %.2f, %d setup and %d hold ends under target and no move left, OPEN" \
        $round $setup_before $hold_before [llength [si_setup_ends]] [llength [si_hold_ends]]]
    exit
}

# Legalize new and resized cells around locked ones
set movable [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name] || [dict exists $resized $name]} {
        dict set movable $name 1
        $inst setPlacementStatus PLACED
    } else {
        $inst setPlacementStatus LOCKED
    }
}
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
        if {[$inst getLocation] ne [dict get $locations $name]} {
            incr moved
            puts $changes [list moved $name [[$inst getMaster] getName] "by legalization"]
        }
    }
    if {[dict exists $movable $name]} {
        foreach iterm [$inst getITerms] {
            si_touch [$iterm getNet]
        }
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Route the touched nets again
set rerouted 0
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $changes [list rerouted $name]
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/si_congestion_$round.rpt
filler_placement $fill_cells
global_connect
check_placement
puts "si: $moved released cells moved, $rerouted nets to route again"
detailed_route -output_drc $reports/si_route_drc_$round.rpt -verbose 1
close $changes

# Write the round for the next extraction
si_result [format "si: round %s setup %.2f hold %.2f before, long-net drivers upsized %d, cells resized %d, setup buffers %d, hold buffers %d, moved %d, rerouted %d, EDITED" \
    $round $setup_before $hold_before $long_upsized [dict size $resized] $setup_buffers [llength $hold_cells] $moved $rerouted]
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
