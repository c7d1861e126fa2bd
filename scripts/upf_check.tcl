# Power intent against the final netlists

set top_netlist $::env(TOP_NETLIST)
set top_supply_netlist $::env(TOP_SUPPLY_NETLIST)
set part_supply_netlist $::env(PART_SUPPLY_NETLIST)
set upf $::env(UPF)

# The clamps' enable comes from the sequencer's clamp flop, and opens in test mode
set clamp_flop {u_pwr_seq.clamp_flop*}
set test_port test_mode

proc fail {text} {
    puts "upf: FAIL $text"
    exit 1
}

foreach file [list $top_netlist $top_supply_netlist $part_supply_netlist $upf] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the top netlist on the abstracts and the power intent on it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(PART_LEF)] {
    read_lef $lef
}
read_verilog $top_netlist
link_design vpmc
set block [ord::get_db_block]
if {[catch {read_upf -file $upf} message]} {
    fail "$upf does not read: $message"
}
set misses {}

# Hold the domains to the partitions of the netlist
set partitions [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "vpmc_part" ? [$inst getName] : [continue]}
}]]
set domains {}
foreach domain [$block getPowerDomains] {
    dict set domains [$domain getName] [lsort [$domain getElements]]
}
if {![dict exists $domains PD_PART] || [dict get $domains PD_PART] ne $partitions} {
    lappend misses "PD_PART holds [expr {[dict exists $domains PD_PART] ? [dict get $domains PD_PART] : {nothing}}], the netlist's partitions are $partitions"
}
if {![dict exists $domains PD_TOP]} {
    lappend misses "no domain PD_TOP"
}
puts "upf: domains [join [lmap {name elements} $domains {format "%s (%s)" $name [join $elements]}] {, }]; partitions in the netlist $partitions"

# Read the supplies that the power intent names
set file [open $upf]
set intent [read $file]
close $file
set supply_nets [lsort [lmap {line name} [regexp -all -inline -line {^create_supply_net\s+(\S+)} $intent] {set name}]]
set primary {}
foreach {line domain power ground} [regexp -all -inline -line {^set_domain_supply_net\s+(\S+)\s+-primary_power_net\s+(\S+)\s+-primary_ground_net\s+(\S+)} $intent] {
    dict set primary $domain [list $power $ground]
}
if {[dict size $primary] != 2} {
    fail "cannot read the primary supplies of both domains in $upf"
}

# Collect the supply pins of each instance from a netlist with supplies
proc supplies_of {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set found {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s+\(} $statement -> master name]} {
            continue
        }
        if {$master in {module input output inout wire assign}} {
            continue
        }
        set power [regexp -inline {\.VDD\(\s*([^)\s]*)\s*\)} $statement]
        set ground [regexp -inline {\.VSS\(\s*([^)\s]*)\s*\)} $statement]
        dict set found [string trimleft $name \\] [list [lindex $power 1] [lindex $ground 1]]
    }
    return $found
}

# Hold every top instance to its domain's primary supplies
set pairs {}
dict for {name pair} [supplies_of $top_supply_netlist] {
    set domain [expr {$name in $partitions ? "PD_PART" : "PD_TOP"}]
    if {$pair ne [dict get $primary $domain]} {
        lappend misses "$name is on [join $pair /], its domain $domain on [join [dict get $primary $domain] /]"
    }
    dict incr pairs "$domain [join $pair /]"
}
set used [lsort -unique [concat {*}[lmap key [dict keys $pairs] {split [lindex $key 1] /}]]]
if {$used ne $supply_nets} {
    lappend misses "the top netlist uses supplies $used, the power intent creates $supply_nets"
}
puts "upf: supply nets $supply_nets; top instances by domain and supply: [join [lmap {key count} $pairs {format "%s %d" $key $count}] {, }]"

