# Partition abstract and timing view of one corner

source flow/load.tcl

set views $level_dir/views
file mkdir $views

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Write the timing view of this corner
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
