# Buffering and sizing after placement

source flow/load.tcl
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fan-out
# Case analysis holds scan_en in this mode, so its nets are named for repair
# to get the tree that shift needs.
buffer_ports
repair_design -case_ports

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
