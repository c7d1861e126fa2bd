# Scan flop swap

source flow/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Replace every DFFHQN by the SDFH of the same size and threshold
# SDFH has two pins more, so each flop is made anew under its own name and
# takes over the nets of D, CLK and QN.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} $name -> suffix]} {
        continue
    }
    set twin [$db findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }
    set flop_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $flop_name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan swap: [$inst getName] ([$master getName]) cannot join a chain"
    }
}

# Open the inferred clock gates in test mode
# Synthesis ties their test enable low; the gates of the RTL's own wrappers
# already have theirs.
set opened 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL"} {
        $enable connect $test_mode
        incr opened
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            $enable disconnect
            $enable connect $test_mode
            dict set ties [$driver getInst] 1
            incr opened
            break
        }
    }
}

# Remove tie cells left without loads
set removed 0
foreach tie [dict keys $ties] {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan swap: $swapped flops swapped, $opened clock gates opened by test_mode, $removed tie cells removed"

# Measure the starting utilization: standard cells, taps and macros over the core, or over the spine
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set own_macro_area 0.0
set spine_left [$core xMin]
set spine_right [$core xMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {$level eq "vpmc" && [$master getName] eq $part_master} {
        if {[$inst getOrient] eq "R0"} {
            set spine_left [expr {max($spine_left, [[$inst getBBox] xMax])}]
        } else {
            set spine_right [expr {min($spine_right, [[$inst getBBox] xMin])}]
        }
    } else {
        set own_macro_area [expr {$own_macro_area + $area}]
    }
}
set own_area [expr {($spine_right - $spine_left) * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $own_macro_area) / $own_area}]
set target [expr {$level eq "vpmc" ? $spine_utilization : $core_utilization}]
# Stop on a floorplan that missed its own sizing. A spine of fixed width takes
# whatever the netlist needs, so there the plan check judges the figure.
if {abs($utilization - $target) > $utilization_tolerance} {
    set message [format "scan swap: utilization %.1f%% is not within %.1f points of %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $target}]]
    if {$level eq "vpmc" && [info exists fixed_spine_width]} {
        puts "$message, on a spine of fixed width"
    } else {
        error $message
    }
}
puts [format "scan swap: utilization %.1f%% over %.1f um2" [expr {100 * $utilization}] $own_area]

write_db $::env(OUTPUT_DB)
