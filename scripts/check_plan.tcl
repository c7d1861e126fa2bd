# Floorplan and scan plan check

# Hold one level's placed database and its flow settings to the targets of the
# specification: utilization, keep-outs, pin sides, macro orientation, channels,
# scan chains and routing layers. Every failure is printed, and any failure, or
# a database that lacks what a check reads, stops the script with an error.

if {![info exists ::plan_loaded]} {
    source flow/load.tcl
}

# The floorplan run reads the database after the scan flop swap, where the
# utilization target is measured; the placed run reads the legal placement.
set plan_stage $::env(PLAN_STAGE)
if {$plan_stage ni {floorplan placed}} {
    error "plan: PLAN_STAGE must be floorplan or placed, not $plan_stage"
}

set dbu [$block getDbUnitsPerMicron]
set failures {}
set passes {}
proc fail {text} {
    lappend ::failures $text
    puts "plan: FAIL $text"
}
proc pass {text} {
    lappend ::passes $text
    puts "plan: pass $text"
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# Targets of the specification
set targets(vpmc_part,utilization) 54.0
set targets(vpmc,utilization) 52.0
set utilization_tolerance 1.5
set keep_out_um 0.5
set channel_max_um 12.0
set targets(vpmc_part,top_layer) M6
set targets(vpmc,top_layer) M7
set targets(vpmc_part,chains) 4
set targets(vpmc,chains) 20
set pin_channel_um 2.0

# Settings of the flow
set setting [expr {$level eq "vpmc" ? $spine_utilization : $core_utilization}]
if {$setting * 100.0 != $targets($level,utilization)} {
    fail "flow setting of the utilization is $setting, the target is $targets($level,utilization)%"
}
if {$max_routing_layer ne $targets($level,top_layer)} {
    fail "flow setting max_routing_layer is $max_routing_layer, the target is $targets($level,top_layer)"
}
if {$level eq "vpmc"} {
    set chain_setting [expr {4 * $targets(vpmc_part,chains) + [llength $top_chain_ports]}]
    if {[llength $top_chain_clocks] != [llength $top_chain_ports]} {
        fail "flow settings give [llength $top_chain_clocks] clocks for [llength $top_chain_ports] top chains"
    }
} else {
    set chain_setting $scan_chains
}
if {$chain_setting != $targets($level,chains)} {
    fail "flow setting of the chain count is $chain_setting, the target is $targets($level,chains)"
}

# Sort instances
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
if {![llength $cells]} {
    error "plan: the database holds no standard cells"
}

# Utilization over the core, or over the spine between the partition columns
# for the top, where the partitions count as neither cells nor area
if {$level eq "vpmc"} {
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set spine_left [$core xMin]
    set spine_right [$core xMax]
    set macro_area 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        if {[[$macro getMaster] getName] ne "vpmc_part"} {
            set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
        } elseif {[$box xMax] <= $die_middle} {
            set spine_left [expr {max($spine_left, [$box xMax])}]
        } else {
            set spine_right [expr {min($spine_right, [$box xMin])}]
        }
    }
    set core_area [expr {[um [expr {$spine_right - $spine_left}]] * [um [$core dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, over %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {$plan_stage ne "floorplan"} {
    pass "placed $line"
} elseif {abs($utilization - $targets($level,utilization)) > $utilization_tolerance} {
    fail "$line, target $targets($level,utilization)% within $utilization_tolerance"
} else {
    pass $line
}

# Keep-outs: no cell within the keep-out of a macro
set intruders 0
foreach macro [expr {$plan_stage eq "placed" ? $macros : {}}] {
    set box [$macro getBBox]
    set margin [expr {round($keep_out_um * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$cell getName] lies within $keep_out_um um of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie within a keep-out"
} elseif {!$intruders && $plan_stage eq "placed"} {
    pass "no cell within $keep_out_um um of a macro"
}

# Pin sides
proc edge_of {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
if {$level eq "vpmc_part"} {
    set pin_sides {* east}
} else {
    set pin_sides {clk north tri_* north rast_* south * west}
}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set found [edge_of $bterm]
    if {$found ne $side} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "pin $name lies on the $found edge, not $side"
        }
    }
}
if {$misplaced > 5} {
    fail "[expr {$misplaced - 5}] more pins lie on a wrong edge"
} elseif {!$misplaced} {
    pass "$pin_count signal pins on their edges"
}

# Macro orientation, and an open channel in front of each pin edge
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    set master [[$macro getMaster] getName]
    if {$orient ni {R0 MY}} {
        fail "$name stands in $orient, not upright"
        continue
    }
    if {$master eq "vpmc_part"} {
        set die [$block getDieArea]
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set box [$macro getBBox]
        set wanted [expr {[$box xMax] <= $middle ? "R0" : "MY"}]
        if {$orient ne $wanted} {
            fail "$name stands in $orient, the plan puts $wanted on its side"
        }
        continue
    }

    # Kit SRAM pins lie on the west edge in R0, and so on the east edge in MY
    set box [$macro getBBox]
    set depth [expr {round($pin_channel_um * $dbu)}]
    if {$orient eq "R0"} {
        set x0 [expr {[$box xMin] - $depth}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $depth}]
    }
    set blocked {}
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend blocked [$other getName]
        }
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        fail "$name has its pins against the core edge"
    } elseif {[llength $blocked]} {
        fail "$name has its pins toward $blocked"
    } else {
        pass "$name stands $orient with a channel at its pins"
    }
}

# Channels between partitions in the top
if {$level eq "vpmc"} {
    set parts {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "vpmc_part"} {
            lappend parts $macro
        }
    }
    if {[llength $parts] != 4} {
        fail "the top holds [llength $parts] partitions, not 4"
    }
    foreach one $parts {
        foreach other $parts {
            if {[string compare [$one getName] [$other getName]] >= 0} {
                continue
            }
            set a [$one getBBox]
            set b [$other getBBox]
            set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$x_overlap > 0 && $y_overlap <= 0} {
                set gap [um [expr {-$y_overlap}]]
                if {$gap > $channel_max_um} {
                    fail [format "channel %s to %s is %.2f um" [$one getName] [$other getName] $gap]
                } else {
                    pass [format "channel %s to %s is %.2f um" [$one getName] [$other getName] $gap]
                }
            }
        }
    }
}

