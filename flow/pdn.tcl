# Power grid

source flow/load.tcl

if {$level eq "vpmc_part"} {

    # Connect every cell and macro to the partition's own supplies
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Rails on M1 and M2, straps on M5 and M6, pins on M6
    # The top joins the partition only through its M6 straps, so every strap of
    # M6 becomes a pin. The M5 straps stand twice as dense as the M6 ones,
    # because a row that ends at a macro's keep-out loses its nearest M5 strap
    # and is otherwise fed over up to 5 um of rail.
    define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # Macros take fine M5 straps on their M4 supply pins, joined to the M6 straps
    # The core straps alone feed each register file through a few vias, which
    # dropped 1.4% at its estimated power.
    define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

} else {

    # Connect the partitions to the switched rail, and the rest to the always-on one
    # The first rule that matches a pin wins.
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $part_master} {
            lappend partitions $inst
            add_global_connection -net VDDP -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD$} -power
        }
    }
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect

    set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDP

    # Vertical straps of a rail pair over one column of the die
    proc column_straps {layer nets left right width spacing pitch} {
        set offset [expr {$left + 1.0}]
        set count [expr {int(floor(($right - $left - 2.0 - $width - $spacing) / $pitch)) + 1}]
        add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
            -offset $offset -number_of_straps $count -nets $nets
    }
    set dbu [$block getDbUnitsPerMicron]
    set spine_left 0.0
    set spine_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
        } else {
            set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
        }
    }
    set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]

    # Rails and straps up to M6 in the spine and channels
    # The partitions block M1 to M6, so these straps stop at their edges.
    define_pdn_grid -name top -voltage_domains CORE
    add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3 -nets {VDD VSS}
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513 -nets {VDD VSS}

    # M7 and M9 by column: the switched rail over the partitions, the always-on rail over the spine
    # pdngen trims the M7 straps that reach no layer above, so it first draws
    # M8 and M9 in a plain pattern, which the straps of the bumps replace
    # below. M7 and the layers under it stay as they were before the bumps
    # had straps of their own.
    foreach layer {M7 M9} width [list 0.544 $bump_strap_width] spacing [list 0.544 $bump_strap_spacing] \
            pitch [list $strap_pitch [expr {2 * ($bump_strap_width + $bump_strap_spacing)}]] {
        column_straps $layer {VDDP VSS} 0.0 $spine_left $width $spacing $pitch
        column_straps $layer {VDD VSS} $spine_left $spine_right $width $spacing $pitch
        column_straps $layer {VDDP VSS} $spine_right $die_right $width $spacing $pitch
    }
    add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
        -pitch [expr {3 * ($bump_strap_width + $bump_strap_spacing)}] -offset 2.0 -nets {VSS VDD VDDP}

    # The via arrays between M6 and M7 are spread to the cut spacing of the kit's
    # rule deck, a full array at 80 nm in both directions (21 cuts where a
    # partition pin meets a strap), because a sparser array of 6 cuts left a
    # third of the partitions' drop in V6.
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M6}
    add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
    add_pdn_connect -grid top -layers {M7 M8}
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

    # SRAMs take fine M5 straps on their M4 supply pins, joined to the M6 straps
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3 -nets {VDD VSS}
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}

    # Partitions take their own rail and ground on M7, and on the plain M8
    # The whole partition current climbs from the partitions' M6 pins through
    # M7, so over a partition the M7 straps stand twice as dense as over the
    # spine.
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master
    add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {$strap_pitch / 2}] \
        -offset 1.0 -nets {VDDP VSS}
    add_pdn_stripe -grid partitions -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
        -pitch [expr {2 * ($bump_strap_width + $bump_strap_spacing)}] -offset 1.0 -nets {VDDP VSS}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
    add_pdn_connect -grid partitions -layers {M7 M8}
    add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
}

pdngen

