# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow libraries, macros last
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Bar cells without a scan twin, so that every flop can become SDFH later
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the reset into each flop that would otherwise hold an unknown value
set_reset_gates -where_needed

# Infer clock gates from the kit's latch-based gate
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Read the RTL, leaving hardened levels as black boxes
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $assignment
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
# The top is built for area at high effort, because its spine is held to its
# starting utilization; the default build left it 1.3% larger.
set build_options [list -stages $out/stages]
if {[info exists ::env(SYNTH_AREA)] && $::env(SYNTH_AREA) eq "1"} {
    lappend build_options -effort high -goal area
}
puts "synthesis: building $top"
synthesize {*}$build_options

# Write the netlist and the reference of the RTL
write_netlist $out/$top.v
write_reference -findings $out/reference_findings.txt $out/reference.v
write_register_record $out/registers.tsv

# Write the reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate > $out/estimate.rpt

# Count standard cells (logic, flops and clock gates) and macros
set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 macros 0 cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        # A black box has no area until its own view is read
        dict incr counts macros
        continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    dict incr counts cells
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } else {
        dict incr counts logic
    }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
    if {[string match *area $name]} {
        set value [format %.1f $value]
    }
    puts $report "$name $value"
}
close $report
puts "synthesis: $top [dict get $counts cells] cells, [dict get $counts flops] flops, [dict get $counts macros] macros"
