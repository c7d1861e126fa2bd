# Partition constraints, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift and test mode on
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are open and the partition reset is released in the top.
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
# The register files carry twice the derate of cells with slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port, with the tester's share of the shift cycle
set inputs [get_ports {rst_n part_id[*] dist_valid dist_data[*] bat_grant[*] bat_credit[*] scan_in[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
