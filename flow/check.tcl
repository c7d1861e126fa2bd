# Checks after global placement

source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set failures {}

# Every endpoint constrained, no loop, no unclocked register
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    lappend failures "the constraints of $sdc_file leave paths untimed"
}

# Macros inside the core, on the grid, upright, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "$name stands in [$inst getOrient], not upright"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} {
            break
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Every supply pin on a net, and every supply net a connected grid
# Cells are not yet in their rows, so the grid alone is checked for shapes.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            lappend failures "supply [$net getName]: $message"
        }
    }
}

# Keep-outs: no row within the halo of a macro
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu) - 1}]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            lappend failures "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
}

# Pin sides: every pin on the edge that its port group belongs to
proc side_of {name sides} {
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected [side_of $name $pin_edges]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set side ""
        if {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        }
        if {$side ne $expected} {
            lappend failures "pin $name is on the [expr {$side eq {} ? {inside} : $side}] side, not $expected"
        }
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni [concat $pin_layers_horizontal $pin_layers_vertical]} {
                lappend failures "pin $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Scan chains: each runs from its input port through scan flops to its output port
set on_chain 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$level eq "vpmc"} {
    set chain_ports $top_chain_ports
} else {
    set chain_ports {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend chain_ports $chain
    }
}
foreach chain $chain_ports {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= $scan_flops} {
        if {[$net getBTermCount] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
            set ended 1
            break
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set next [[$iterm getInst] findITerm QN]
                break
            }
        }
        if {$next eq "" || [$next getNet] eq "NULL"} {
            break
        }
        set net [$next getNet]
        incr length
    }
    if {!$ended} {
        lappend failures "chain $chain breaks after $length flops"
    }
    incr on_chain $length
    puts "check: chain $chain holds $length flops"
}
if {$on_chain != $scan_flops} {
    lappend failures "$on_chain of $scan_flops scan flops are on the chains"
}

# Report and fail
set report [open $level_dir/reports/checks_[file rootname [file tail $sdc_file]].rpt w]
puts $report "Checks of $level after global placement, [file tail $sdc_file]"
puts $report "[llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    foreach failure $failures {
        puts "check: FAIL $failure"
    }
    error "check: [llength $failures] failures"
}
puts "check: $level passes with [file tail $sdc_file]"
