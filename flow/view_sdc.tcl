# Constraints of one mode and corner of a final layout, as the timer holds
# them after the tree
#
# The port budgets count from the register clock pin nearest the mean clock
# arrival at this corner, which the constraints' helper finds on the
# extracted layout. This session finds it as the sign-off timer does: in
# OpenROAD, on the final DEF and the views' parasitics, with flop libraries
# whose clock gates pass the clock in every mode. The layout tool lacks the
# timer's inner commands, so the helper measures the mean there by a method of
# its own, which picked another register: in run 024 the 1.0 GHz
# partition's registers nearest the mean lay within 0.03 ps of it with late
# arrivals 2 ps apart, so its choice moved every port budget by 2 ps against
# sign-off's. That pin differs between corners, so each corner gets its own
# file.

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEW_DIR)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]

# Read the routed layout, with the partition's abstract at the top
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $level_dir/final/$level.def

# Read the corner's views and the parasitics of the hand-off
# CELL_LIBS are the corner's cell libraries with the flops' in copies whose
# clock gates pass the clock in every mode, as the sign-off timer's copies do,
# so that the registers behind a gate held in test count in the mean.
set libs [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
if {$level eq "vpmc"} {
    lappend libs $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_spef $views/${level}_$corner.spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write them as the timer holds them
set sdc $views/${level}_${mode}_$corner.sdc
write_sdc -digits 4 $sdc
puts "views: $level $mode constraints at $corner in $sdc"
