# Top constraints, partitions off

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan and test mode off
# Both inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The clamps, the partition clock and reset follow the sequencer.
set_case_analysis 0 [get_ports test_mode]

# Hold the partitions off
# The clamp flop holds every partition output at its clamp while the rail is off.
set_case_analysis 1 [get_pins {u_pwr_seq.clamp_flop*/QN}]
# The sequencer stops the partition clock before the rail goes off.
set_case_analysis 1 [get_pins {u_pwr_seq.part_clock_enable*/QN}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros with only a typical view
# The triangle store SRAMs carry twice the derate of cells with slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Crossings between clk and pclk
# The APB bridge and the registers hand each access over by a four-phase
# request and acknowledge through two-flop synchronizers, and hold address,
# data and read data steady while the other side samples them. Each crossing
# is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Triangle input
set_input_delay {*}$core -max 450 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core -max 400 [get_ports tri_ready]
set_output_delay {*}$core -min 0 [get_ports tri_ready]

# Raster ports
set_input_delay {*}$core -max 400 [get_ports {rast_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {rast_ready[*]}]
set_output_delay {*}$core -max 500 [get_ports {rast_valid[*] rast_last[*] rast_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rast_valid[*] rast_last[*] rast_data[*]}]

# Power acknowledge
set_output_delay {*}$core -max 500 [get_ports pwr_off_ack]
set_output_delay {*}$core -min 0 [get_ports pwr_off_ack]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chain ends
# Chain 19 runs through the pclk flops and the others through clk flops; the
# chains keep half a period outside in this mode.
set core_chains {}
set core_chain_ends {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
    lappend core_chain_ends [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 500 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# Asynchronous inputs
# The core reset, the APB reset and the power request each enter through a
# two-flop synchronizer of the clock that reads them. They arrive at any time,
# so each is bounded to one core period from its pin and has no hold check.
set_input_delay {*}$core 0 [get_ports {rst_n pwr_off_req}]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn pwr_off_req}]
set_false_path -hold -from [get_ports {rst_n presetn pwr_off_req}]
