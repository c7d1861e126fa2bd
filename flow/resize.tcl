# Buffering and sizing after placement

source flow/load.tcl
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fan-out
# Case analysis holds scan_en in this mode, so its nets are named for repair
# to get the tree that shift needs.
buffer_ports

# Buffer the outputs that buffer_ports leaves out
# It skips ports that case analysis holds constant, such as the chain outputs
# behind the clamps, though they switch in the other modes.
set port_buffer_cell ""
set bare_outputs {}
foreach port [get_ports -quiet -filter "direction == output" *] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {[get_property $cell is_buffer]} {
        set port_buffer_cell [get_name $cell]
    } else {
        lappend bare_outputs $port
    }
}
foreach port $bare_outputs {
    insert_buffer -load_pins $port -buffer_cell $port_buffer_cell -buffer_name output -net_name net
}
puts "resize: [llength $bare_outputs] constant outputs buffered with $port_buffer_cell"

repair_design -case_ports

# Hold each buffered input's port net, where the settings ask for it
# Setup repair can otherwise bypass the input buffer of a critical port, which
# then meets logic directly.
if {[info exists keep_input_buffers] && $keep_input_buffers} {
    set held 0
    foreach port [all_inputs -no_clocks] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
            set_dont_touch [get_nets -of_objects $port]
            incr held
        }
    }
    puts "resize: $held input port nets held to their buffers"
}

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
