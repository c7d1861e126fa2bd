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
    # M6 becomes a pin.
    define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # Macros take the M5 straps on their M4 supply pins
    define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
    add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

# Check that every supply pin is on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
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
