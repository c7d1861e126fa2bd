# Slack of the paths that the ECO of release 1.1 aimed at, in one mode and
# corner, at the top alone (the partitions as their timing views) or flat
# (the partitions' netlists and parasitics), on the sign-off's netlists and
# parasitics of the final layouts
#
# PATHS holds pairs of a start port and an end register pin; each pair is
# timed for setup and for hold. The result file gets one line a pair and
# kind: mode, corner, view, kind, start, end, slack in ps.

set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]
set view $::env(VIEW)


foreach {role file} [list "top netlist" $::env(TOP_NETLIST) "top database" $::env(TOP_DB) "top parasitics" $::env(TOP_SPEF) "constraints" $mode_sdc] {
    if {$file eq "" || ![file readable $file]} {
        error "eco paths: no $role at '$file'"
    }
}

# Cell libraries as the make rule gives them
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
# The top alone comes from the sign-off's own database of the layout, so that
# its figures are the sign-off's; flat timing links the netlists, as the flat
# check does
if {$view eq "flat"} {
    if {[info exists ::env(FLAT_TIMER_SETTINGS)] && $::env(FLAT_TIMER_SETTINGS) ne ""} {
        source $::env(FLAT_TIMER_SETTINGS)
    }
    read_verilog $::env(PART_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design vpmc
} else {
    read_liberty $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib
    read_db $::env(TOP_DB)
}
if {$view eq "flat"} {
    foreach partition [get_cells -filter "ref_name == vpmc_part"] {
        read_spef -path [get_full_name $partition] $::env(PART_SPEF)
    }
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# As sign-off and the flat check do, macros with a typical view alone get
# the wider derate
set macro_cells [get_lib_cells [lmap macro $::env(MACROS) {format "*/%s" $macro}]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

set out [open $::env(RESULT) w]
foreach {start end} $::env(PATHS) {
    set ports [get_ports $start]
    set pins [get_pins [string map {[ \\[ ] \\]} $end]]
    if {![llength $ports] || ![llength $pins]} {
        error "eco paths: no port $start or no pin $end"
    }
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -from $ports -to $pins -path_delay $delay]
        if {![llength $paths]} {
            error "eco paths: no $kind path from $start to $end in $mode at $corner"
        }
        set slack [format %.1f [get_property [lindex $paths 0] slack]]
        puts "eco paths: $mode $corner $view $kind $start to $end: $slack ps"
        puts $out [list $mode $corner $view $kind $start $end $slack]
    }
}
close $out
