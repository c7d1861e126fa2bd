# Flat timing table over modes and corners

proc fail {text} {
    puts stderr $text
    exit 1
}

lassign $argv table_file
set result_files [lrange $argv 1 end]
if {![llength $result_files]} {
    fail "timing: no results named"
}

set rows {}
set failures 0
foreach file $result_files {
    if {![file readable $file]} {
        fail "timing: cannot read $file"
    }
    set in [open $file]
    set row [string trim [read $in]]
    close $in
    if {[llength $row] != 7 || ![string is double -strict [lindex $row 2]]} {
        fail "timing: cannot read '$row' in $file"
    }
    lassign $row mode corner setup setup_total hold hold_total bare
    set result pass
    if {$setup < 0 || $hold < 0 || $bare > 0} {
        set result FAIL
        incr failures
    }
    lappend rows [list $mode $corner $setup $setup_total $hold $hold_total $bare $result]
    puts "timing: $result $mode $corner: setup $setup ps, hold $hold ps[expr {$bare ? ", $bare nets without parasitics" : ""}]"
}

set out [open $table_file w]
puts $out "Written by make flat-timing (scripts/timing_table.tcl)"
puts $out "Flat timing of vpmc with its partitions, in ps"
puts $out ""
puts $out [format "%-6s %-6s %10s %12s %10s %12s %10s %6s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Bare nets" Result]
foreach row $rows {
    puts $out [format "%-6s %-6s %10s %12s %10s %12s %10s %6s" {*}$row]
}
close $out
puts "timing: wrote $table_file"

if {$failures} {
    fail "timing: $failures of [llength $rows] runs fail"
}
puts "timing: every mode and corner meets setup and hold"
