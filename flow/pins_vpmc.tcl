# Top pins

# Find the spine and the west channel from the partitions
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set spine_left 0.0
set spine_right $die_width
set channel_bottom 0.0
set channel_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
        if {[$box yMin] == 0} {
            set channel_bottom [expr {[$box yMax] / double($dbu)}]
        } else {
            set channel_top [expr {[$box yMin] / double($dbu)}]
        }
    } else {
        set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
    }
}

# Triangle input and clock north, raster ports south, the rest west
# The west pins enter through the channel between u_part0 and u_part2, since
# the partitions hold M4 to M6 above and below it.
proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}
set spine_span [format "%.3f-%.3f" $spine_left $spine_right]
set_io_pin_constraint -region top:$spine_span -pin_names [port_names $block {clk tri_*}]
set_io_pin_constraint -region bottom:$spine_span -pin_names [port_names $block {rast_*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $channel_bottom $channel_top] \
    -pin_names [port_names $block {rst_n pclk presetn apb_* pwr_* scan_* test_mode}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude right:* \
    -exclude top:0-$spine_left -exclude top:$spine_right-$die_width \
    -exclude bottom:0-$spine_left -exclude bottom:$spine_right-$die_width

