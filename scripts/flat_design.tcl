# Flat load of the top with its partitions

set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
# The timer alone (sta) has no thread setting
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# Take the timer's own settings, where the tool has any
if {[info exists ::env(FLAT_TIMER_SETTINGS)] && $::env(FLAT_TIMER_SETTINGS) ne ""} {
    source $::env(FLAT_TIMER_SETTINGS)
}

# Check that each input is there
set inputs [dict create \
    "top netlist" $::env(TOP_NETLIST) \
    "partition netlist" $::env(PART_NETLIST) \
    "top parasitics" $::env(TOP_SPEF) \
    "partition parasitics" $::env(PART_SPEF) \
    "constraints" $mode_sdc]
dict for {role file} $inputs {
    if {$file eq "" || ![file readable $file]} {
        error "flat: no $role at '$file'"
    }
    puts "flat: $role $file"
}

# Read the corner's views and link the top with the partition netlist
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vpmc
set partitions [get_cells -filter "ref_name == vpmc_part"]
if {![llength $partitions]} {
    error "flat: the top netlist holds no vpmc_part"
}

# Read each level's parasitics, the partition's once for each copy
# The coupling capacitances count as ground, times COUPLING_FACTOR where it
# is given (1 by default, as at sign-off)
proc read_flat_parasitics {factor} {
    foreach partition [get_cells -filter "ref_name == vpmc_part"] {
        read_spef -path [get_full_name $partition] -coupling_reduction_factor $factor $::env(PART_SPEF)
    }
    read_spef -coupling_reduction_factor $factor $::env(TOP_SPEF)
}
set coupling_factor 1
if {[info exists ::env(COUPLING_FACTOR)] && $::env(COUPLING_FACTOR) ne ""} {
    set coupling_factor $::env(COUPLING_FACTOR)
}
read_flat_parasitics $coupling_factor

# Read the mode's constraints on the propagated tree
# With PORT_REFERENCE (a file of clock and register clock pin pairs), the
# ports count from the registers named there, as at the top alone, in place
# of the register nearest the mean arrival of the flat design, whose mean
# takes in the partitions' registers too.
set ::clock_tree_built 1
if {[info exists ::env(PORT_REFERENCE)] && $::env(PORT_REFERENCE) ne ""} {
    set reference [open $::env(PORT_REFERENCE)]
    set pairs [read $reference]
    close $reference
    set text [open $mode_sdc]
    set constraints [read $text]
    close $text
    set replaced 0
    foreach {clock pin} $pairs {
        set from "\[at_mean_arrival $clock\]"
        set to "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        if {[string first $from $constraints] >= 0} {
            set constraints [string map [list $from $to] $constraints]
            incr replaced
        }
    }
    if {$replaced != [llength $pairs] / 2} {
        error "flat: $replaced of [expr {[llength $pairs] / 2}] port references found in $mode_sdc"
    }
    set mode_sdc [file rootname $::env(PORT_REFERENCE)]_flat.sdc
    set copy [open $mode_sdc w]
    puts -nonewline $copy $constraints
    close $copy
    puts "flat: ports count from [join $pairs { }] as at the top alone, in $mode_sdc"
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Find the clock tree of each level, which must be built
set tree_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[sta::is_clock $output]} {
        set level [expr {[regexp {^(u_part\d+)/} [get_full_name $cell] -> part] ? "partition" : "top"}]
        dict incr tree_cells $level
    }
}
foreach level {top partition} {
    if {![dict exists $tree_cells $level]} {
        error "flat: no clock tree in the $level netlist; this check needs netlists after clock tree synthesis"
    }
    puts "flat: [dict get $tree_cells $level] buffers and inverters on clock nets of the $level"
}

# Derate every macro as one with a typical view alone
# The top's constraints name only its own SRAMs, and the partitions' register
# files have no slow or fast view either.
set macro_cells [get_lib_cells [lmap macro $::env(MACROS) {format "*/%s" $macro}]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Find driven nets that the parasitics miss
# Tie cells drive constants, which are never timed and may go without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    } else {
        # A port's net has the port's name
        set pin [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {![llength $pin]} {
        error "flat: cannot read the annotation line '$line'"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
puts "flat: [llength $partitions] partitions linked, [llength $bare] driven nets without parasitics"
