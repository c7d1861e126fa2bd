# Filler cells

source flow/load.tcl

# Fill every gap in the rows before detailed routing, so the router sees them
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(OUTPUT_DB)
