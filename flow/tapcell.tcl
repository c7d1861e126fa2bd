# Tap cells

source flow/load.tcl

# Cut the rows around the macros and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Count the rows that got no tap
set untapped 0
set rows [$block getRows]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        lappend taps [$inst getBBox]
    }
}
foreach row $rows {
    set box [$row getBBox]
    set found 0
    foreach tap $taps {
        if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr untapped
    }
}
puts "tapcell: [llength $taps] taps in [llength $rows] rows, $untapped rows without a tap"
if {$untapped} {
    error "tapcell: $untapped rows have no tap"
}

write_db $::env(OUTPUT_DB)