# Pins and supply pins within the routing layers
set top_layer [[ord::get_db_tech] findLayer $targets($level,top_layer)]
set top_level [$top_layer getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
if {$high_pins} {
    fail "$high_pins pin shapes lie above $targets($level,top_layer)"
} else {
    pass "every signal pin at or below $targets($level,top_layer)"
}

# Scan: every flop a scan flop, on one chain from its input port to its output port
set flops {}
set plain_flops 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
        lappend flops $cell
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops have no scan"
}

# One scan_in and one scan_out bit for each chain
foreach base {scan_in scan_out} {
    set bits 0
    foreach bterm [$block getBTerms] {
        if {[regexp "^$base\\\[\\d+\\\]\$" [$bterm getName]]} {
            incr bits
        }
    }
    if {$bits != $targets($level,chains)} {
        fail "$base has $bits bits, the target is $targets($level,chains) chains"
    }
}

# Chains that this level stitches itself
if {$level eq "vpmc_part"} {
    set chain_ports {}
    for {set chain 0} {$chain < $targets($level,chains)} {incr chain} {
        lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
} else {
    set chain_ports [lmap chain $top_chain_ports {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]
}

# Follow a chain from the net of its input port through SI and QN pins
# Repair may put buffers or inverters between two flops of a chain, so each
# step searches every net that such cells drive from the flop's output.
proc chain_step {net output_name} {
    set nets [list $net]
    set visited [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $output_name} {
                return end
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach pin [$inst getITerms] {
                    set driven [$pin getNet]
                    if {[$pin isOutputSignal] && $driven ne "NULL" && ![dict exists $visited [$driven getName]]} {
                        dict set visited [$driven getName] 1
                        lappend nets $driven
                    }
                }
            }
        }
    }
    return "NULL"
}
proc follow_chain {input_name output_name} {
    set bterm [$::block findBTerm $input_name]
    if {$bterm eq "NULL"} {
        error "plan: no port $input_name"
    }
    set net [$bterm getNet]
    set members {}
    set seen {}
    while {$net ne "NULL"} {
        set next [chain_step $net $output_name]
        if {$next eq "end"} {
            return $members
        }
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
            return -code error "chain from $input_name breaks after [llength $members] flops at net [$net getName]"
        }
        dict set seen [$next getName] 1
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return -code error "chain from $input_name ends on an unconnected output after [llength $members] flops"
}
set chained 0
set lengths {}
set chain_lengths [dict create]
set chain_ends [dict create]
foreach ports [expr {$plan_stage eq "placed" ? $chain_ports : {}}] {
    if {[catch {follow_chain {*}$ports} members]} {
        fail $members
        continue
    }
    incr chained [llength $members]
    lappend lengths [llength $members]
    dict set chain_lengths [lindex $ports 0] [llength $members]
    if {[llength $members]} {
        dict set chain_ends [lindex $ports 0] [lindex $members end]
    }
}
if {$plan_stage eq "placed" && [llength $lengths] == [llength $chain_ports]} {
    if {$chained != [llength $flops]} {
        fail "chains hold $chained of [llength $flops] scan flops"
    } else {
        pass "[llength $chain_ports] chains of [join $lengths {, }] flops hold every scan flop"
    }
}

