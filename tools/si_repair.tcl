# Crosstalk ECO repair options

# Keep setup repair to sizes and buffers on the routed layout
set si_repair_options {-skip_remap -skip_cell_moves -skip_placing_again}
