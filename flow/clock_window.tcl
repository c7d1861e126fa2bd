# Partitions' clock window at the top

# Centre of some pins, in microns
proc pin_centre {pins} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron]) * [llength $pins]}]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[$block findITerm [get_full_name $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    }
    list $x $y
}

# Root of the partitions' clock branch: the last held buffer on the way up
# from a partition clk pin. Below it, buffers alone must lead to the four
# pins, each through the same number of them.
proc partition_clock_driver {} {
    global part_master
    set block [ord::get_db_block]
    set partitions [get_cells -filter "ref_name == $part_master"]
    set net [[[$block findInst [get_full_name [lindex $partitions 0]]] findITerm clk] getNet]
    set root ""
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set root $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$root eq ""} {
        error "clock window: no held buffer drives the partitions' clk pins"
    }

    # Check the branch below the root
    set depths {}
    set queue [list [list $root 1]]
    while {[llength $queue]} {
        lassign [lindex $queue end] inst depth
        set queue [lrange $queue 0 end-1]
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[[$load getMaster] getName] eq $part_master && [[$iterm getMTerm] getName] eq "clk"} {
                lappend depths $depth
            } elseif {[string match BUF* [[$load getMaster] getName]]} {
                lappend queue [list $load [expr {$depth + 1}]]
            } else {
                error "clock window: [$root getName] also drives [$load getName]"
            }
        }
    }
    if {[llength $depths] != [llength $partitions] || [llength [lsort -unique $depths]] != 1} {
        error "clock window: [$root getName] reaches [llength $depths] partition clk pins at depths [lsort -unique $depths]"
    }
    return $root
}

# Offset of the window's middle from the middle of the top's registers and
# SRAMs, the top's first and last arrival, and the room that the window leaves
# at its nearer end
proc window_offset {} {
    global part_master sram_master partition_clock_window
    set top_times [lsort -real [lmap pin [clock_sink_pins clk [list $sram_master]] {get_property $pin arrival_max_rise}]]
    set first [lindex $top_times 0]
    set last [lindex $top_times end]
    set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $part_master"] -filter "name == clk"]
    set pin_times [lmap pin $partition_pins {get_property $pin arrival_max_rise}]
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
    lassign $partition_clock_window window_start window_end
    set offset [expr {$pin_mean + ($window_start + $window_end) / 2 - ($first + $last) / 2}]
    set room [expr {min($first - $pin_mean - $window_start, $pin_mean + $window_end - $last)}]
    list $offset $first $last $room
}

# Give the buffer the candidate cell that brings the window's middle nearest to
# the middle of the top's registers and SRAMs
# The parasitics are estimated again for each candidate from the placement,
# or taken as they stand (extracted) when no estimate is named. The times are
# taken without derates, as the window is, so this unsets them and must follow
# the session's timing reports.
proc centre_partition_window {buffer candidates estimate} {
    global part_master partition_clock_window
    source $::env(PART_VIEW_DIR)/${part_master}_clock.tcl
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    unset_timing_derate

    # Release a held buffer for the swaps, which the database refuses on held
    # cells, and hold it again afterwards
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set best_offset 1e9
    foreach candidate $candidates {
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        if {$estimate ne ""} {
            estimate_parasitics $estimate
        }
        set offset [lindex [window_offset] 0]
        puts [format "clock window: %s puts the window's middle %+.1f ps off the top's registers" $candidate $offset]
        if {abs($offset) < abs($best_offset)} {
            set best $candidate
            set best_offset $offset
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    $buffer setDoNotTouch $held
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    lassign [window_offset] best_offset first last
    puts [format "clock window: %s kept, the top's registers at %.1f to %.1f ps, the window's middle %+.1f ps off theirs" \
        $best $first $last $best_offset]
    return $best_offset
}
