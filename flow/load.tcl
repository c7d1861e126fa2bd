# Design load for every stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)
source flow/$level.tcl
puts "flow: $level $::env(STAGE)"

# Read the views of one corner, the slow one unless named
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$level eq "vpmc"} {
    read_liberty $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib
}

# Read the checkpoint, or the netlist at the floorplan
if {$::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {$level eq "vpmc"} {
        read_lef $::env(PART_VIEW_DIR)/vpmc_part.lef
    }
    read_verilog $::env(NETLIST)
    link_design $level
}

# Read the constraints of one mode, the functional one unless named
set sdc_file [lindex $::env(SDC_FILES) 0]
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    set sdc_file $::env(MODE_SDC)
}
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

# Route within the level's own layers, once the floorplan has made the tracks
if {$::env(INPUT_DB) ne ""} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

# Take the tool's own settings, where the tool has any
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
