# Partition constraints, functional mode

# Core clock, gated in the top
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan and test mode off
# Both inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The clock gates run on their functional enables.
set_case_analysis 0 [get_ports test_mode]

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

# Distribution, batch and control inputs
set inputs [get_ports {rst_n part_id[*] dist_valid dist_data[*] bat_grant[*] bat_credit[*]}]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs

# Distribution credit, batch words and status
set outputs [get_ports {dist_credit bat_req[*] bat_valid[*] bat_last[*] bat_data[*] part_idle}]
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs

# Scan chain ends
# The chains hang on clk in this mode too, so their ends keep the boundary budget.
set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