if {$level eq "vpmc"} {

    # Take out the plain M8 and M9, their vias and their pins
    set removed 0
    foreach net_name {VDD VDDP VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                    set plain [expr {[[$via getBottomLayer] getName] in {M7 M8}}]
                } else {
                    set plain [expr {[[$box getTechLayer] getName] in {M8 M9}}]
                }
                if {$plain} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] in {M8 M9}} {
                        odb::dbBox_destroy $box
                        incr removed
                    }
                }
            }
        }
    }
    puts "pdn: $removed shapes of the plain M8 and M9 taken out"

    # M8 and M9 from the bumps
    # The sign-off's drop analysis feeds each partition's whole current into
    # its M6 pins on its vertical centre line, and in each row of the bump
    # array the partition's two rails leave that line on opposite sides, each
    # towards its own pad (bump_rails in the settings). So the M8 tracks of the
    # band around each bump row are cut into stretches at the pads and next to
    # the centre lines. A stretch carries the rail of the pad that it leads to
    # from the centre line on three tracks in four, and the partition's other
    # rail on the fourth. Over the partitions M9 runs along the same tracks, so
    # that the current to the side has both layers. Under a pad M8 carries the
    # pad's rail, and M9 stands vertically over the pad's cell of the array.
    set tech [ord::get_db_tech]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set track_pitch [expr {$bump_strap_width + $bump_strap_spacing}]
    set half_pad [expr {$bump_pad / 2}]

    # Check that every pad lies on the die
    foreach bump $bumps {
        lassign $bump rail x y
        if {$x - $half_pad < 0 || $y - $half_pad < 0 || $x + $half_pad > $die_right || $y + $half_pad > $die_height} {
            error [format "pdn: the pad of the %s bump at %.3f %.3f lies off the %.3f x %.3f um die" \
                $rail $x $y $die_right $die_height]
        }
    }

    # Find the partitions' rails, columns and rows
    set part_power [[[lindex $partitions 0] findITerm VDD] getNet]
    set part_ground [[[lindex $partitions 0] findITerm VSS] getNet]
    set part_rails [list [$part_power getName] [$part_ground getName]]
    set part_columns {}
    set part_rows {}
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend part_columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        lappend part_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }

    # Sort the bumps into rows and columns
    set rows [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
    set columns [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
    set rail_at [dict create]
    foreach bump $bumps {
        lassign $bump rail x y
        dict set rail_at [lsearch -real $columns $x] [lsearch -real $rows $y] $rail
    }

    # Draw a supply box on its net's special wire
    proc supply_box {net_name layer_name left bottom right top} {
        global block dbu tech
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}] STRIPE
    }

    # Centre the M8 tracks in the die's height
    set track_count [expr {int(floor(($die_height - 2.0 - $bump_strap_width) / $track_pitch)) + 1}]
    set first_track [expr {($die_height - ($track_count - 1) * $track_pitch - $bump_strap_width) / 2}]
    set last_track_top [expr {$first_track + ($track_count - 1) * $track_pitch + $bump_strap_width}]

    # Fit the M9 straps under a pad
    set pad_straps [expr {int(floor(($bump_pad - $bump_strap_width) / $track_pitch)) + 1}]
    set strap_span [expr {($pad_straps - 1) * $track_pitch + $bump_strap_width}]

    # Keep both rails on M8 within one M7 pitch of a centre line
    # A gap in M8 over the line leaves the partition's nearest M7 strap of each
    # rail without a via, and the current then runs 2.5 um along the
    # partition's thin M6 pins to the next strap.
    set line_zone [expr {$strap_pitch / 2}]

    for {set track 0} {$track < $track_count} {incr track} {
        set bottom [expr {$first_track + $track * $track_pitch}]
        set top [expr {$bottom + $bump_strap_width}]

        # Find the nearest bump row
        set centre [expr {($bottom + $top) / 2}]
        set row 0
        for {set index 1} {$index < [llength $rows]} {incr index} {
            if {abs([lindex $rows $index] - $centre) < abs([lindex $rows $row] - $centre)} {
                set row $index
            }
        }

        # A track that is not wholly over a row of partitions carries the
        # partitions' power rail across the die. These tracks join the rail's
        # pads in the outer columns, and so the rail's halves on both sides of
        # the spine.
        set in_channel 1
        foreach part_row $part_rows {
            if {$bottom >= [lindex $part_row 0] && $top <= [lindex $part_row 1]} {
                set in_channel 0
            }
        }

        # Cut the track at the pads, and around the centre lines between them
        set pieces {}
        set edge 0.0
        set previous {}
        for {set column 0} {$column <= [llength $columns]} {incr column} {
            if {$column < [llength $columns]} {
                set x [lindex $columns $column]
                set pad_rail [dict get $rail_at $column $row]
                set stop [expr {$x - $half_pad}]
            } else {
                set pad_rail {}
                set stop $die_right
            }
            set middle [expr {($edge + $stop) / 2}]
            set cuts [list $edge $stop]
            set part_middle {}
            foreach part_column $part_columns {
                lassign $part_column part_left part_right
                if {$middle > $part_left && $middle < $part_right} {
                    set part_middle [expr {($part_left + $part_right) / 2}]
                    if {$part_middle > $edge && $part_middle < $stop} {
                        set zone_left [expr {$part_middle - $line_zone}]
                        set zone_right [expr {$part_middle + $line_zone}]
                        if {$zone_left - $edge < 2 * $track_pitch} {
                            set zone_left $edge
                        }
                        if {$stop - $zone_right < 2 * $track_pitch} {
                            set zone_right $stop
                        }
                        set cuts [list $edge $zone_left $zone_right $stop]
                    }
                }
            }

            # Give each stretch its rail
            foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
                if {$right - $left < 1e-6} {
                    continue
                }
                if {$part_middle ne "" && $left < $part_middle && $right > $part_middle} {
                    # Both rails take turns along the centre line
                    set kind stretch
                    set net_name [lindex $part_rails [expr {$track % 2}]]
                } elseif {$part_middle eq ""} {
                    # The spine favours the rail of the pads at its edges
                    set kind spine
                    set owner [expr {$previous ne "" ? $previous : $pad_rail}]
                    set other [expr {$owner eq "VDD" ? "VSS" : "VDD"}]
                    set net_name [expr {$track % 3 == 2 ? $other : $owner}]
                } else {
                    # A stretch leads away from the centre line to the pad on its
                    # far side, or to the near one where the far pad is not on a
                    # partition rail
                    set kind stretch
                    set away [expr {($left + $right) / 2 < $part_middle ? $previous : $pad_rail}]
                    set near [expr {($left + $right) / 2 < $part_middle ? $pad_rail : $previous}]
                    set owner [expr {$away in $part_rails ? $away : ($near in $part_rails ? $near : [$part_ground getName])}]
                    set other [lindex [lsearch -all -inline -not $part_rails $owner] 0]
                    set net_name [expr {$track % 4 == 3 ? $other : $owner}]
                }
                if {$in_channel} {
                    set net_name [$part_power getName]
                }
                lappend pieces [list $left $right $net_name $kind]
            }

            # Give the pad its own rail
            # Under a pad over a partition every fourth track still carries a
            # partition rail that the pad does not, so that each M7 strap there
            # reaches a track of its own rail. For the last M7 strap at a
            # partition's edge, which has no partition pin under it, that is the
            # only way up.
            if {$pad_rail ne ""} {
                set pad_left [expr {$x - $half_pad}]
                set pad_right [expr {$x + $half_pad}]
                set over_partition 0
                foreach part_column $part_columns {
                    if {$pad_right > [lindex $part_column 0] && $pad_left < [lindex $part_column 1]} {
                        set over_partition 1
                    }
                }
                set other [expr {$pad_rail eq [$part_power getName] ? [$part_ground getName] : [$part_power getName]}]
                set net_name [expr {$over_partition && $track % 4 == 3 ? $other : $pad_rail}]
                if {$in_channel} {
                    set net_name [$part_power getName]
                }
                lappend pieces [list $pad_left $pad_right $net_name pad $x]
                set edge $pad_right
                set previous $pad_rail
            }
        }

        # Draw M8 along the track, one box for each run of one rail
        set run_left 0.0
        for {set index 0} {$index < [llength $pieces]} {incr index} {
            lassign [lindex $pieces $index] left right net_name
            set next [lindex $pieces [expr {$index + 1}]]
            if {$next ne "" && [lindex $next 2] eq $net_name} {
                continue
            }
            set run_right [expr {$next eq "" ? $right : $right - $bump_strap_spacing / 2}]
            if {$run_right - $run_left >= $bump_strap_width} {
                supply_box $net_name M8 $run_left $bottom $run_right $top
            }
            set run_left [expr {$next eq "" ? $right : $right + $bump_strap_spacing / 2}]
        }

        # Lay M9 over the stretches, clear of the pads' straps
        set run_left {}
        for {set index 0} {$index < [llength $pieces]} {incr index} {
            lassign [lindex $pieces $index] left right net_name kind
            if {$kind ne "stretch"} {
                continue
            }
            set before [lindex $pieces [expr {$index - 1}]]
            set after [lindex $pieces [expr {$index + 1}]]
            if {$run_left eq ""} {
                set run_left [expr {[lindex $before 3] eq "pad" ? [lindex $before 4] + $strap_span / 2 + $bump_strap_spacing \
                    : ($index == 0 ? $left : $left + $bump_strap_spacing / 2)}]
            }
            if {[lindex $after 3] eq "stretch" && [lindex $after 2] eq $net_name} {
                continue
            }
            set run_right [expr {[lindex $after 3] eq "pad" ? [lindex $after 4] - $strap_span / 2 - $bump_strap_spacing \
                : ($after eq "" ? $right : $right - $bump_strap_spacing / 2)}]
            if {$run_right - $run_left >= $bump_strap_width} {
                supply_box $net_name M9 $run_left $bottom $run_right $top
            }
            set run_left {}
        }
    }

    # Stand the pads' M9 straps over each run of one rail in a column of the array
    for {set column 0} {$column < [llength $columns]} {incr column} {
        set x [lindex $columns $column]
        set run_bottom $first_track
        for {set row 0} {$row < [llength $rows]} {incr row} {
            set rail [dict get $rail_at $column $row]
            if {$row + 1 < [llength $rows] && [dict get $rail_at $column [expr {$row + 1}]] eq $rail} {
                continue
            }
            if {$row + 1 < [llength $rows]} {
                set boundary [expr {([lindex $rows $row] + [lindex $rows [expr {$row + 1}]]) / 2}]
                set run_top [expr {$boundary - $bump_strap_spacing / 2}]
            } else {
                set run_top $last_track_top
            }
            for {set strap 0} {$strap < $pad_straps} {incr strap} {
                set left [expr {$x - $strap_span / 2 + $strap * $track_pitch}]
                supply_box $rail M9 $left $run_bottom [expr {$left + $bump_strap_width}] $run_top
            }
            if {$row + 1 < [llength $rows]} {
                set run_bottom [expr {$boundary + $bump_strap_spacing / 2}]
            }
        }
    }

    # Alternate VDD and VSS on M9 over the spine, between its edge pads' straps
    set spine_first $spine_left
    set spine_last $spine_right
    foreach x $columns {
        if {$x + $half_pad > $spine_left && $x < ($spine_left + $spine_right) / 2} {
            set spine_first [expr {max($spine_first, $x + $strap_span / 2 + $bump_strap_spacing)}]
        }
        if {$x - $half_pad < $spine_right && $x > ($spine_left + $spine_right) / 2} {
            set spine_last [expr {min($spine_last, $x - $strap_span / 2 - $bump_strap_spacing)}]
        }
    }
    set spine_straps [expr {int(floor(($spine_last - $spine_first - $bump_strap_width) / $track_pitch)) + 1}]
    set left [expr {($spine_first + $spine_last - ($spine_straps - 1) * $track_pitch - $bump_strap_width) / 2}]
    for {set strap 0} {$strap < $spine_straps} {incr strap} {
        supply_box [expr {$strap % 2 ? "VSS" : "VDD"}] M9 $left $first_track [expr {$left + $bump_strap_width}] $last_track_top
        set left [expr {$left + $track_pitch}]
    }

    # Join M7, M8 and M9 wherever a rail's straps meet
    # M8 and M9 carry the rails alone, so their straps take nearly the kit's
    # widest metal at its closest spacing; below 1.8 um a strap needs no second
    # cut where it is joined. The vias between them are spread to the cut
    # spacing of the kit's rule deck.
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDP
    define_pdn_grid -existing -name bumps
    add_pdn_connect -grid bumps -layers {M7 M8}
    add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
    pdngen
}

# Place the top's pins once the grid stands, so that they keep off its straps
if {$level eq "vpmc"} {
    source flow/pins_vpmc.tcl
}

# Check that every supply pin is on the grid
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
if {$open_pins} {
    error "pdn: $open_pins supply pins are unconnected"
}

write_db $::env(OUTPUT_DB)
