# Global placement

source flow/load.tcl

# Spread the cells with timing weights, pins and macros fixed
global_placement -timing_driven -density $place_density

write_db $::env(OUTPUT_DB)
