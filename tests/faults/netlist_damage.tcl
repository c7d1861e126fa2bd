# Damaged copies of a partition netlist

set damage $::env(DAMAGE)
set input $::env(INPUT_NETLIST)
set output $::env(OUTPUT_NETLIST)
if {![file readable $input]} {
    error "damage: cannot read $input"
}

# Read the partition netlist on the cell views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $input
link_design vpmc_part
set block [ord::get_db_block]

# Return the flops of one stitched chain, in order
proc chain_flops {index} {
    set in [open $::env(CHAINS)]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] == $index} {
            close $in
            return [lmap name [lindex $line 2] {$::block findInst $name}]
        }
    }
    close $in
    error "damage: no chain $index in $::env(CHAINS)"
}

# Pick a flop whose data input a cell drives
proc driven_flop {} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                return $inst
            }
        }
    }
    error "damage: no flop with a driven data input"
}

# Put a string of buffers in front of one pin
proc delay_pin {iterm count} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set net [$iterm getNet]
    set name [[$iterm getInst] getName]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $::block $master "damage_${index}_buffer"]
        set next [odb::dbNet_create $::block "damage_${index}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
    }
    $iterm connect $net
}

switch $damage {
    cut {
        # Leave the scan input of a flop in the middle of chain 1 open
        set flops [chain_flops 1]
        set victim [lindex $flops [expr {[llength $flops] / 2}]]
        [$victim findITerm SI] disconnect
    }
    swap {
        # Exchange the places of two flops of chain 2, so that the chain
        # still shifts through all its flops in another order
        set flops [chain_flops 2]
        set pins {}
        foreach position {100 101 300 301} {
            set pin [[lindex $flops $position] findITerm SI]
            lappend pins $pin [$pin getNet]
        }
        lassign $pins first first_net after_first after_first_net second second_net after_second after_second_net
        foreach {pin net} [list $first $second_net $second $first_net $after_first $after_second_net $after_second $after_first_net] {
            $pin disconnect
            $pin connect $net
        }
        set victim [lindex $flops 100]
    }
    slvt {
        # Turn every regular threshold cell into its SLVT twin
        set victim {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
                $inst swapMaster [[ord::get_db] findMaster $twin]
                lappend victim $inst
            }
        }
        puts "damage: [llength $victim] cells now SLVT"
        set victim [lindex $victim 0]
    }
    clock {
        # Delay the clock of one flop by a string of buffers
        set victim [driven_flop]
        delay_pin [$victim findITerm CLK] 12
    }
    path {
        # Delay the data of one flop by a long string of buffers
        set victim [driven_flop]
        delay_pin [$victim findITerm D] 60
    }
    default {
        error "damage: unknown damage $damage"
    }
}

# Write the damaged netlist and the name of the flop it concerns
write_verilog $output
set note [open [file rootname $output].victim w]
puts $note [$victim getName]
close $note
puts "damage: $damage at [$victim getName], written to $output"
