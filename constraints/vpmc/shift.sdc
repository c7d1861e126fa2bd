# Top constraints, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan shift and test mode on
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clamps open, the partition clock runs and the partition reset is released.
set_case_analysis 1 [get_ports test_mode]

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
# No chain crosses the two clocks, which stay asynchronous in shift. The APB
# handshake paths keep their bound of one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every port, with the tester's share of the shift cycle
# The APB ports and chain 19 belong to pclk, every other port to clk.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set core_inputs [get_ports {tri_valid tri_data[*] rast_ready[*]}]
set core_outputs [get_ports {tri_ready rast_valid[*] rast_last[*] rast_data[*] pwr_off_ack}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Asynchronous inputs
# The core reset, the APB reset and the power request each enter through a
# two-flop synchronizer of the clock that reads them. They arrive at any time,
# so each is bounded to one core period from its pin and has no hold check.
set_input_delay {*}$core 0 [get_ports {rst_n pwr_off_req}]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn pwr_off_req}]
set_false_path -hold -from [get_ports {rst_n presetn pwr_off_req}]
