# Netlists of a final layout, with and without supply pins
#
# The constraints of each mode and corner come from flow/view_sdc.tcl.

set level $::env(LEVEL)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)
file mkdir $views
read_db $::env(INPUT_DB)

# Leave out the physical-only cells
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
