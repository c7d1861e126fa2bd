# Clock window trim on the routed wires

source flow/load.tcl
source flow/measure.tcl
source flow/clock_window.tcl

# Trim the buffer behind the partition clock gate by its threshold flavour
# The estimates before routing place the top's registers up to 10 ps off the
# partitions' window as extraction finds them. Flavours of one size share a
# footprint, so the swap needs no new placement or routing. The partition has
# no window of its own and passes through unchanged.
if {[info exists partition_branch_buffers]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set buffer [partition_branch_buffer 0]
    set size [regsub {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] {}]
    centre_partition_window $buffer [lmap flavour {SL L R} {format %s_ASAP7_75t_%s $size $flavour}] ""
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
