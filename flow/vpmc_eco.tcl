# Settings of the top's logic ECO, release 1.1

# Registers whose next value the patch rewrites: the fill count of each
# raster port's FIFO and the crossbar's credit count of each port
set eco_registers [list {u_xbar.g_port\[*\].u_fifo.stored\[*\]} {u_xbar.port_credits\[*\]}]

# Cells that end a cone: flops, clock gates and latches of the kit
set eco_leaf_masters {DFF* SDF* ICG* DHL* DLL* ASYNC*}

# Hold slack that each ECO path is padded to at the fast corner, in ps: the
# 10 ps target of release 1.1 at the top, and 4 ps for the difference between
# the timing here (the sign-off's parasitics, the ECO's own nets estimated)
# and the sign-off after routing, which read up to 1.5 ps lower on the first
# ECO layout
set eco_hold_target 14.0

# Setup slack, in ps at the slow corner, that the new cones are repaired to
# and that hold padding must leave
set eco_setup_floor 35.0

# Setup slack, in ps at the slow corner, beyond the floor that a pin needs to
# take a hold cell: about what the slowest hold cell adds there
set eco_hold_setup_room 30.0

# Delay cells for hold padding, the shortest first; flavours of one size
# share a footprint, so a cell that falls short is swapped in place
set eco_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# Most hold cells in series before one endpoint
set eco_hold_depth 3

