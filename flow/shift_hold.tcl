# Hold repair in scan shift

source flow/load.tcl
source flow/measure.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Let the clock through the clock gates
# With test_mode held at 1 the timer passes no edge through an ICG whose test
# enable is constant, so the registers behind the gates would get no repair.
# The gates are open in shift in either case.
unset_case_analysis [get_ports test_mode]

# Repair hold on the chains at the slow and fast corners
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

detailed_placement
check_placement

# Report each corner
estimate_parasitics -placement
report_corner_slack $corners

write_db $::env(OUTPUT_DB)
