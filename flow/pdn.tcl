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
    # M8 and M9 carry the rails alone, so their straps take nearly the kit's
    # widest metal at its closest spacing; below 1.8 um a strap needs no second
    # cut where it is joined.
    foreach layer {M7 M9} width [list 0.544 $bump_strap_width] spacing [list 0.544 $bump_strap_spacing] \
            pitch [list $strap_pitch [expr {2 * ($bump_strap_width + $bump_strap_spacing)}]] {
        column_straps $layer {VDDP VSS} 0.0 $spine_left $width $spacing $pitch
        column_straps $layer {VDD VSS} $spine_left $spine_right $width $spacing $pitch
        column_straps $layer {VDDP VSS} $spine_right $die_right $width $spacing $pitch
    }

    # M8 across the die with the three rails in turn
    # Each strap is joined only to straps of its own rail above and below it.
    add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
        -pitch [expr {3 * ($bump_strap_width + $bump_strap_spacing)}] -offset 2.0 -nets {VSS VDD VDDP}

    # The via arrays between M6 and M7, and between M8 and M9, are spread to the
    # cut spacing of the kit's rule deck. Between M6 and M7 that is a full array
    # at 80 nm in both directions (21 cuts where a partition pin meets a strap),
    # because a sparser array of 6 cuts left a third of the partitions' drop in V6.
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

    # Partitions take their own rail and ground on M7 and M8
    # The whole partition current crosses these layers from the bumps to the
    # partitions' M6 pins, so over a partition the M7 straps stand twice as
    # dense as over the spine, and M8 carries VDDP and VSS alone.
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
