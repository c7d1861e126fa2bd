# Layout picture

# Draw one level's DEF to a PNG, with the partition abstract where the top
# needs it. Inputs come from the environment: LEVEL, DEF, IMAGE, and PART_LEF
# for the top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$::env(LEVEL) eq "vpmc"} {
    read_lef $::env(PART_LEF)
}
read_def $::env(DEF)

# Show cells and macros, and the signal wires of a routed layout
# The supply nets stay hidden, since the straps above M6 would cover the die.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}

# Frame the whole die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1400 $::env(IMAGE)
