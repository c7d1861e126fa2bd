# Fan-in cones of the registers that a logic ECO changes
#
# Runs on the netlist synthesized from the patched RTL, and writes the cones
# of the registers whose next value the patch rewrites (eco_registers in the
# ECO's settings). A cone runs from a register's data pin back through
# combinational cells to its leaves: register outputs and ports, which the
# routed database has under the same names. Gates and inner nets are written
# by cell and connection, since synthesis names them anew on every run.
# Every other register keeps its cone in the database; the sign-off's
# equivalence check proves the whole result equal to this netlist.

source flow/load.tcl
source flow/vpmc_eco.tcl

# Registers keep their RTL name; synthesis adds the kind of flop after a '$',
# and the database escapes the brackets of the name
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

# Name of the signal on a net, for a leaf, or the driving gate
# Returns {leaf NAME} or {gate ITERM}
proc net_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list leaf "port:[$bterm getName]"]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_leaf_master $master]} {
            if {[$master isBlock]} {
                return [list leaf "pin:[$inst getName]/[[$iterm getMTerm] getName]"]
            }
            return [list leaf "register:[register_name $inst]/[[$iterm getMTerm] getName]"]
        }
        return [list gate $iterm]
    }
    error "eco: net [$net getName] has no driver"
}

# The registers that the patch rewrites, by name
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_leaf_master $master] || [$master isBlock] || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set name [register_name $inst]
    foreach pattern $eco_registers {
        if {[string match $pattern $name]} {
            dict set registers $name $inst
        }
    }
}
foreach pattern $eco_registers {
    if {![llength [dict keys $registers $pattern]]} {
        error "eco: no register matches $pattern"
    }
}
set changed [lsort [dict keys $registers]]
puts "eco: [llength $changed] registers with new cones: [join $changed { }]"

# Write each changed cone: its gates with their connections, and the register
# pins that it drives. Inner nets get numbers; leaves keep their names.
set gates [dict create]
set net_key [dict create]
proc cone_walk {net} {
    global gates net_key
    set name [$net getName]
    if {[dict exists $net_key $name]} {
        return [dict get $net_key $name]
    }
    lassign [net_source $net] kind source
    if {$kind eq "leaf"} {
        if {[string match pin:* $source]} {
            error "eco: a changed cone reaches $source; the partitions' outputs stay behind their clamps"
        }
        dict set net_key $name $source
        return $source
    }
    set key "net:[dict size $net_key]"
    dict set net_key $name $key
    set inst [$source getInst]
    if {![dict exists $gates [$inst getName]]} {
        dict set gates [$inst getName] {}
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm getIoType] eq "INPUT"} {
                lappend pins [[$iterm getMTerm] getName] [cone_walk [$iterm getNet]]
            }
        }
        dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $key
}

set cone_file $::env(ECO_CONES)
set out [open $cone_file w]
puts $out "# Cones of the registers that the ECO changes, from [file tail $::env(NETLIST)]"
foreach name $changed {
    puts $out [list register $name D [cone_walk [[[dict get $registers $name] findITerm D] getNet]]]
}
# Each gate's outputs, with the keys of the nets that the cone uses
set index 0
foreach gate [dict keys $gates] {
    set inst [$block findInst $gate]
    lassign [dict get $gates $gate] master inputs
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [dict exists $net_key [[$iterm getNet] getName]]} {
            lappend outputs [[$iterm getMTerm] getName] [dict get $net_key [[$iterm getNet] getName]]
        }
    }
    puts $out [list gate $index $master $inputs $outputs]
    incr index
}
close $out
puts "eco: wrote [llength $changed] cones of [dict size $gates] gates to $cone_file"
