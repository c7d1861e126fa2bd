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

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.66

# Scan
set utilization_tolerance 0.015
set scan_chains 4
set strips_per_chain 4

# Checks after placement
set pin_edges {east *}

# Repair
set setup_margin 0.0
