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

# A chain must not end on the first stage of a synchronizer
proc keep_synchronizer_inside {flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0 && [string match *stage1* [[lindex $flops $index] getName]]} {incr index -1} {}
    if {$index != $last} {
        set moved [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $moved
    }
    return $flops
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
    puts [format "scan stitch: %s -> %s through %d flops, %.0f um of wire" $input_name $output_name \
        [llength $flops] [chain_wire $block $input_name $output_name $flops]]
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

if {$level eq "vpmc_part"} {

    # Four chains in horizontal bands, each snaking in two strips from the pins
    set sorted [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $scan_flops]
    set per_chain [expr {int(ceil([llength $sorted] / double($scan_chains)))}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set band [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set from_west [port_from_west $block "scan_in\[$chain\]" $die_middle]
        set ordered [keep_synchronizer_inside [snake $band $strips_per_chain $from_west]]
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
                set ordered [keep_synchronizer_inside [ring $band $strips $port_height]]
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
