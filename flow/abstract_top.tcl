# Top abstract and timing view of one corner

source flow/load.tcl

set views $::env(VIEW_DIR)

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Time the extracted wires of this corner alone
read_spef $views/${level}_$corner.spef

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "abstract: $level timing view of $corner in $views/${level}_$corner.lib"
