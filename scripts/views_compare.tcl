# Read-back slack against the sign-off run

package require json
package require sha256

proc fail {text} {
    puts "views: FAIL $text"
    exit 1
}

# Arguments: the sign-off folder, the tolerance in ps, a list of each level
# with its sign-off run and the final DEF that it judged, and the results
lassign $argv signoff_dir tolerance level_runs
set result_files [lrange $argv 3 end]
set run_of {}
set def_of {}
foreach {level run def} $level_runs {
    dict set run_of $level $run
    dict set def_of $level $def
}
if {![llength $result_files]} {
    fail "no read-back results named"
}
set corner_names {slow SS typical TT fast FF}

# Read each level's sign-off report, which must be of the final layout read back
set reports {}
proc report_of {level} {
    global reports signoff_dir run_of def_of
    if {[dict exists $reports $level]} {
        return [dict get $reports $level]
    }
    if {![dict exists $run_of $level]} {
        fail "no sign-off run is named for $level"
    }
    set file $signoff_dir/[dict get $run_of $level]/report.json
    if {![file readable $file]} {
        fail "no sign-off report at $file"
    }
    set in [open $file]
    set report [json::json2dict [read $in]]
    close $in
    set def [dict get $def_of $level]
    set hash [sha2::sha256 -hex -filename $def]
    if {![dict exists $report inputs $def] || [dict get $report inputs $def] ne $hash} {
        fail "the sign-off report $file is not of $def as it stands"
    }
    puts "views: $level sign-off [dict get $report verdict] on $def ($hash)"
    dict set reports $level $report
    return $report
}

# Compare worst setup and hold slack of each mode and corner
set misses 0
foreach file $result_files {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set in [open $file]
    set row [string trim [read $in]]
    close $in
    if {[llength $row] != 5} {
        fail "cannot read '$row' in $file"
    }
    lassign $row level mode corner setup hold
    set report [report_of $level]
    set line "views: $level $mode $corner"
    foreach {check value} [list setup $setup hold $hold] {
        set key ${check}_slack_${mode}_[dict get $corner_names $corner]_ns
        if {![dict exists $report figures $key]} {
            fail "the sign-off report of $level has no $key"
        }
        set signed [expr {[dict get $report figures $key] * 1000.0}]
        set gap [expr {$value - $signed}]
        set verdict [expr {abs($gap) <= $tolerance ? "match" : "MISS"}]
        if {$verdict eq "MISS"} {
            incr misses
        }
        append line [format " %s %.2f ps against %s %.2f ps (%+.2f, %s)" $check $value $key $signed $gap $verdict]
    }
    puts $line
}
if {$misses} {
    fail "$misses slacks differ from sign-off by more than $tolerance ps"
}
puts "views: every slack within $tolerance ps of sign-off"
