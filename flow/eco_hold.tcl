# Second pass of the ECO's hold padding, on the ECO layout's own extraction
#
# The first pass timed the ECO's new nets by estimate, before they had wires.
# Here every net has its routed wires, extracted as the final stage extracts
# them, and the paths still under the ECO's hold target are padded in the
# same way, placed around the locked cells and routed again.

source flow/load.tcl
source flow/measure.tcl
source flow/vpmc_eco.tcl
source flow/eco_common.tcl

open_changes $level_dir/reports/eco_hold_changes.txt

# Time on the routed wires, extracted once
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/reports/eco_route.spef
foreach each $corners {
    read_spef -corner $each $level_dir/reports/eco_route.spef
}

remove_fillers
global_route -start_incremental
lock_released

set hold_cells [pad_hold]
place_and_route_changes $hold_cells $level_dir/reports/eco_hold_congestion.rpt

report_corner_slack $corners
close $changes
write_db $::env(OUTPUT_DB)
