# Scan chain trace

set level $::env(LEVEL)
set design $::env(SCAN_DESIGN)
set chain_file $::env(SCAN_CHAINS)
# Repair strings up to a few dozen buffers on the partitions' chain outputs
# along the west channel, so a step may cross that many cells
set max_depth 64
set failures 0

proc fail {text} {
    incr ::failures
    puts "scan: FAIL $text"
}

# Read the design, from a database or from netlists linked flat
foreach file $design {
    if {![file readable $file]} {
        error "scan: cannot read $file"
    }
}
if {[file extension [lindex $design 0]] eq ".odb"} {
    read_db [lindex $design 0]
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach netlist $design {
        read_verilog $netlist
    }
    link_design $level
}
set block [ord::get_db_block]
puts "scan: $level from [join $design {, }]"

# Tell whether a chain may cross a cell, and whether it inverts
# The clamp cells are AND gates that test_mode holds open.
proc crossing {master} {
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^INV} $master]} {
        return 1
    }
    if {$::level eq "vpmc" && [regexp {^AND2} $master]} {
        return 0
    }
    return -1
}

# Find every stop that a net reaches through crossing cells: a scan input, a
# partition's chain or the chain's output port, each with its inversions
proc stops_after {net output_name} {
    set stops {}
    set queue [list [list $net 0 0]]
    set seen [dict create [$net getId] 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions depth
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $output_name} {
                lappend stops [list end $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [$master getName]]} {
                lappend stops [list $inst $inversions]
                continue
            }
            if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend stops [list [list $inst $chain] $inversions]
                continue
            }
            set invert [crossing [$master getName]]
            if {$invert < 0 || $depth >= $::max_depth} {
                continue
            }
            foreach output [$inst getITerms] {
                set driven [$output getNet]
                if {[$output isOutputSignal] && $driven ne "NULL" && ![dict exists $seen [$driven getId]]} {
                    dict set seen [$driven getId] 1
                    lappend queue [list $driven [expr {$inversions ^ $invert}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $stops
}

# Follow one chain from scan_in to scan_out
# A partition that the database holds as a block stands in the chain as
# @INSTANCE/CHAIN, to be filled in from the partition's own trace.
proc trace_chain {index} {
    set input [$::block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    set members {}
    set inversions 0
    set seen {}
    while {$net ne "NULL"} {
        set stops [stops_after $net "scan_out\[$index\]"]
        if {[llength $stops] == 0} {
            return -code error "chain $index breaks after [llength $members] flops at net [$net getName]"
        }
        if {[llength $stops] > 1} {
            return -code error "chain $index forks at net [$net getName] after [llength $members] flops"
        }
        lassign [lindex $stops 0] stop inverted
        set inversions [expr {$inversions ^ $inverted}]
        if {$stop eq "end"} {
            return [list $inversions $members]
        }
        if {[llength $stop] == 2} {
            lassign $stop inst chain
            lappend members "@[$inst getName]/$chain"
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            continue
        }
        set name [$stop getName]
        if {[dict exists $seen $name]} {
            return -code error "chain $index loops back to $name"
        }
        dict set seen $name 1
        lappend members $name
        set inversions [expr {$inversions ^ 1}]
        set net [[$stop findITerm QN] getNet]
    }
    return -code error "chain $index ends on an unconnected output after [llength $members] flops"
}

# Trace every chain port
set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend indices $index
    }
}
set indices [lsort -integer $indices]
if {![llength $indices]} {
    error "scan: $level has no scan_in port"
}
set chains [dict create]
set chained 0
foreach index $indices {
    if {[catch {trace_chain $index} result]} {
        fail $result
        continue
    }
    dict set chains $index $result
    lassign $result inversions members
    set flops [llength [lsearch -all -inline -not $members @*]]
    set blocks [lsearch -all -inline $members @*]
    incr chained $flops
    puts "scan: chain $index holds $flops flops[expr {[llength $blocks] ? " and passes [join $blocks {, }]" : ""}][expr {$inversions ? ", inverting" : ""}]"
}

# Count the scan flops, which must all be on a chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $chains] == [llength $indices] && $chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
}

# Write the chains, one line each: index, inversion and members
# The file is renamed into place, because a parallel run may read it.
set out [open $chain_file.part w]
dict for {index result} $chains {
    puts $out [list $index {*}$result]
}
close $out
file rename -force $chain_file.part $chain_file
puts "scan: wrote $chain_file"

# Compare with the chains that the flow stitched
if {[info exists ::env(SCAN_REFERENCE)] && $::env(SCAN_REFERENCE) ne ""} {
    proc read_chains {file} {
        if {![file readable $file]} {
            error "scan: cannot read $file"
        }
        set found [dict create]
        set in [open $file]
        while {[gets $in line] >= 0} {
            lassign $line index inversions members
            dict set found $index [list $inversions $members]
        }
        close $in
        return $found
    }
    set reference [read_chains [lindex $::env(SCAN_REFERENCE) 0]]
    set part_reference [dict create]
    if {[llength $::env(SCAN_REFERENCE)] > 1} {
        set part_reference [read_chains [lindex $::env(SCAN_REFERENCE) 1]]
    }

    # Fill in each partition's chain behind its instance name
    set expected [dict create]
    dict for {index result} $reference {
        lassign $result inversions members
        set flops {}
        foreach member $members {
            if {![regexp {^@(.+)/(\d+)$} $member -> inst chain]} {
                lappend flops $member
                continue
            }
            if {![dict exists $part_reference $chain]} {
                error "scan: no stitched partition chain $chain for $member"
            }
            lassign [dict get $part_reference $chain] part_inversions part_members
            set inversions [expr {$inversions ^ $part_inversions}]
            foreach flop $part_members {
                lappend flops "$inst/$flop"
            }
        }
        dict set expected $index [list $inversions $flops]
    }
    if {[lsort -integer [dict keys $expected]] ne $indices} {
        fail "chain ports [join $indices {, }] differ from the stitched [join [lsort -integer [dict keys $expected]] {, }]"
    }

    # Hold the order and inversion of each chain to the stitched one
    dict for {index result} $chains {
        if {![dict exists $expected $index]} {
            continue
        }
        lassign $result inversions members
        lassign [dict get $expected $index] stitched_inversions stitched
        if {[llength $members] != [llength $stitched]} {
            fail "chain $index holds [llength $members] flops, the stitched chain [llength $stitched]"
            continue
        }
        set position [lsearch -exact -not [lmap a $members b $stitched {expr {$a eq $b}}] 1]
        if {$position >= 0} {
            fail "chain $index has [lindex $members $position] at position [expr {$position + 1}], the stitched chain [lindex $stitched $position]"
        } elseif {$inversions != $stitched_inversions} {
            fail "chain $index inverts differently from the stitched chain"
        } else {
            puts "scan: pass chain $index in stitched order"
        }
    }

    # Write the bench's chain lengths and inversions, from the stitched chains
    set bench [open $::env(SCAN_BENCH) w]
    set count [dict size $expected]
    set lengths [lmap index [lsort -integer [dict keys $expected]] {llength [lindex [dict get $expected $index] 1]}]
    set inverts [lmap index [lsort -integer [dict keys $expected]] {lindex [dict get $expected $index] 0}]
    puts $bench "localparam int CHAINS = $count;"
    puts $bench "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
    puts $bench "localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
    puts $bench "logic clock;"
    puts $bench "logic \[CHAINS-1:0\] scan_in;"
    puts $bench "wire \[CHAINS-1:0\] scan_out;"
    puts $bench ""

    # Connect clocks, scan and the other inputs held low
    proc reaches_clock_pin {net} {
        set nets [list $net]
        for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    return 1
                }
                set inst [$iterm getInst]
                if {[crossing [[$inst getMaster] getName]] >= 0} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        return 0
    }
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        regsub {\[\d+\]$} $name {} base
        if {[dict exists $ports $base]} {
            continue
        }
        if {$base in {scan_in scan_out}} {
            set value $base
        } elseif {$base in {scan_en test_mode}} {
            set value "1'b1"
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set value ""
        } elseif {[$bterm getNet] ne "NULL" && [reaches_clock_pin [$bterm getNet]]} {
            set value clock
        } else {
            set value "'0"
        }
        dict set ports $base $value
    }
    set connections [lmap {base value} $ports {format "    .%s(%s)" $base $value}]
    puts $bench "$level dut (\n[join $connections ",\n"]\n);"
    close $bench
    set clocks {}
    dict for {base value} $ports {
        if {$value eq "clock"} {
            lappend clocks $base
        }
    }
    if {![llength $clocks]} {
        error "scan: no input of $level reaches a clock pin"
    }
    puts "scan: clocks [join $clocks {, }]"
    puts "scan: wrote $::env(SCAN_BENCH)"
}

if {$failures} {
    error "scan: $failures failures in $level"
}
puts "scan: $level chains traced"
