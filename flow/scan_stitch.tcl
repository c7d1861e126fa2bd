# Scan stitching by location

source flow/load.tcl

set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Place of a flop, as its lower left corner
proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# Order flops in strips of rows, snaking from the side of the chain's ports
# An even number of strips brings the chain back to the side it started from.
proc snake {flops strip_count from_west {northward 1}} {
    set ordered {}
    set sorted [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $flops]
    if {!$northward} {
        set sorted [lreverse $sorted]
    }
    set per_strip [expr {int(ceil([llength $sorted] / double($strip_count)))}]
    for {set strip 0} {$strip < $strip_count} {incr strip} {
        set members [lrange $sorted [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set westward [expr {($strip % 2 == 0) != $from_west}]
        set members [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $members]
        if {$westward} {
            set members [lreverse $members]
        }
        lappend ordered {*}$members
    }
    return $ordered
}

# Net on an output pin, made if the pin has none
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# End a chain on a flop that reset defines, by moving the last such flop of the
# order to the end. A synchronizer's first stage can go metastable, so it never
# ends a chain.
proc end_on_reset_flop {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {[dict exists $::reset_defined $flop] && ![string match *stage1* [$flop getName]]} {
            return [concat [lreplace $flops $index $index] [list $flop]]
        }
    }
    error "scan stitch: none of [llength $flops] flops of a chain has a reset"
}

# Thread one chain from its input port through the flops to its output port
proc stitch {block input_name output_name flops} {
    set previous [[$block findBTerm $input_name] getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block [$flop findITerm QN]]
    }

    # Move the output port off its tie cell onto the last flop
    set output [$block findBTerm $output_name]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [$old getBTermCount] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    puts [format "scan stitch: %s -> %s through %d flops, %.0f um of wire, ending on %s" $input_name $output_name \
        [llength $flops] [chain_wire $block $input_name $output_name $flops] [[lindex $flops end] getName]]
}

# Port side and height of a chain
proc port_from_west {block name die_middle} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    expr {[$box xMin] < $die_middle}
}
proc port_y {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Order a band of flops as a ring, north along its west half and back south
# along its east half, with an even number of strips in each half
# The ring is cut at the first west strip that reaches the height of the
# ports, or else where the east half begins, so that a chain starts and ends
# at the edge of its band nearest its ports.
proc ring {flops strip_count port_y} {
    set by_x [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
    set middle [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$middle - 1}]]
    set east [lrange $by_x $middle end]
    set half_strips [expr {$strip_count / 2}]
    set outward [snake $west $half_strips 1 1]
    set inward [snake $east $half_strips 1 0]

    # Find the cut
    set per_strip [expr {max(1, int(ceil([llength $west] / double($half_strips))))}]
    set cut 0
    while {$cut < [llength $outward]} {
        set top [tcl::mathfunc::max {*}[lmap flop [lrange $outward $cut [expr {$cut + $per_strip - 1}]] {flop_y $flop}]]
        if {$top >= $port_y} {
            break
        }
        incr cut $per_strip
    }
    concat [lrange $outward $cut end] $inward [lrange $outward 0 [expr {$cut - 1}]]
}

# Wire of a chain, as the Manhattan distance from port to flop to flop to port
proc chain_wire {block input_name output_name flops} {
    set points {}
    set box [[lindex [[$block findBTerm $input_name] getBPins] 0] getBBox]
    lappend points [list [$box xMin] [$box yMin]]
    foreach flop $flops {
        lappend points [$flop getLocation]
    }
    set box [[lindex [[$block findBTerm $output_name] getBPins] 0] getBBox]
    lappend points [list [$box xMin] [$box yMin]]
    set wire 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    expr {$wire / double([$block getDbUnitsPerMicron])}
}

# Logic value of a pin under the case analysis in force
proc logic_value {iterm} {
    sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]
}

