# Repair after the clock tree

source flow/load.tcl
source flow/measure.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair slew, load and fan-out of the data nets
repair_design

# Repair setup, then hold at the slow and fast corners together
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options

# Repair the slew of hold buffers, some of which drive a whole byte of mask
# pins, and then hold once more
repair_design
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options

# Legalize the new cells
detailed_placement
check_placement

# Report each corner
estimate_parasitics -placement
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
