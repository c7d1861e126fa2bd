# Top settings

# Floorplan
set spine_utilization 0.52
# Every grade keeps release 1.1's spine of 39.69 um, and so its die of
# 306.45 x 187.38 um and its pins, whatever its netlist's area; the spine was
# sized at the starting utilization from release 1.0's netlist.
set fixed_spine_width 39.690
set channel_height 8.1
set pin_track_step 0.192
set sram_master fakeram_256x64
set part_master vpmc_part
set clamp_master AND2x2_ASAP7_75t_R
set sram_back_strip 5.4
set macro_halo 1.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Taps
set tap_distance 25.0

# Power grid
set strap_pitch 5.4
set bump_strap_width 1.8
set bump_strap_spacing 1.0
set macro_strap_pitch 1.08

# Bumps
# The chip's bump plan puts every bump of the unit on one square array of
# 50 um pitch, made for the unit's outline and centred on it, so the bumps stay
# where they are whatever the netlist. Each pad is 16 um square on M9, fed at
# four points along each strap of its rail under it.
set bump_outline {306.45 187.38}
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9
set bump_feed_offsets {-6.0 -2.0 2.0 6.0}

# Rail of each bump, one row a line from the south, columns from the west
# Each partition draws its whole current on its vertical centre line, which
# lies 11.5 um from the second column and 38.5 um from the first. Its VDDP
# and VSS each take one bump in each of those columns, in opposite rows, so
# both rails see the same distances. The third column reaches 2.8 um into the
# spine: VDD takes it at both ends of the spine, and VSS in the middle rows,
# where it collects the spine's return and the partitions' far share.
set bump_rails {
    {VSS  VDDP VDD VDD VDDP VSS }
    {VDDP VSS  VSS VSS VSS  VDDP}
    {VDDP VSS  VSS VSS VSS  VDDP}
    {VSS  VDDP VDD VDD VDDP VSS }
}

# Place the array, centred on the outline, as a list of rail, x and y
set bump_origin_x [expr {([lindex $bump_outline 0] - ([llength [lindex $bump_rails 0]] - 1) * $bump_pitch) / 2}]
set bump_origin_y [expr {([lindex $bump_outline 1] - ([llength $bump_rails] - 1) * $bump_pitch) / 2}]
set bumps {}
set bump_y $bump_origin_y
foreach row $bump_rails {
    set bump_x $bump_origin_x
    foreach rail $row {
        lappend bumps [list $rail $bump_x $bump_y]
        set bump_x [expr {$bump_x + $bump_pitch}]
    }
    set bump_y [expr {$bump_y + $bump_pitch}]
}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25
set pin_edge_obstruction_masters {fakeram_256x64}
set pin_edge_obstruction_layer M5
set pin_edge_obstruction_inside 0.1
set pin_edge_obstruction_outside 0.3

# Placement
set place_density 0.62
# Keep none of the placer's buffering
# Its buffering on rough places left about 460 more cells in the top than the
# repair on the spread placement puts in.
set placement_repair_overflow 0

# Fill and decaps of every flavour, since a gap takes the flavour of its neighbours
set fill_cells {}
foreach flavour {R L SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}

# Scan
set utilization_tolerance 0.015
set top_chain_clocks {clk clk clk pclk}
set top_chain_ports {16 17 18 19}
# The stitch tries every strip count in steps of four up to this one, and
# keeps the one that gives the least wire in each band.
set strips_per_chain 96

# Checks after placement
set pin_edges {north {clk tri_*} south {rast_*} west *}

# Repair
# The functional mode holds these ports constant, so repair after the tree
# frees them for a moment to reach the slew of their trees, which sign-off
# judges in every mode.
set case_repair_ports {scan_en test_mode}
set setup_margin 0.0
set hold_margin 10.0
# Stop hold repair at the margin
# Padding the ends that already met it took about 730 buffers at global
# routing, on the partitions' batch outputs and the scan links of the crossbar.
set hold_padding 0

# Crosstalk ECO
# The top carries release 1.1's goal of 10 ps of hold at FF, which its own
# flow leaves short (about 6 ps), so the ECO pads the top's hold to 12 ps,
# with the picosecond that a round's next extraction loses and one to spare.
set si_top_hold_target 12.0

# Clock tree
# The builder balances the partitions' clk pins against the top's registers
# with the partitions' own insertion from their timing views.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_cluster_size 32

# Partitions' clock branch, built before the tree
# The root is sized after the tree from the candidates to centre the
# partitions' window on the top's registers, which spread over about as much
# as the window. The builder balances the top's registers with the partitions'
# latest registers, so the root mostly has to slow the branch, by up to 15 ps,
# and the candidates take in the slow R flavour.
set partition_clock_cell BUFx12f_ASAP7_75t_SL
set partition_pair_cell BUFx12f_ASAP7_75t_SL
set partition_clock_buffers {}
foreach flavour {SL L R} {
    foreach size {4f 5 6f 8 10 12 12f 16f 24} {
        lappend partition_clock_buffers BUFx${size}_ASAP7_75t_$flavour
    }
}
