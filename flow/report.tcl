# Placed timing and utilization

source flow/load.tcl
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
set mode [file rootname [file tail $sdc_file]]
set report_file $level_dir/reports/placed_$mode.rpt

# Count cells, flops, flavours and area
set counts [dict create cells 0 flops 0 clock_gates 0 taps 0 buffers 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
    if {[string match SDFH* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match BUF* $name]} {
        dict incr counts buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Utilization over the level's own area: the core, or the spine at the top
# The spine lies between the left column of partitions and the mirrored right one.
set own_area $core_area
if {$level eq "vpmc"} {
    set spine_left 0
    set spine_right [$core xMax]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$master getName] ne "vpmc_part"} {
            set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        } elseif {[$inst getOrient] eq "R0"} {
            set spine_left [expr {max($spine_left, [[$inst getBBox] xMax])}]
        } else {
            set spine_right [expr {min($spine_right, [[$inst getBBox] xMin])}]
        }
    }
    set own_area [expr {($spine_right - $spine_left) * double([$core dy]) / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_area}]

set report [open $report_file w]
puts $report "Placed $level, mode $mode"
puts $report ""
dict for {name value} $counts {
    puts $report [format "%-12s %8d" $name $value]
}
puts $report [format "%-12s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "%-12s %8.1f um2" cell_area $cell_area]
puts $report [format "%-12s %8.1f um2" macro_area $macro_area]
puts $report [format "%-12s %8.1f um2" own_area $own_area]
puts $report [format "%-12s %8.1f %%" utilization $utilization]
close $report

# Slack and the worst paths at the slow corner, with ideal clocks
report_worst_slack -max >> $report_file
report_wns >> $report_file
report_tns >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report_file

# Worst paths out of each kind of macro, the remap loop among them
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $masters] {
    set outputs [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == output"]
    report_checks -path_delay max -through $outputs -group_path_count 3 -format end >> $report_file
    report_checks -path_delay max -through $outputs -fields {slew cap fanout} -digits 1 >> $report_file
}

# Show the summary in the log
set summary [open $report_file r]
puts [read $summary]
close $summary
