# Chain end without reset for the plan check

# Load a placed partition, cut the reset from the flop that ends chain 0, and
# expect the plan check to name that chain and nothing else. The script fails
# if the check passes or finds another fault.
source flow/load.tcl
set ::plan_loaded 1

# Write the report beside the damage, not over the level's own
set level_dir $::env(DAMAGE_DIR)
file mkdir $level_dir/reports

# Find the flop behind scan_out[0], past any buffers
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set end NULL
while {$end eq "NULL" && $net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "chain end fault test: nothing drives scan_out\[0\]"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
        set end $driver
    } else {
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
}
puts "chain end fault test: scan_out\[0\] comes from [$end getName]"

# Feed the flop from its own output, so that it holds no value after reset
set data [$end findITerm D]
$data disconnect
$data connect [[$end findITerm QN] getNet]

set expected "chain from scan_in\[0\] ends on [$end getName], whose value reset does not define"
if {![catch {source scripts/check_plan.tcl} message]} {
    error "chain end fault test: the check passed a chain that ends on a flop without reset"
}
if {[lsearch -exact $::failures $expected] < 0} {
    error "chain end fault test: no failure reads '$expected'"
}
if {[llength $::failures] != 1} {
    error "chain end fault test: the check also failed on: [join [lsearch -all -inline -exact -not $::failures $expected] {; }]"
}
puts "chain end fault test: the check failed as expected on the end of chain 0"
