# Partition abstract and timing view of one corner

source flow/load.tcl

set views $level_dir/views
file mkdir $views

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Time the routed wires of this corner alone
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold at the top.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