# Logic value of a pin under the case analysis in force
proc logic_value {iterm} {
    sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]
}

# Whether the clock reaches a flop under the case analysis in force, through
# buffers, inverters and clock gates with an enable held high
proc clock_runs {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[$net getBTermCount]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL"} {
            return 0
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        if {[[$cell find_liberty_port [[$driver getMTerm] getName]] function] ne ""} {
            return 0
        }
        set clock_input NULL
        set enabled 0
        foreach iterm $inputs {
            if {[get_property [get_property [sta::db_to_sta_pin $iterm] liberty_port] is_clock]} {
                set clock_input $iterm
            } elseif {[logic_value $iterm] eq "1"} {
                set enabled 1
            }
        }
        if {!$enabled || $clock_input eq "NULL"} {
            return 0
        }
        set net [$clock_input getNet]
    }
    return 0
}

# Hold the reset ports, active low where the name ends in n, and return them
proc hold_reset {asserted} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        if {[regexp {(rst|reset)_?n$} $name]} {
            set_case_analysis [expr {$asserted ? 0 : 1}] [get_ports $name]
            lappend ports $name
        } elseif {[regexp {(rst|reset)$} $name]} {
            set_case_analysis [expr {$asserted ? 1 : 0}] [get_ports $name]
            lappend ports $name
        }
    }
    return $ports
}

# Clock the flops until no more settle, holding the QN of each flop whose D
# input is constant at the inverse, and return the settled flops with values
proc settle {flops} {
    set values [dict create]
    while {[llength $flops]} {
        set outputs {0 {} 1 {}}
        set pending {}
        foreach flop $flops {
            set value [logic_value [$flop findITerm D]]
            if {$value in {0 1} && [clock_runs $flop]} {
                dict set values $flop $value
                dict lappend outputs [expr {!$value}] [sta::db_to_sta_pin [$flop findITerm QN]]
            } else {
                lappend pending $flop
            }
        }
        if {[llength $pending] == [llength $flops]} {
            break
        }
        dict for {value pins} $outputs {
            if {[llength $pins]} {
                set_case_analysis $value $pins
            }
        }
        set flops $pending
    }
    return $values
}

# Chain ends
# A chain must end on a flop that reset defines, and never on the first stage
# of a synchronizer, so that its scan output is known from reset on in
# functional mode. The reset is read from the logic, because synthesis folds
# some synchronous resets into it. A flop counts when its D input is constant
# with the reset ports held asserted and its clock runs, and only flops that
# are constant with reset released too pass their value on.
if {[dict size $chain_ends]} {
    set reset_ports [hold_reset 0]
    set reset_tree [dict keys [settle $flops]]
    if {[llength $reset_tree]} {
        unset_case_analysis [lmap flop $reset_tree {sta::db_to_sta_pin [$flop findITerm QN]}]
    }
    hold_reset 1
    set reset_values [settle $reset_tree]
    set bad_ends 0
    if {![llength $reset_ports]} {
        fail "the level has no reset port"
        incr bad_ends
    }
    dict for {port end} $chain_ends {
        set name [$end getName]
        if {[string match *stage1* $name]} {
            fail "chain from $port ends on $name, the first stage of a synchronizer"
            incr bad_ends
        } elseif {![dict exists $reset_values $end] && !([logic_value [$end findITerm D]] in {0 1} && [clock_runs $end])} {
            fail "chain from $port ends on $name, whose value reset does not define"
            incr bad_ends
        }
    }
    if {!$bad_ends} {
        pass "[dict size $chain_ends] chains end on flops that reset from [join $reset_ports {, }] defines"
    }
}

