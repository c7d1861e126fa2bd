# Logic ECO on the released top's routed database
#
# Copies the new cones of the registers that the patch rewrites into the
# database, sweeps the gates that no longer drive anything, repairs the new
# cones for setup, pads the paths under the ECO's hold target with delay
# cells, places the new cells legally with every other cell locked, and routes
# the touched nets globally. The timing that the padding follows comes from
# the sign-off's extracted parasitics of the released layout; only the ECO's
# own nets are estimated, and a second pass after routing (eco_hold.tcl) pads
# again on the ECO's own extraction.

source flow/load.tcl
source flow/measure.tcl
source flow/vpmc_eco.tcl
source flow/eco_common.tcl

open_changes $level_dir/reports/eco_changes.txt

# Timing on the sign-off's parasitics of the released layout
foreach each $corners {
    read_spef -corner $each $::env(ECO_SPEF_[string toupper $each])
}

# Fillers give way to the new cells and come back after legalization
remove_fillers
global_route -start_incremental

# Every cell of the release stays where it is: locked until the new cells are
# legal, then back at its own placement status
lock_released

# Registers by their RTL name
proc register_name {inst} {
    regsub {\$_[A-Za-z0-9_]+$} [string map {\\ {}} [$inst getName]] {}
}
proc is_leaf_master {master} {
    global eco_leaf_masters
    if {[$master isBlock]} {
        return 1
    }
    foreach pattern $eco_leaf_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}
set register_of [dict create]
foreach inst [$block getInsts] {
    if {[is_leaf_master [$inst getMaster]] && ![[$inst getMaster] isBlock]} {
        dict set register_of [register_name $inst] $inst
    }
}

proc is_buffer_master {master} {
    expr {[string match BUF* [$master getName]] && [$master getType] eq "CORE"}
}

# The database's net for a leaf of a cone: a register's output, or a port
# behind its input and hold buffers, where the released logic reads it
proc leaf_net {leaf} {
    global block register_of
    if {[regexp {^register:(.*)/([^/]+)$} $leaf -> name pin]} {
        if {![dict exists $register_of $name]} {
            error "eco: the cone reads register $name, which the database lacks"
        }
        set iterm [[dict get $register_of $name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: register $name has no net on pin $pin"
        }
        return [$iterm getNet]
    }
    if {[regexp {^port:(.*)$} $leaf -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: the cone reads port $name, which the database lacks"
        }
        set net [$bterm getNet]
        while 1 {
            set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
            if {[llength $loads] != 1 || ![is_buffer_master [[[lindex $loads 0] getInst] getMaster]]} {
                return $net
            }
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
    }
    error "eco: leaf $leaf is neither a register nor a port"
}

# Read the cones
set register_entries {}
set gate_entries {}
set in [open $::env(ECO_CONES)]
while {[gets $in line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        register { lappend register_entries [lrange $line 1 end] }
        gate { lappend gate_entries [lrange $line 1 end] }
        default { error "eco: unknown line in the cones: $line" }
    }
}
close $in
puts "eco: [llength $register_entries] registers, [llength $gate_entries] gates to copy"

# Nets of the cones: leaves map to the database's nets, inner nets are new
set net_of [dict create]
proc cone_net {key} {
    global net_of block
    if {[dict exists $net_of $key]} {
        return [dict get $net_of $key]
    }
    if {[string match net:* $key]} {
        set name "eco_net_[string range $key 4 end]"
        if {[$block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
    } else {
        set net [leaf_net $key]
    }
    touch $net
    dict set net_of $key $net
    return $net
}

# Take the changed registers' data pins off their old cones
set sweep_nets {}
set changed_registers {}
foreach entry $register_entries {
    lassign $entry name pin key
    if {![dict exists $register_of $name]} {
        error "eco: register $name of the patch is not in the database"
    }
    set inst [dict get $register_of $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        lappend sweep_nets $old
        touch $old
    }
    lappend changed_registers [list $iterm $key]
}

# Copy the gates
set new_gates {}
set master_of [dict create]
foreach entry $gate_entries {
    lassign $entry index master_name inputs outputs
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: cell $master_name is not in the libraries"
    }
    set name "eco_cell_$index"
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin key} [concat $inputs $outputs] {
        [$inst findITerm $pin] connect [cone_net $key]
    }
    lappend new_gates $inst
    dict set master_of $name $master_name
    puts $changes [list added $name $master_name cone]
}
foreach pair $changed_registers {
    lassign $pair iterm key
    $iterm connect [cone_net $key]
}

# Sweep the gates that drive nothing any more, back from the old data nets
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other getIoType] ne "OUTPUT"} {
                return 0
            }
        }
    }
    return 1
}
proc sweepable {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![is_leaf_master $master] && ![$inst isDoNotTouch]}
}
set swept 0
set queue {}
foreach net $sweep_nets {
    set driver [driver_of $net]
    if {$driver ne ""} {
        lappend queue $driver
    }
}
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$inst getName} name] || ![sweepable $inst] || ![drives_nothing $inst]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            lappend inputs $net
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend sweep_nets $net
        }
    }
    puts $changes [list removed $name [[$inst getMaster] getName] swept]
    dict unset released_status $name
    odb::dbInst_destroy $inst
    incr swept
    foreach net $inputs {
        touch $net
        set driver [driver_of $net]
        if {$driver ne ""} {
            lappend queue $driver
        }
    }
}
# Nets left without any pin go with their wires
set dropped 0
foreach net [lsort -unique $sweep_nets] {
    if {![catch {$net getName} name] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "eco: copied [llength $new_gates] gates into [llength $changed_registers] cones, swept $swept gates and $dropped nets"

# Put each new gate where its neighbours are, for legalization to finish
proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} {
                continue
            }
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_gates {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && $pass < 3} {
            continue
        }
        set centre [neighbour_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_gates {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco: gate [$inst getName] has no placed neighbour"
    }
}

# Size and buffer the new cones for setup, with every released cell held
# Synthesis leaves sizing and threshold flavours to the layout, whose repair
# gave the released cells theirs; only the copied gates take part here.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_floor
foreach inst $held {
    $inst setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released_status $name] && ![string match eco_cell_* $name]} {
        lappend repair_cells $inst
        puts $changes [list added $name [[$inst getMaster] getName] "setup repair"]
    }
}
foreach inst $new_gates {
    if {[[$inst getMaster] getName] ne [dict get $master_of [$inst getName]]} {
        puts $changes [list sized [$inst getName] [[$inst getMaster] getName] "setup repair"]
    }
}
puts "eco: setup repair added [llength $repair_cells] cells"

# Hold padding, up to the ECO's target, with the setup floor kept
set hold_cells [pad_hold]

# Legalize the new cells around the locked released ones, route the touched
# nets globally, fill the rows again and join the new cells to the supplies
place_and_route_changes [concat $new_gates $repair_cells $hold_cells] $level_dir/reports/eco_congestion.rpt

report_corner_slack $corners
close $changes
write_db $::env(OUTPUT_DB)
