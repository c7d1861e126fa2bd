# Final database, netlist, parasitics and timing

source flow/load.tcl
source flow/measure.tcl

set final_dir $level_dir/final
file mkdir $final_dir

# Write the layout before extraction, which drops the router's patches
write_db $final_dir/$level.odb
write_def $final_dir/$level.def

# Write the netlist without taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final_dir/$level.v

# Extract the routed wires once, and time each corner on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach each $corners {
    read_spef -corner $each $final_dir/$level.spef
}

# Report each corner, the limits and the tree
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree $corners

# Find the top's bump feed points on its straps
if {$level eq "vpmc"} {
    source flow/bumps.tcl
}