# Partition chains pass through the top from port to port
# On the way out they cross the clamp cells, which test_mode opens.
proc reaches {net wanted} {
    set nets [list $net]
    set visited [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $wanted} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $wanted} {
                return 1
            }
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach pin [$inst getITerms] {
                set driven [$pin getNet]
                if {[$pin isOutputSignal] && $driven ne "NULL" && ![dict exists $visited [$driven getName]]} {
                    dict set visited [$driven getName] 1
                    lappend nets $driven
                }
            }
        }
    }
    return 0
}
if {$level eq "vpmc"} {
    set broken 0
    for {set part 0} {$part < 4} {incr part} {
        set inst [$block findInst u_part$part]
        if {$inst eq "NULL"} {
            fail "no instance u_part$part"
            continue
        }
        for {set chain 0} {$chain < 4} {incr chain} {
            set port [expr {4 * $part + $chain}]
            set input [$block findBTerm "scan_in\[$port\]"]
            if {$input eq "NULL" || ![reaches [$input getNet] "u_part$part/scan_in\[$chain\]"]} {
                fail "scan_in\[$port\] does not reach u_part$part/scan_in\[$chain\]"
                incr broken
            }
            set output [[$inst findITerm "scan_out\[$chain\]"] getNet]
            if {$output eq "NULL" || ![reaches $output "scan_out\[$port\]"]} {
                fail "u_part$part/scan_out\[$chain\] does not reach scan_out\[$port\]"
                incr broken
            }
        }
    }
    if {!$broken} {
        pass "16 partition chains pass from scan_in to scan_out"
    }
}

# No top chain longer than the longest partition chain, which sets the shift time
# The top holds the partitions as abstracts, so their chain lengths come from
# the partition's own stitch log.
if {$level eq "vpmc" && $plan_stage eq "placed"} {
    set stitch_log [file join [file dirname $level_dir] vpmc_part logs scan_stitch.log]
    set part_lengths [dict create]
    if {[file readable $stitch_log]} {
        set in [open $stitch_log]
        while {[gets $in line] >= 0} {
            if {[regexp {^scan stitch: scan_in\[(\d+)\] -> scan_out\[\d+\] through (\d+) flops} $line -> chain length]} {
                dict set part_lengths $chain $length
            }
        }
        close $in
    }
    if {[dict size $part_lengths] != $targets(vpmc_part,chains)} {
        fail "$stitch_log gives [dict size $part_lengths] partition chains, not $targets(vpmc_part,chains)"
    } else {
        set longest [tcl::mathfunc::max {*}[dict values $part_lengths]]
        set too_long 0
        dict for {port length} $chain_lengths {
            if {$length > $longest} {
                fail "$port starts a chain of $length flops, longer than the longest partition chain of $longest"
                incr too_long
            }
        }
        set count [expr {4 * [dict size $part_lengths] + [dict size $chain_lengths]}]
        if {$count != $targets(vpmc,chains)} {
            fail "$count chains traced, the target is $targets(vpmc,chains)"
        } elseif {!$too_long} {
            pass "$count chains, of which [dict size $chain_lengths] in the top hold at most\
                [tcl::mathfunc::max {*}[dict values $chain_lengths]] flops against $longest in a partition"
        }
    }
}

# Report and fail
set report [open $level_dir/reports/plan_$plan_stage.rpt w]
puts $report "Plan check of $level, $plan_stage"
foreach text $passes {
    puts $report "pass $text"
}
foreach text $failures {
    puts $report "FAIL $text"
}
close $report
if {[llength $failures]} {
    error "plan: [llength $failures] failures"
}
puts "plan: $level passes at $plan_stage"
