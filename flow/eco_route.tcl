# Detailed routing of the ECO's touched nets

source flow/load.tcl

# The router goes on from the wires that the ECO left and routes the rest
detailed_route -output_drc $level_dir/reports/eco_route_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
