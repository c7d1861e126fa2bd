# Power intent of vpmc

upf_version 2.0
set_design_top vpmc

# Power domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_PART -elements {u_part0 u_part1 u_part2 u_part3}

# Supply ports
create_supply_port VDD -direction in
create_supply_port VDDP -direction in
create_supply_port VSS -direction in

# Supply nets
create_supply_net VDD
create_supply_net VDDP
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDDP -ports VDDP
connect_supply_net VSS -ports VSS

# Primary supplies
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_PART -primary_power_net VDDP -primary_ground_net VSS

# Supply states
# VDDP is switched at the board regulator, because the kit has no power switch cell.
add_port_state VDD -state {ON 0.70}
add_port_state VDDP -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Power states of the unit
create_pst vpmc_pst -supplies {VDD VDDP VSS}
add_pst_state RUN -pst vpmc_pst -state {ON ON GND}
add_pst_state PART_OFF -pst vpmc_pst -state {ON OFF GND}

# Isolation of partition outputs
# The clamps already stand in the RTL as one vpmc_clamp_cell (a kit AND2 cell) in
# u_clamp on every partition output, enabled by the sequencer's clamp flop through
# u_clamp/pass. The chain outputs open in test mode alone, through
# u_clamp/scan_pass. These strategies describe those cells, so no cell is to be
# inserted.
set_isolation iso_part_out -domain PD_PART \
    -applies_to outputs \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_clamp/pass \
    -isolation_sense low \
    -location parent
map_isolation_cell iso_part_out -domain PD_PART -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_part_scan -domain PD_PART \
    -elements {u_part0/scan_out u_part1/scan_out u_part2/scan_out u_part3/scan_out} \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_clamp/scan_pass \
    -isolation_sense low \
    -location parent
map_isolation_cell iso_part_scan -domain PD_PART -lib_cells {AND2x2_ASAP7_75t_R}

# Partition inputs
# The top drives them from VDD, with the partition reset asserted and the clock
# stopped while VDDP is off.
set_isolation iso_part_in -domain PD_PART -applies_to inputs -no_isolation
