# SLVT share of the cells

set limit_pct 35.0
set_thread_count $::env(THREADS)
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST)] {
    if {![file readable $file]} {
        error "slvt: cannot read $file"
    }
}

# Link the top with the partition netlist
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vpmc

# Count standard cells by flavour, the top apart from each partition copy
# Macros, partitions and cells without function (taps, fill) are left out.
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        if {$master ni [concat vpmc_part $::env(MACROS)]} {
            error "slvt: [get_full_name $cell] is a $master, of no known flavour"
        }
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set level [expr {[regexp {^(u_part\d+)/} [get_full_name $cell] -> instance] ? $instance : "top"}]
    dict incr counts "$level $flavour"
    dict incr counts "$level all"
}
set parts [lsort [lsearch -all -inline -not [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] top]]
if {![llength $parts]} {
    error "slvt: the top netlist holds no partition"
}

# Judge the share of each level, and of the whole unit with all partition copies
proc count {level flavour} {
    expr {[dict exists $::counts "$level $flavour"] ? [dict get $::counts "$level $flavour"] : 0}
}
set rows {}
set failures 0
foreach level [list [lindex $parts 0] top all] {
    if {$level eq "all"} {
        set cells [tcl::mathop::+ {*}[lmap level [concat top $parts] {count $level all}]]
        set slvt [tcl::mathop::+ {*}[lmap level [concat top $parts] {count $level SL}]]
        set lvt [tcl::mathop::+ {*}[lmap level [concat top $parts] {count $level L}]]
        set name "whole unit"
    } else {
        set cells [count $level all]
        set slvt [count $level SL]
        set lvt [count $level L]
        set name [expr {$level eq "top" ? "vpmc (top alone)" : "vpmc_part ($level)"}]
    }
    set share [expr {100.0 * $slvt / $cells}]
    set result [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
        incr failures
    }
    lappend rows [list $name $cells $lvt $slvt [format %.1f $share] $result]
    puts "slvt: $result $name: $slvt SLVT of $cells cells, [format %.1f $share]%"
}

# Write the table for the run record
set table [open $::env(REPORT) w]
puts $table "Written by make slvt-check (scripts/slvt_check.tcl)"
puts $table "SLVT share of standard cells, at most [format %.0f $limit_pct]% per level and overall"
puts $table "Netlists $::env(TOP_NETLIST) $::env(PART_NETLIST)"
puts $table ""
puts $table [format "%-22s %8s %8s %8s %8s %6s" Level Cells LVT SLVT "SLVT %" Result]
foreach row $rows {
    puts $table [format "%-22s %8s %8s %8s %8s %6s" {*}$row]
}
close $table
puts "slvt: wrote $::env(REPORT)"

if {$failures} {
    error "slvt: $failures levels over $limit_pct% SLVT"
}
puts "slvt: every level within $limit_pct% SLVT"
