# Partition abstract and timing view of one corner
#
# VIEW_DIR names the folder. The timing view takes whatever derates the
# constraints in MODE_SDC set; with LAYOUT_FILES the slow session also writes
# the abstract and the clock insertion window, which need constraints
# without derates.

source flow/load.tcl

set views $::env(VIEW_DIR)
file mkdir $views
set layout_files [expr {[info exists ::env(LAYOUT_FILES)] && $::env(LAYOUT_FILES)}]

# Write the abstract once, from the slow session
if {$corner eq "slow" && $layout_files} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Time the routed wires of this corner alone
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold at the top. The parasitics come from
# OpenROAD's extraction of the final DEF, as sign-off's and flat timing's
# do: the layout tool's own extraction gives the vias no resistance and holds
# about half the coupling, which made the top alone read paths from the
# partition outputs several picoseconds better than flat timing.
set coupling 1.0
if {[info exists ::env(VIEW_BOUND)] && $::env(VIEW_BOUND)} {
    source flow/si_settings.tcl
    set coupling [expr {$corner eq "fast" ? $si_hold_coupling : $si_setup_coupling}]
}
read_spef -coupling_reduction_factor $coupling $::env(PART_SPEF)

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# Record the slow corner's insertion window from the clk pin
# The top's tree centres its own registers in this window. The view's
# constraints have no derates and no driving cell, so the clk port arrives at
# 0 and each sink's arrival is its insertion. The pin takes the slew that the
# top's tree gives it.
if {$corner eq "slow" && $layout_files} {
    source flow/measure.tcl
    set_input_transition $clock_pin_slew [get_ports clk]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [[$inst getMaster] getName]
        }
    }
    set times [lsort -real [lmap pin [clock_sink_pins clk [lsort -unique $macros]] {get_property $pin arrival_max_rise}]]
    set window [open $views/${level}_clock.tcl w]
    puts $window [format "set partition_clock_window {%.1f %.1f}" [lindex $times 0] [lindex $times end]]
    close $window
    puts [format "abstract: insertion from the clk pin %.1f to %.1f ps" [lindex $times 0] [lindex $times end]]
}
