# Partitions' clock window at the top

# Buffer behind the partition clock gate that moves the partitions' window
# The builder balances the top's registers with the partitions' latest
# registers, from the latency in their timing views, so the top's registers
# usually come late in the window, and a buffer put behind the gate moves the
# window later. Where the branch is already too slow for that, the builder's
# own first buffer behind the gate takes the trim instead. With insert set, a
# buffer is put there if the branch has none of its own.
proc partition_branch_buffer {insert} {
    global part_master partition_branch_buffers
    set block [ord::get_db_block]
    set partition [get_full_name [lindex [get_cells -filter "ref_name == $part_master"] 0]]
    set net [[[$block findInst $partition] findITerm clk] getNet]
    set first ""
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        if {[string match partition_clock_delay* [$driver getName]]} {
            return $driver
        }
        set first $driver
        set net [[$driver findITerm A] getNet]
    }
    if {!$insert} {
        puts "clock window: [$first getName] behind [$driver getName] takes the trim"
        return $first
    }
    insert_buffer -net [$net getName] -buffer_cell [lindex $partition_branch_buffers 0] \
        -buffer_name partition_clock_delay -net_name partition_clock
    foreach inst [$block getInsts] {
        if {[string match partition_clock_delay* [$inst getName]]} {
            set buffer $inst
        }
    }
    puts "clock window: [$buffer getName] behind [$driver getName]"
    return $buffer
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
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    lassign [window_offset] best_offset first last
    puts [format "clock window: %s kept, the top's registers at %.1f to %.1f ps, the window's middle %+.1f ps off theirs" \
        $best $first $last $best_offset]
    return $best_offset
}
