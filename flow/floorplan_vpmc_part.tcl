# Partition outline, macros and pins

# Size the core at the starting utilization, 1.5 times wider than tall,
# unless the settings fix it, as a speed grade's do to keep the outline
if {[info exists fixed_core_size]} {
    lassign $fixed_core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
    set core_width [snap [expr {$core_height * $aspect_ratio}] $site_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# Find the macros by master, in name order
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set remap_macros [macros_of $block $remap_master]
set batch_macros [macros_of $block $batch_master]
if {[llength $remap_macros] != 3 || [llength $batch_macros] != 4} {
    error "floorplan: expected 3 $remap_master and 4 $batch_master, found [llength $remap_macros] and [llength $batch_macros]"
}

# Remap copies along the north edge, near the input pins
# The pins of every macro are on its west side in R0. The first two copies face
# each other across one channel, where the remap loop sits, and the third faces
# the open strip at the east end, next to the input FIFO.
set remap_master_db [[lindex $remap_macros 0] getMaster]
set remap_width [expr {[$remap_master_db getWidth] / double($dbu)}]
set remap_height [expr {[$remap_master_db getHeight] / double($dbu)}]
set remap_y [snap [expr {$core_top - $remap_height}] $row_height]
set third_x [snap [expr {$core_right - $remap_east_gap - $remap_width}] $site_width]
set second_x [expr {$third_x - $remap_width}]
set first_x [snap [expr {$second_x - $macro_channel - $remap_width}] $site_width]
place_macro -macro_name [[lindex $remap_macros 0] getName] -location [list $first_x $remap_y] -orientation MY
place_macro -macro_name [[lindex $remap_macros 1] getName] -location [list $second_x $remap_y] -orientation R0
place_macro -macro_name [[lindex $remap_macros 2] getName] -location [list $third_x $remap_y] -orientation MY

# Batch macros along the south edge, in two facing pairs
# Each pair shares one channel with the readout of its two viewports, and the
# pairs stand one channel apart so that the words can leave eastwards.
set batch_master_db [[lindex $batch_macros 0] getMaster]
set batch_width [expr {[$batch_master_db getWidth] / double($dbu)}]
set pair_width [expr {2 * $batch_width + $macro_channel}]
set east_pair_x [snap [expr {$core_right - $batch_east_gap - $pair_width}] $site_width]
set west_pair_x [snap [expr {$east_pair_x - $macro_channel - $pair_width}] $site_width]
foreach pair_x [list $west_pair_x $east_pair_x] macros [list [lrange $batch_macros 0 1] [lrange $batch_macros 2 3]] {
    set right_x [snap [expr {$pair_x + $batch_width + $macro_channel}] $site_width]
    place_macro -macro_name [[lindex $macros 0] getName] -location [list $pair_x $core_bottom] -orientation MY
    place_macro -macro_name [[lindex $macros 1] getName] -location [list $right_x $core_bottom] -orientation R0
}

# Pins on the east edge, which faces the spine in the top
# Distribution enters at the north, near the remap copies; each viewport's batch
# bus leaves at the south, in viewport order; clock, reset, status and test
# pins lie between.
proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "floorplan: no port matches $patterns"
    }
    return $names
}
proc edge_span {low high} {
    format "right:%.3f-%.3f" $low $high
}
set span [expr {$core_top - $core_bottom}]
set_io_pin_constraint -region [edge_span [expr {$core_bottom + 0.74 * $span}] [expr {$core_bottom + 0.98 * $span}]] \
    -pin_names [port_names $block {dist_valid dist_data*}]
set_io_pin_constraint -region [edge_span [expr {$core_bottom + 0.64 * $span}] [expr {$core_bottom + 0.74 * $span}]] \
    -pin_names [port_names $block {clk rst_n part_id* dist_credit part_idle scan_en test_mode scan_in* scan_out*}]
for {set viewport 0} {$viewport < 4} {incr viewport} {
    set top [expr {$core_bottom + (0.64 - 0.16 * $viewport) * $span}]
    set patterns [list bat_req\\\[$viewport\\\] bat_grant\\\[$viewport\\\] bat_valid\\\[$viewport\\\] \
        bat_last\\\[$viewport\\\] bat_credit\\\[$viewport\\\]]
    for {set bit [expr {64 * $viewport}]} {$bit < 64 * ($viewport + 1)} {incr bit} {
        lappend patterns bat_data\\\[$bit\\\]
    }
    set_io_pin_constraint -region [edge_span [expr {$top - 0.16 * $span}] $top] -pin_names [port_names $block $patterns]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude top:* -exclude bottom:*
