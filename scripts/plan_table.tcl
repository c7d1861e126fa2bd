# Utilization and channel table from the plan check

proc fail {text} {
    puts stderr $text
    exit 1
}

lassign $argv table_file
set reports [lrange $argv 1 end]
if {![llength $reports]} {
    fail "plan table: no reports named"
}

set rows {}
set failures 0
set channels 0
foreach report $reports {
    if {![file readable $report]} {
        fail "plan table: cannot read $report"
    }
    set in [open $report]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {![regexp {^Plan check of (\S+), floorplan$} [lindex $lines 0] -> level]} {
        fail "plan table: $report is no plan check at the floorplan"
    }

    # Collect the utilization after the scan swap, and the top's channels
    set found 0
    foreach line [lrange $lines 1 end] {
        if {[regexp {^(pass|FAIL) (utilization ([\d.]+)%.*)$} $line -> result text value]} {
            lappend rows [list $level utilization "$value%" $result]
            incr found
        } elseif {[regexp {^(pass|FAIL) channel (\S+) to (\S+) is ([\d.]+) um$} $line -> result one other width]} {
            lappend rows [list $level "channel $one to $other" "$width um" $result]
            incr channels
        } else {
            continue
        }
        if {$result ne "pass"} {
            incr failures
        }
    }
    if {$found != 1} {
        fail "plan table: $report holds $found utilization lines"
    }
}
if {!$channels} {
    fail "plan table: no channel line in [join $reports {, }]"
}

set out [open $table_file w]
puts $out "Written by make plan-table (scripts/plan_table.tcl)"
puts $out "Utilization after the scan swap, and channels between partitions"
puts $out "Reports [join $reports { }]"
puts $out ""
puts $out [format "%-10s %-26s %10s %6s" Level Figure Measured Result]
foreach row $rows {
    puts $out [format "%-10s %-26s %10s %6s" {*}$row]
    puts "plan table: [lindex $row 3] [lindex $row 0] [lindex $row 1] [lindex $row 2]"
}
close $out
puts "plan table: wrote $table_file"

if {$failures} {
    fail "plan table: $failures targets missed"
}
