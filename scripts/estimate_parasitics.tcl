# Netlist and estimated parasitics of a placed database

set database $::env(INPUT_DB)
set netlist $::env(OUTPUT_NETLIST)
set spef $::env(OUTPUT_SPEF)
if {![file readable $database]} {
    error "estimate: cannot read $database"
}
set_thread_count $::env(THREADS)

# Read the slow views first, which set the units of the file
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate every net from the placement
# No constraints are read, because nets held constant by case analysis would
# get no estimate and stay bare in the other modes.
estimate_parasitics -placement -spef_file $spef

# Write the logic alone, without taps and other cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "estimate: $netlist and $spef from $database"
