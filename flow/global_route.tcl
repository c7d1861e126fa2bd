# Global routing and repair on its parasitics

source flow/load.tcl
source flow/measure.tcl

# Keep vias off the SRAMs' pin edges
# The SRAMs' M4 pins lie 48 nm from the ends of their M4 supply stripes, so a
# via dropped onto a pin breaks the end-of-line rules. An M5 obstruction along
# each pin edge makes the router leave the pins on M4.
set dbu [$block getDbUnitsPerMicron]
set via_layer [[ord::get_db_tech] findLayer $pin_edge_obstruction_layer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $pin_edge_obstruction_masters} {
        continue
    }
    set box [$inst getBBox]
    set pin_x ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_x [lindex [$iterm getAvgXY] 1]
            break
        }
    }
    set inside [expr {round($pin_edge_obstruction_inside * $dbu)}]
    set outside [expr {round($pin_edge_obstruction_outside * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set left [expr {[$box xMin] - $outside}]
        set right [expr {[$box xMin] + $inside}]
    } else {
        set left [expr {[$box xMax] - $inside}]
        set right [expr {[$box xMax] + $outside}]
    }
    odb::dbObstruction_create $block $via_layer $left [$box yMin] $right [$box yMax]
}

# Keep a share of every layer for the detailed router
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose

# Repair setup, hold and slew on the routes, and route the changes again
estimate_parasitics -global_routing
global_route -start_incremental

# Free the ports that case analysis holds while slew and load are repaired
# Repair leaves nets that are constant in this mode alone, yet sign-off judges
# their slew in every mode.
if {[info exists case_repair_ports]} {
    unset_case_analysis [get_ports $case_repair_ports]
}
repair_design
if {[info exists case_repair_ports]} {
    set_case_analysis 0 [get_ports $case_repair_ports]
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repaired.rpt

# Report each corner on the final routes
estimate_parasitics -global_routing
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree $corners

write_db $::env(OUTPUT_DB)
