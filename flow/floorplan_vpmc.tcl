# Top outline, partitions, SRAMs and pins

# Find blocks by master, in name order
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set partitions [instances_of $block $part_master]
set srams [instances_of $block $sram_master]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "floorplan: expected 4 $part_master and 2 $sram_master, found [llength $partitions] and [llength $srams]"
}

# Size the spine from the top's own cells and SRAMs alone
# The partitions count as macros above, so they are taken out again.
set part_db [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_db getWidth] / double($dbu)}]
set part_height [expr {[$part_db getHeight] / double($dbu)}]
set own_macro_area [expr {$macro_area - 4 * $part_width * $part_height}]
# The north row stands on a whole number of the M4 and M6 track pitches, so
# that the partitions' pins lie on the top's tracks, and the die ends on the
# next whole row above it.
set north_y [snap [expr {$part_height + $channel_height}] $pin_track_step]
set die_height [expr {ceil(($north_y + $part_height) / $row_height - 1e-6) * $row_height}]
# The spine holds the top's cells at the starting utilization, unless the
# settings fix its width to keep an outline
if {[info exists fixed_spine_width]} {
    set spine_width $fixed_spine_width
} else {
    set spine_width [snap [expr {($cell_area + $own_macro_area) / $spine_utilization / $die_height}] $site_width]
}
set die_width [expr {2 * $part_width + $spine_width}]
set spine_left $part_width
set spine_right [expr {$part_width + $spine_width}]
puts [format "floorplan: partitions %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um" \
    $part_width $part_height $spine_width $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions 2x2 around the spine, their pin edges facing it
# The left column stands in R0 and the right one mirrored, with the channel
# between the north and south rows.
foreach inst $partitions x [list 0 $spine_right 0 $spine_right] y [list $north_y $north_y 0 0] \
        orient {R0 MY R0 MY} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Channels carry wires and repair buffers only
foreach y [list $part_height] {
    foreach {left right} [list 0 $spine_left $spine_right $die_width] {
        set channel [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($north_y * $dbu)}]]
        $channel setSoft
    }
}

# SRAMs stacked at the north end of the spine, under the triangle input
# Their pins (west side in R0) face the wider strip toward u_part0; the narrow
# strip behind them holds the clamps and capture flops of u_part1.
set sram_db [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_db getHeight] / double($dbu)}]
set sram_x [snap [expr {$spine_right - $sram_back_strip - $sram_width}] $site_width]
set sram_y [snap [expr {$die_height - $sram_height - $macro_halo}] $row_height]
foreach inst $srams {
    place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0
    set sram_y [snap [expr {$sram_y - $sram_height - 2 * $macro_halo}] $row_height]
}

# Keep each partition output's clamp as the first gate behind the partition
# An output floats while VDDP is off, so a buffer on the always-on rail ahead
# of the clamp would draw crowbar current, and a clamp merged into other
# logic no longer isolates. Repair leaves the clamps and these nets alone.
set clamp_nets 0
set clamps {}
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        $net setDoNotTouch 1
        incr clamp_nets
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] getName] ne $clamp_master} {
                error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] reaches [$load_inst getName] ahead of a clamp"
            }
            $load_inst setDoNotTouch 1
            lappend clamps $load_inst
        }
        if {[llength [$net getBTerms]]} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] reaches a port ahead of a clamp"
        }
    }
}
puts "floorplan: [llength [lsort -unique $clamps]] clamps and $clamp_nets partition output nets kept from repair"
