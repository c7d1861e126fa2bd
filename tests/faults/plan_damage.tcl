# Damaged layout for the plan check

# Load a placed database, damage it in memory, and expect the plan check to
# name every kind of damage. The script fails if the check passes, or if any
# damage goes unreported.
source flow/load.tcl
set ::plan_loaded 1

# Turn one macro on its side
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
    }
}

# Break a chain at one flop
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

# Claim a routing layer above the level's own
set max_routing_layer M9

set expected {{not upright} {breaks after} {max_routing_layer is M9}}
if {![catch {source scripts/check_plan.tcl} message]} {
    error "plan fault test: the check passed a damaged layout"
}
foreach text $expected {
    if {[lsearch -glob $::failures "*$text*"] < 0} {
        error "plan fault test: no failure names '$text'"
    }
}
puts "plan fault test: the check failed as expected, with [llength $::failures] failures"
