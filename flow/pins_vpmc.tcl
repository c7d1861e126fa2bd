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

# Copy every signal pin of a reference layout, where the flow names one
# A speed grade keeps the pins of release 1.1's top, so that the chip takes
# either grade in the same place: place_pins would follow the grade's own
# netlist.
proc copy_pins {block def_file} {
    set tech [[ord::get_db] getTech]
    set in [open $def_file]
    set text [read $in]
    close $in
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: no PINS section in $def_file"
    }
    set copied {}
    foreach entry [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
            continue
        }
        set name [string map {\\ {}} $name]
        if {![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> status x y orient] || $orient ne "N"} {
            error "pins: $name has no placement facing N in $def_file"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of $def_file is not a port"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach {- layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry] {
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
        $bpin setPlacementStatus $status
        lappend copied $name
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $copied [$bterm getName]] < 0} {
            error "pins: [$bterm getName] has no pin in $def_file"
        }
    }
    puts "pins: [llength $copied] pins copied from $def_file"
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
    copy_pins $block $::env(PIN_REFERENCE_DEF)
} else {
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
}