# Find a single supply pair in the partition, so that nothing in it stays on
set part_pairs {}
dict for {name pair} [supplies_of $part_supply_netlist] {
    dict incr part_pairs [join $pair /]
}
if {[dict size $part_pairs] != 1} {
    lappend misses "the partition has more than one supply pair: $part_pairs"
}
puts "upf: partition instances by supply: [join [lmap {key count} $part_pairs {format "%s %d" $key $count}] {, }]"

# Trace the sources of a net back through the logic to flops and ports
proc sources {net} {
    global block
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver ""
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                lappend found "port [$term getName]"
                set driver port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set driver cell
            if {[$master isBlock]} {
                lappend found "block [$inst getName]"
            } elseif {[$master findMTerm CLK] ne "NULL"} {
                lappend found "flop [$inst getName]"
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend waiting [$input getNet]
                    }
                }
            }
        }
        if {$driver eq ""} {
            lappend found "undriven [$net getName]"
        }
    }
    return [lsort -unique $found]
}

# Hold every partition output to one clamp cell of its strategy
set strategies {}
foreach isolation [$block getIsolations] {
    if {[$isolation getAppliesTo] eq "inputs"} {
        continue
    }
    set cells [lmap master [$isolation getIsolationCells] {$master getName}]
    dict set strategies [$isolation getName] [list [$isolation getIsolationSignal] [$isolation getIsolationSense] [$isolation getClampValue] $cells]
}
if {![dict exists $strategies iso_part_out] || ![dict exists $strategies iso_part_scan]} {
    fail "the power intent lacks iso_part_out or iso_part_scan"
}
set clamped {}
set enables {}
set flavours {}
set open_outputs 0
foreach name $partitions {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set strategy [expr {[string match scan_out* $pin] ? "iso_part_scan" : "iso_part_out"}]
        lassign [dict get $strategies $strategy] signal sense value cells
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open_outputs
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend misses "$name/$pin reaches a top port unclamped"
        }
        # Follow buffers too, so that each one in front of a clamp is named
        set loads [lmap load [$net getITerms] {expr {$load ne $iterm ? $load : [continue]}}]
        while {[llength $loads]} {
            set loads [lassign $loads load]
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[string match BUF* $master]} {
                lappend misses "$name/$pin passes top buffer [$cell getName] ($master) before its clamp, which floats while the rail is off"
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend loads {*}[lmap next [[$output getNet] getITerms] {expr {$next ne $output ? $next : [continue]}}]
                    }
                }
                continue
            }
            if {![regexp {^AND2x\d+_ASAP7_75t_(R|L|SL)$} $master]} {
                lappend misses "$name/$pin reaches [$cell getName] ($master), not a clamp of $strategy"
                continue
            }
            if {$master ni $cells} {
                dict incr flavours $master
            }
            set others [lmap input [$cell getITerms] {
                expr {[$input isInputSignal] && $input ne $load ? $input : [continue]}
            }]
            set enable_sources [sources [[lindex $others 0] getNet]]
            set expected [expr {$strategy eq "iso_part_scan" ? 1 : 2}]
            set good [llength [lsearch -all $enable_sources "port $test_port"]]
            if {$strategy eq "iso_part_out"} {
                incr good [llength [lsearch -all $enable_sources "flop $clamp_flop"]]
            }
            if {[llength $others] != 1 || $good != $expected || [llength $enable_sources] != $expected} {
                lappend misses "clamp [$cell getName] on $name/$pin is enabled from $enable_sources"
                continue
            }
            dict incr clamped $strategy
            dict set enables $strategy $enable_sources
        }
    }
}
dict for {strategy count} $clamped {
    lassign [dict get $strategies $strategy] signal sense value cells
    puts "upf: $strategy: $count partition outputs through $cells clamps (clamp $value, $signal active $sense), enabled from [join [dict get $enables $strategy] {, }]"
}
puts "upf: $open_outputs partition outputs unconnected"
if {[dict size $flavours]} {
    puts "upf: note: clamps of other threshold flavours than the mapped cell: $flavours"
}

if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
        puts "upf: $miss"
    }
    fail "[llength $misses] mismatches between $upf and the netlists"
}
puts "upf: PASS the power intent matches the final netlists"
