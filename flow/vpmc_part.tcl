# Partition settings

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.5
set core_margin 1.08
set remap_master fakeregfile_128x64
set batch_master fakeregfile_64x64
set macro_halo 1.0
set macro_channel 14.04
set remap_east_gap 16.2
set batch_east_gap 10.8
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Taps
set tap_distance 25.0

# Power grid
set grid_pin_layer M6
set strap_pitch 5.4
set rail_strap_pitch 2.7
set macro_strap_pitch 1.08

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
set pin_edge_obstruction_masters {fakeregfile_128x64 fakeregfile_64x64}
set pin_edge_obstruction_layer M5
set pin_edge_obstruction_inside 0.1
set pin_edge_obstruction_outside 0.3

# Placement
set place_density 0.66

# Fill and decaps of every flavour, since a gap takes the flavour of its neighbours
set fill_cells {}
foreach flavour {R L SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}

# Scan
set utilization_tolerance 0.015
set scan_chains 4
set strips_per_chain 4

# Checks after placement
set pin_edges {east *}

# Repair
set setup_margin 0.0
set hold_margin 10.0

# Clock tree
# Fast buffers keep the insertion under 300 ps at the slow corner, and the
# tight skew bound keeps the remap loop and its copies within 20 ps.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_cluster_size 32
set clock_pin_slew 20.0
