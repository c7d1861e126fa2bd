# Flat timing of the hierarchy in one mode and corner

source scripts/flat_design.tcl
set mode [file rootname [file tail $mode_sdc]]
set result_file $::env(RESULT)

# Measure the worst and total negative slack of setup and hold
set row [list $mode $corner]
foreach delay {max min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        error "flat: no constrained $delay paths in $mode at $corner"
    }
    lappend row [format %.1f $worst] [format %.1f $total]
}
lappend row [llength $bare]
puts "flat: $mode $corner setup [lindex $row 2] ps (total [lindex $row 3]), hold [lindex $row 4] ps (total [lindex $row 5])"
if {[llength $bare]} {
    puts "flat: [llength $bare] driven nets have no parasitics, such as [lrange $bare 0 4]"
}

# Report the worst paths for the record
set paths [file rootname $result_file].rpt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths
report_checks -path_delay max -fields {slew capacitance} -digits 1 >> $paths
report_checks -path_delay min -fields {slew capacitance} -digits 1 >> $paths
puts "flat: worst paths in $paths"

set out [open $result_file w]
puts $out $row
close $out
