# Design load for every stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)
source flow/$level.tcl
# A speed grade's settings, over the level's own
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
puts "flow: $level $::env(STAGE)"

# Read the views of one corner, the slow one unless named
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
set corners [list $corner]

# Read slow and fast together where a stage repairs both
if {[info exists ::env(ANALYSIS_CORNERS)] && [llength $::env(ANALYSIS_CORNERS)] > 1} {
    set corners $::env(ANALYSIS_CORNERS)
    define_corners {*}$corners
}
foreach each $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
    set libs [concat $::env(LIBS_[string toupper $each]) $::env(MACRO_LIBS)]
    if {$level eq "vpmc"} {
        lappend libs $::env(PART_VIEW_DIR)/vpmc_part_$each.lib
    }
    foreach lib $libs {
        read_liberty {*}$corner_option $lib
    }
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
# Count port budgets from the tree's mean arrival once the tree stands
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

# Route within the level's own layers, once the floorplan has made the tracks
if {$::env(INPUT_DB) ne ""} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

# Take the tool's own settings, where the tool has any
set hold_repair_options {}
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
