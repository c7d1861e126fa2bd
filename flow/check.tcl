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
