# Bump map check

# Read the settings as the flow does, the level's first and a grade's after it
if {[llength $argv] < 2} {
    puts "usage: tclsh scripts/bump_check.tcl UPF SETTINGS..."
    exit 2
}
set upf_file [lindex $argv 0]
foreach settings [lrange $argv 1 end] {
    source $settings
}
puts "bumps: [llength $bumps] bumps from [join [lrange $argv 1 end] {, }]"

# Take the supply nets from the power intent
set rails {}
set upf [open $upf_file]
foreach line [split [read $upf] \n] {
    if {[regexp {^\s*create_supply_net\s+(\S+)} $line -> net_name]} {
        lappend rails $net_name
    }
}
close $upf
if {![llength $rails]} {
    puts "bumps: FAIL $upf_file creates no supply net"
    exit 1
}

set faults 0
proc fault {text} {
    global faults
    puts "bumps: FAIL $text"
    incr faults
}

# Check each bump's rail, lattice point and pad
lassign $bump_outline outline_width outline_height
set half_pad [expr {$bump_pad / 2}]
set tolerance 1e-6
foreach bump $bumps {
    lassign $bump rail x y
    set place [format "%s bump at %.3f %.3f" $rail $x $y]
    if {$rail ni $rails} {
        fault "$place is on no supply net of $upf_file"
    }
    foreach value [list $x $y] origin [list $bump_origin_x $bump_origin_y] {
        set steps [expr {($value - $origin) / $bump_pitch}]
        if {abs($steps - round($steps)) > $tolerance} {
            fault "$place is off the array of $bump_pitch um pitch from [format {%.3f %.3f} $bump_origin_x $bump_origin_y]"
            break
        }
    }
    if {$x - $half_pad < -$tolerance || $y - $half_pad < -$tolerance
            || $x + $half_pad > $outline_width + $tolerance || $y + $half_pad > $outline_height + $tolerance} {
        fault "$place has its $bump_pad um pad off the $outline_width x $outline_height um die"
    }
}

# Check the distance between every two bumps, whatever their rails
set nearest inf
set count [llength $bumps]
for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $bumps $first] first_rail first_x first_y
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $bumps $second] second_rail second_x second_y
        set distance [expr {hypot($second_x - $first_x, $second_y - $first_y)}]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance < $bump_pitch - $tolerance} {
            fault [format "%s bump at %.3f %.3f and %s bump at %.3f %.3f are %.3f um apart, under the %.1f um pitch" \
                $first_rail $first_x $first_y $second_rail $second_x $second_y $distance $bump_pitch]
        }
    }
}

# Count each rail's bumps
foreach rail $rails {
    set rail_count 0
    foreach bump $bumps {
        if {[lindex $bump 0] eq $rail} {
            incr rail_count
        }
    }
    if {$rail_count} {
        puts "bumps: $rail on $rail_count bumps"
    } else {
        fault "$rail has no bump"
    }
}

if {$faults} {
    puts "bumps: FAIL $faults faults"
    exit 1
}
puts [format "bumps: PASS %d bumps, nearest two %.3f um apart, every pad on the die" $count $nearest]
