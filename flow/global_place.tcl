# Global placement

source flow/load.tcl

# Spread the cells with timing weights, pins and macros fixed
# A level may leave the netlist to the repair after placement, so that the
# placer's own buffering on rough places is not kept.
set repair_option {}
if {[info exists placement_repair_overflow]} {
    set repair_option [list -keep_resize_below_overflow $placement_repair_overflow]
}
global_placement -timing_driven -density $place_density {*}$repair_option

write_db $::env(OUTPUT_DB)
