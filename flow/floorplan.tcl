# Floorplan

source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Round a length in microns down to whole sites or rows
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Masters of the design, with flops counted at the size of their scan twin
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
        set master [$db findMaster SDFH$suffix]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline, macros and pins of the level
source flow/floorplan_$level.tcl

# Check the macros against the core and each other
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
    }
    lappend placed $inst
    puts [format "floorplan: %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

write_db $::env(OUTPUT_DB)
