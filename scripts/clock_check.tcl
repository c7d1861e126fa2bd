# Clock insertion and skew across the hierarchy

source scripts/flat_design.tcl
source flow/vpmc_part.tcl

# Budgets in ps
# The level budgets are sums that reach 595 ps only with the 5% late derate,
# so they are measured without derates, and the flat ones with it.
set limits [dict create \
    flat_insertion 595.0 flat_skew 100.0 \
    part_pin_insertion 240.0 part_pin_spread 10.0 \
    part_insertion 300.0 part_skew 60.0 loop_skew 20.0]
set rows {}
set failures 0

proc row {budget limit measured passed {where ""}} {
    lappend ::rows [list $budget $limit $measured [expr {$passed ? "pass" : "FAIL"}] $where]
    if {!$passed} {
        incr ::failures
    }
    puts [format "clock: %-4s %s: %s against %s %s" [expr {$passed ? "pass" : "FAIL"}] $budget $measured $limit $where]
}

if {[llength $bare]} {
    puts "clock: [llength $bare] driven nets have no parasitics, such as [lrange $bare 0 4]"
}

# Collect the sinks: register clock pins and the macros' clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_cells [get_cells -hierarchical -filter [join [lmap macro $::env(MACROS) {format "ref_name == %s" $macro}] " || "]]
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
puts "clock: [dict size $sinks] sinks, [llength $macro_cells] macros among them"

# Read the rising edge's arrival at each sink, first with the late derate of
# the constraints and then without derates
proc arrivals {pins} {
    set found [dict create]
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || ![string is double $time] || abs($time) > 1e6} {
            error "clock: no arrival at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] $time
    }
    return $found
}
set part_pins [lmap partition $partitions {get_pins [get_full_name $partition]/clk}]
set late [arrivals [dict values $sinks]]
unset_timing_derate
set nominal [arrivals [dict values $sinks]]
set nominal_pins [arrivals $part_pins]

# Sort the sinks by the clock that reaches them
set clocks [dict create]
dict for {name pin} $sinks {
    set reaching [get_property $pin clocks]
    if {[llength $reaching] != 1} {
        error "clock: $name is reached by [llength $reaching] clocks"
    }
    dict lappend clocks [get_full_name $reaching] $name
}

# Find the earliest and latest of some sinks in one arrival table
proc extremes {table names} {
    set sorted [lsort -real -stride 2 -index 1 [concat {*}[lmap name $names {list $name [dict get $table $name]}]]]
    return [list [lindex $sorted 1] [lindex $sorted end] [lindex $sorted 0] [lindex $sorted end-1]]
}

# Judge the insertion and skew of each clock flat, with the late derate
dict for {clock names} $clocks {
    lassign [extremes $late $names] earliest latest first last
    row "$clock insertion, flat, late derate" [dict get $limits flat_insertion] [format %.1f $latest] \
        [expr {$latest <= [dict get $limits flat_insertion]}] $last
    set skew [expr {$latest - $earliest}]
    row "$clock skew, flat, late derate" [dict get $limits flat_skew] [format %.1f $skew] \
        [expr {$skew <= [dict get $limits flat_skew]}] "$first to $last"
}

# Judge the top tree to the partition clk pins, without derate
lassign [extremes $nominal_pins [dict keys $nominal_pins]] earliest latest first last
row "partition clk pins, latest" [dict get $limits part_pin_insertion] [format %.1f $latest] \
    [expr {$latest <= [dict get $limits part_pin_insertion]}] $last
set spread [expr {$latest - $earliest}]
row "partition clk pins, spread" [dict get $limits part_pin_spread] [format %.1f $spread] \
    [expr {$spread <= [dict get $limits part_pin_spread]}] "$first to $last"

