# Netlist of a checkpoint

source flow/load.tcl

# Write the logic alone, without taps and other cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
puts "netlist: $::env(OUTPUT_NETLIST) without [llength $physical] kinds of physical cells"