# Whether the clock reaches a flop under the case analysis in force
# The walk passes buffers and inverters, and a clock gate only while one of its
# enables is held high.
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
proc hold_reset {block asserted} {
    set ports {}
    foreach bterm [$block getBTerms] {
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

# Free the outputs that settling held
proc release_outputs {flops} {
    if {[llength $flops]} {
        unset_case_analysis [lmap flop $flops {sta::db_to_sta_pin [$flop findITerm QN]}]
    }
}

# Scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
proc flops_of_clock {block clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Find the flops that reset defines
# Synthesis folds some synchronous resets into the logic ahead of D and names
# registers its own way, so the reset is read from the logic. With the reset
# ports held asserted under the functional constraints, a flop counts when its
# D input is constant and its clock runs. Only flops that are constant with
# reset released too, such as the stages of a reset synchronizer, pass their
# value on, so that registers cleared through other state (a partition's valid
# bits) do not count.
set reset_ports [hold_reset $block 0]
if {![llength $reset_ports]} {
    error "scan stitch: no reset port"
}
set reset_tree [dict keys [settle $scan_flops]]
release_outputs $reset_tree
hold_reset $block 1
set reset_values [settle $reset_tree]
set reset_defined [dict create]
foreach flop $scan_flops {
    if {[dict exists $reset_values $flop] || ([logic_value [$flop findITerm D]] in {0 1} && [clock_runs $flop])} {
        dict set reset_defined $flop 1
    }
}
release_outputs [dict keys $reset_values]
unset_case_analysis [get_ports $reset_ports]
puts "scan stitch: reset from [join $reset_ports {, }] defines [dict size $reset_defined] of [llength $scan_flops] scan flops"

if {$level eq "vpmc_part"} {

    # Four chains in horizontal bands, each snaking in two strips from the pins
    set sorted [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $scan_flops]
    set per_chain [expr {int(ceil([llength $sorted] / double($scan_chains)))}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set band [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set from_west [port_from_west $block "scan_in\[$chain\]" $die_middle]
        set ordered [end_on_reset_flop [snake $band $strips_per_chain $from_west]]
        stitch $block "scan_in\[$chain\]" "scan_out\[$chain\]" $ordered
    }
    set stitched [llength $scan_flops]

} else {

    # Chains of the top after the partitions' chains, each on one clock
    # The flops of a clock with several chains are split into bands by height,
    # of equal counts, the southern band on the lowest port.
    set stitched 0
    foreach clock [lsort -unique $top_chain_clocks] {
        set chains {}
        foreach chain_clock $top_chain_clocks chain $top_chain_ports {
            if {$chain_clock eq $clock} {
                lappend chains $chain
            }
        }
        set sorted [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [flops_of_clock $block $clock]]
        set per_chain [expr {int(ceil([llength $sorted] / double([llength $chains])))}]
        foreach chain [lsort -integer $chains] {
            set band [lrange $sorted 0 [expr {$per_chain - 1}]]
            set sorted [lrange $sorted $per_chain end]
            if {![port_from_west $block "scan_in\[$chain\]" $die_middle]} {
                error "scan stitch: scan_in\[$chain\] is not on the west edge"
            }
            set port_height [port_y $block "scan_in\[$chain\]"]

            # Keep the strip count, up to the setting, that gives the least wire
            set best {}
            for {set strips 4} {$strips <= $strips_per_chain} {incr strips 4} {
                set ordered [end_on_reset_flop [ring $band $strips $port_height]]
                set wire [chain_wire $block "scan_in\[$chain\]" "scan_out\[$chain\]" $ordered]
                if {![llength $best] || $wire < [lindex $best 0]} {
                    set best [list $wire $strips $ordered]
                }
            }
            puts "scan stitch: scan_in\[$chain\] in [lindex $best 1] strips"
            stitch $block "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $best 2]
            incr stitched [llength $band]
        }
    }
}

# Every scan flop must be on exactly one chain
if {$stitched != [llength $scan_flops]} {
    error "scan stitch: $stitched of [llength $scan_flops] scan flops are on a chain"
}
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan stitch: [$inst getName] is on no chain"
    }
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
