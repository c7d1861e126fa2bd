# Damaged copies of a partition view

set damage $::env(DAMAGE)
set input $::env(INPUT)
set output $::env(OUTPUT)

set file [open $input]
set text [read $file]
close $file

switch $damage {
    port {
        # Rename the idle output in the netlist, as a port left behind by a late edit
        set count [regsub -all {\mpart_idle\M} $text part_idle_renamed text]
        set what "port part_idle renamed in $count places"
    }
    object {
        # Point the first reference pin at a flop that does not exist
        set count [regsub {(-reference_pin \[get_pins \{)([^/]*)/} $text {\1damaged_missing/} text]
        set what "a reference pin now names damaged_missing"
    }
    default {
        puts "damage: FAIL unknown damage $damage"
        exit 1
    }
}
if {!$count} {
    puts "damage: FAIL nothing to damage in $input"
    exit 1
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "damage: $what, written to $output"
