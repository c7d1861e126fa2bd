# Top netlist with one clamp left open

set input $::env(INPUT_NETLIST)
set output $::env(OUTPUT_NETLIST)
set clamp $::env(CLAMP)

# Read the netlist
set file [open $input]
set text [read $file]
close $file

# Find the clamp cell by its escaped instance name
set start [string first "\\$clamp " $text]
if {$start < 0} {
    puts "damage: FAIL no clamp $clamp in $input"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]

# Tie its pass input high, so that the partition output goes through while the partitions are off
if {[regsub {\.B\(\s*[^)]*\)} $instance {.B(1'b1)} damaged] != 1} {
    puts "damage: FAIL clamp $clamp has no pass input B"
    exit 1
}
set file [open $output w]
puts -nonewline $file [string replace $text $start $end $damaged]
close $file
puts "damage: clamp $clamp passes while off in $output"
