# Constraints and netlists of a final layout

set level $::env(LEVEL)
set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# Read the corner's views, the layout and its parasitics
set libs [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
if {$level eq "vpmc"} {
    lappend libs $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $views/${level}_$corner.spef

# Read the mode's constraints on the built tree
# The port delays then count from the register clock pin nearest the mean
# arrival at this corner, as sign-off finds it on the extracted layout. That
# pin differs between corners, so each corner gets its own file.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write them as the timer holds them
set sdc $views/${level}_${mode}_$corner.sdc
write_sdc -digits 4 $sdc
puts "views: $level $mode constraints at $corner in $sdc"

# Write the netlists from one session
if {[info exists ::env(NETLIST_SESSION)] && $::env(NETLIST_SESSION)} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $views/${level}_supply.v
    puts "views: $level netlists $views/$level.v and $views/${level}_supply.v"
}
