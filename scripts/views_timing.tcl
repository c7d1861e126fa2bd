# Read-back of one level's views in the timer

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set result_file $::env(RESULT)

proc fail {text} {
    puts "views: FAIL $text"
    exit 1
}

# Check that each view is there
set netlist [expr {[info exists ::env(NETLIST)] && $::env(NETLIST) ne "" ? $::env(NETLIST) : "$views/$level.v"}]
set spef $views/${level}_$corner.spef
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$views/${level}_${mode}_$corner.sdc"}]
set libs [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
if {$level eq "vpmc"} {
    lappend libs $::env(PART_VIEW_DIR)/vpmc_part_$corner.lib
}
foreach file [concat $libs [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
puts "views: $level $mode $corner from $netlist, $spef and $sdc"

# Link the netlist on the corner's Liberty
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
set cells [get_cells *]
set unlinked {}
foreach cell $cells {
    if {[$cell liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}
puts "views: [llength $cells] instances linked"

# Read the parasitics and find every loaded net that they miss
# A port that the design leaves unread drives no wire, so it has none.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "cannot read the annotation report"
}
set bare {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "cannot read the annotation line '$line'"
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads} {
        lappend bare $name
    } else {
        incr unloaded
    }
}
if {[llength $bare]} {
    fail "[llength $bare] loaded nets have no or partial parasitics, such as [lrange $bare 0 4]"
}
puts "views: every loaded net annotated, $unloaded drivers without a load and without wires"

# Read the written constraints, which must run line by line without a miss
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}
if {![llength [all_clocks]]} {
    fail "$sdc defines no clock"
}

# Measure the worst setup and hold slack
set row [list $level $mode $corner]
foreach delay {max min} {
    set worst [worst_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no constrained $delay paths"
    }
    lappend row [format %.2f $worst]
}
puts "views: $level $mode $corner setup [lindex $row 3] ps, hold [lindex $row 4] ps"
set out [open $result_file w]
puts $out $row
close $out
