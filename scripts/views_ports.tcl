# Read-back of one level's abstract and timing views in the layout tool

set level $::env(LEVEL)
set views $::env(VIEW_DIR)
set netlist [expr {[info exists ::env(NETLIST)] && $::env(NETLIST) ne "" ? $::env(NETLIST) : "$views/$level.v"}]
set lef $views/$level.lef
source flow/$level.tcl

proc fail {text} {
    puts "views: FAIL $text"
    exit 1
}

# Read the kit, the level's abstract and the netlist
foreach file [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS) $lef $netlist] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS) $lef] {
    read_lef $file
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    fail "$lef holds no block $level"
}
read_verilog $netlist
link_design $level
set block [ord::get_db_block]
set ports [lmap term [$block getBTerms] {$term getName}]
puts "views: $level netlist $netlist with [llength $ports] ports, abstract $lef"

# Match every port to a pin of the abstract, and every signal pin to a port
set misses {}
set pins {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
        lappend supplies [$pin getName]
        continue
    }
    dict set pins [$pin getName] $pin
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![dict exists $pins $name]} {
        lappend misses "port $name has no pin"
    } elseif {[[dict get $pins $name] getIoType] ne [$term getIoType]} {
        lappend misses "port $name is [$term getIoType] and its pin [[dict get $pins $name] getIoType]"
    }
}
dict for {name pin} $pins {
    if {$name ni $ports} {
        lappend misses "pin $name has no port"
    }
}
puts "views: [dict size $pins] signal pins, supply pins [lsort $supplies]"

# Hold each pin to the edge and the layers of the floorplan
set width [$master getWidth]
set height [$master getHeight]
set edge_counts {}
dict for {name pin} $pins {
    set edge ""
    foreach {side patterns} $pin_edges {
        foreach pattern $patterns {
            if {$edge eq "" && [string match $pattern $name]} {
                set edge $side
            }
        }
    }
    set layers [expr {$edge in {east west} ? $pin_layers_horizontal : $pin_layers_vertical}]
    set shapes 0
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set touches [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
            if {![dict get $touches $edge]} {
                lappend misses "pin $name is not on the $edge edge"
            }
            if {$layer ni $layers} {
                lappend misses "pin $name is on $layer, not on [join $layers { or }]"
            }
        }
    }
    if {!$shapes} {
        lappend misses "pin $name has no shape"
    }
    dict incr edge_counts $edge
}
puts "views: pins by edge $edge_counts"

# Find a blockage over the whole block on every routing layer
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked $layer
    }
}
set routing_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq $min_routing_layer || [$layer getName] eq "M1"} {
        set inside 1
    }
    if {$inside} {
        lappend routing_layers [$layer getName]
    }
    if {[$layer getName] eq $max_routing_layer} {
        break
    }
}
foreach layer $routing_layers {
    if {$layer ni $blocked} {
        lappend misses "no blockage over the block on $layer"
    }
}
puts "views: whole-block blockages on [lsort -unique $blocked]"

# Match the ports to the pins of each corner's timing view
foreach corner {slow typical fast} {
    set lib $views/${level}_$corner.lib
    if {![file readable $lib]} {
        fail "cannot read $lib"
    }
    read_liberty $lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
        fail "$lib holds no cell $level"
    }
    set lib_pins {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        dict set lib_pins [get_property $lib_pin name] [get_property $lib_pin direction]
    }
    foreach term [$block getBTerms] {
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        if {![dict exists $lib_pins $name]} {
            lappend misses "port $name has no pin in $lib"
        } elseif {[dict get $lib_pins $name] ne $direction} {
            lappend misses "port $name is $direction and [dict get $lib_pins $name] in $lib"
        }
    }
    dict for {name direction} $lib_pins {
        if {$name ni $ports} {
            lappend misses "pin $name of $lib has no port"
        }
    }
    puts "views: [dict size $lib_pins] pins in $lib"
}

if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
        puts "views: $miss"
    }
    fail "[llength $misses] mismatches between $level's netlist and views"
}
puts "views: $level netlist, abstract and timing views agree"
