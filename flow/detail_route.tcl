# Detailed routing

source flow/load.tcl

detailed_route -output_drc $level_dir/reports/route_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