# Find the registers and macros that drive some pins through logic
proc launching_cells {pins registers} {
    set found [dict create]
    set seen [dict create]
    set queue $pins
    while {[llength $queue]} {
        set pin [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[dict exists $registers $name]} {
                dict set found $name 1
            } else {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
    }
    return [dict keys $found]
}
set registers [dict create]
foreach cell [concat [all_registers -cells] $macro_cells] {
    dict set registers [get_full_name $cell] 1
}

# Judge each partition from its clk pin, without derate
set partition_flops {}
foreach partition $partitions {
    set instance [get_full_name $partition]
    set prefix "$instance/"
    set pin_time [dict get $nominal_pins ${prefix}clk]
    set names [lsearch -all -inline -glob [dict keys $nominal] "$prefix*"]
    set inside [dict create]
    foreach name $names {
        dict set inside $name [expr {[dict get $nominal $name] - $pin_time}]
    }
    lassign [extremes $inside $names] earliest latest first last
    row "$instance insertion from its clk pin" [dict get $limits part_insertion] [format %.1f $latest] \
        [expr {$latest <= [dict get $limits part_insertion]}] $last
    set skew [expr {$latest - $earliest}]
    row "$instance skew" [dict get $limits part_skew] [format %.1f $skew] \
        [expr {$skew <= [dict get $limits part_skew]}] "$first to $last"
    foreach name $names {
        if {![string match SDF* [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]]} {
            continue
        }
        lappend partition_flops $name
    }

    # Judge the remap copies with the registers at both ends of the loop
    # through them: those that capture their read data and those that launch
    # their writes
    set copies {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $remap_master"] {
        if {[string first $prefix [get_full_name $cell]] == 0} {
            lappend copies $cell
        }
    }
    if {![llength $copies]} {
        error "clock: no $remap_master in $instance"
    }
    set outputs [get_pins -of_objects $copies -filter "direction == output"]
    set loop [dict create]
    foreach end [find_timing_paths -from $outputs -group_path_count 1000000 -endpoint_path_count 1] {
        dict set loop [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
    }
    set captures [dict size $loop]
    set writes {}
    foreach pin [get_pins -of_objects $copies -filter "direction == input"] {
        if {[string match w* [get_property $pin lib_pin_name]] && ![sta::is_clock $pin]} {
            lappend writes $pin
        }
    }
    foreach name [launching_cells $writes $registers] {
        dict set loop $name 1
    }
    set loop_sinks {}
    dict for {name pin} $sinks {
        if {[dict exists $loop [get_full_name [get_cells -of_objects $pin]]]} {
            lappend loop_sinks $name
        }
    }
    lassign [extremes $nominal $loop_sinks] earliest latest first last
    set skew [expr {$latest - $earliest}]
    row "$instance remap copies and loop registers, skew" [dict get $limits loop_skew] [format %.1f $skew] \
        [expr {$skew <= [dict get $limits loop_skew]}] "[llength $loop_sinks] sinks, $first to $last"
    puts "clock: $instance loop has [llength $copies] remap copies, $captures capturing and [expr {[dict size $loop] - $captures}] more launching registers"
}

# Hold the top's flops and SRAMs on clk inside the partitions' window, without derate
lassign [extremes $nominal $partition_flops] window_start window_end
set outside 0
set worst 0.0
set worst_name ""
foreach name [dict get $clocks clk] {
    if {[regexp {^u_part\d+/} $name]} {
        continue
    }
    set time [dict get $nominal $name]
    set excess [expr {max($window_start - $time, $time - $window_end, 0.0)}]
    if {$excess > 0} {
        incr outside
        if {$excess > $worst} {
            set worst $excess
            set worst_name $name
        }
    }
}
row "top clk sinks outside [format %.1f $window_start] to [format %.1f $window_end]" 0 $outside \
    [expr {$outside == 0}] [expr {$outside ? [format "worst %s by %.1f" $worst_name $worst] : ""}]

# Write the table for the run record
set table [open $::env(REPORT) w]
puts $table "Written by make clock-check (scripts/clock_check.tcl)"
puts $table "Clock tree of vpmc, flat, $corner corner"
puts $table "Netlists $::env(TOP_NETLIST) $::env(PART_NETLIST)"
puts $table "Parasitics $::env(TOP_SPEF) $::env(PART_SPEF)"
puts $table "Times in ps from the top's clock pin, or from the partition's clk pin inside a partition"
puts $table ""
puts $table [format "%-58s %8s %10s %6s  %s" Budget Limit Measured Result Where]
foreach line $rows {
    puts $table [format "%-58s %8s %10s %6s  %s" {*}$line]
}
close $table
puts "clock: wrote $::env(REPORT)"

if {[llength $bare]} {
    error "clock: [llength $bare] driven nets have no parasitics"
}
if {$failures} {
    error "clock: $failures budgets missed"
}
puts "clock: every budget met"
