# Detailed placement

source flow/load.tcl

# Legalize and shorten wires within the rows
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
