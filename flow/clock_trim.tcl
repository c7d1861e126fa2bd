# Clock window trim on the routed wires

source flow/load.tcl
source flow/measure.tcl
source flow/clock_window.tcl

# Trim the root of the partitions' clock branch by its threshold flavour
# The estimates before routing place the top's registers up to 10 ps off the
# partitions' window as extraction finds them. Flavours of one size share a
# footprint, so the swap needs no new placement or routing. The partition has
# no window of its own and passes through unchanged.
if {[info exists partition_clock_cell]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set root [partition_clock_driver]
    set size [regsub {_ASAP7_75t_\w+$} [[$root getMaster] getName] {}]
    centre_partition_window $root [lmap flavour {SL L R} {format %s_ASAP7_75t_%s $size $flavour}] ""
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
