# Top settings

# Floorplan
set spine_utilization 0.52
set channel_height 8.1
set sram_master fakeram_256x64
set part_master vpmc_part
set sram_back_strip 5.4
set macro_halo 1.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Taps
set tap_distance 25.0

# Power grid
set strap_pitch 5.4
set bump_strap_pitch 12.0

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.62

# Scan
set utilization_tolerance 0.015
set top_chain_clocks {clk pclk}
set top_chain_ports {16 17}
set strips_per_chain 6

# Checks after placement
set pin_edges {north {clk tri_*} south {rast_*} west *}

# Repair
set setup_margin 0.0
