# sf_bank, functional mode (times in ps, capacitance in fF)

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Test mode stays off in functional mode, so the clock gates follow their enables.
# scan_en is left free so that the flow also repairs hold on the shift paths.
set_case_analysis 0 [get_ports test_mode]

# Budgets count from the mean clock arrival at the bank's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# router requests and returns, from top flops up to 550 um away
set requests [get_ports {rst_n snoop_in_* local_in_* decision_done backinv_done}]
set_input_delay {*}$core -max 500 $requests
set_input_delay {*}$core -min 0 $requests

# responses, decisions, back-invalidates, credits and errors, to top flops up to 550 um away
set results [get_ports {snoop_credit local_credit response_out_* decision_out_* backinv_out_* error_*}]
set_output_delay {*}$core -max 500 $results
set_output_delay {*}$core -min 0 $results

# test pins
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
