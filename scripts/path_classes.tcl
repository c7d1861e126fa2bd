# Setup slack by path class

source flow/load.tcl

# Estimate wires from placement, or read the routed parasitics
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# Classes of each level, first match wins
# A class is a name, a start pattern and an end pattern, matched against the
# full names of the path's startpoint and endpoint.
if {$level eq "vpmc_part"} {
    set classes {
        {remap_loop {g_remap\[[0-9]\]\.u_remap\.u_macro/} {.*}}
        {remap_loop {.*} {g_remap\[[0-9]\]\.u_remap\.u_macro/}}
        {input_budget {^[a-z_]+(\[[0-9]+\])?$} {.*}}
        {output_budget {.*} {^[a-z_]+(\[[0-9]+\])?$}}
        {internal {.*} {.*}}
    }
} else {
    set classes {
        {credit_count {.*} {^u_(xbar\.(port_credits|outstanding)|tri_store\.fill|dist\.credits)}}
        {raster_triangle_ports {^(tri|rast)_} {.*}}
        {raster_triangle_ports {.*} {^(tri|rast)_}}
        {register_reads {.*} {^u_regs\.read_data}}
        {partition_boundary {^u_part[0-3]/} {.*}}
        {partition_boundary {.*} {^u_part[0-3]/}}
        {other_ports {^[a-z_]+(\[[0-9]+\])?$} {.*}}
        {other_ports {.*} {^[a-z_]+(\[[0-9]+\])?$}}
        {internal {.*} {.*}}
    }
}

# Worst path of every endpoint up to the limit
set limit [expr {[info exists ::env(CLASS_SLACK_LIMIT)] ? $::env(CLASS_SLACK_LIMIT) : 500.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
puts "classes: $level, [llength $paths] endpoints within $limit ps"

# Sort each into its class
foreach class $classes {
    set name [lindex $class 0]
    set count($name) 0
    set failing($name) 0
    set total($name) 0.0
}
foreach path $paths {
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    foreach class $classes {
        lassign $class name start_pattern end_pattern
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            incr count($name)
            if {$slack < 0} {
                incr failing($name)
                set total($name) [expr {$total($name) + $slack}]
            }
            if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
                set worst($name) [list $slack $start $end]
            }
            break
        }
    }
}

# Write one line a class
set report [open $::env(REPORT) w]
puts $report [format "%-22s %9s %9s %10s  %s" class endpoints failing "worst ps" "worst path"]
foreach class $classes {
    set name [lindex $class 0]
    if {[info exists written($name)]} {
        continue
    }
    set written($name) 1
    if {[info exists worst($name)]} {
        lassign $worst($name) slack start end
        set line [format "%-22s %9d %9d %10.1f  %s -> %s" $name $count($name) $failing($name) $slack $start $end]
    } else {
        set line [format "%-22s %9d %9d %10s" $name 0 0 "none"]
    }
    puts $report $line
    puts "classes: $line"
}
close $report
