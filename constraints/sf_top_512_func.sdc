# sf_top_512, functional mode (times in ps, capacitance in fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# test_mode is held low in the field, so the reset synchronizers and clock
# gates are timed as they run there. scan_en stays free, so that the flow
# repairs hold on the shift paths as well.
set_case_analysis 0 [get_ports test_mode]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# snoop in and region response out, through the ring stop
set snoop_inputs [get_ports {snoop_valid snoop_addr* snoop_type* snoop_tag* response_ready}]
set snoop_outputs [get_ports {snoop_ready response_valid response_region*}]
set_input_delay {*}$core -max 500 $snoop_inputs
set_input_delay {*}$core -min 0 $snoop_inputs
set_output_delay {*}$core -max 500 $snoop_outputs
set_output_delay {*}$core -min 0 $snoop_outputs

# local operations in and decisions out
set local_inputs [get_ports {local_valid local_addr* local_op* local_region* local_tag* decision_ready}]
set local_outputs [get_ports {local_ready decision_valid decision_broadcast decision_tag*}]
set_input_delay {*}$core -max 400 $local_inputs
set_input_delay {*}$core -min 0 $local_inputs
set_output_delay {*}$core -max 400 $local_outputs
set_output_delay {*}$core -min 0 $local_outputs

# back-invalidates out
set_input_delay {*}$core -max 400 [get_ports backinv_ready]
set_input_delay {*}$core -min 0 [get_ports backinv_ready]
set_output_delay {*}$core -max 400 [get_ports {backinv_valid backinv_addr*}]
set_output_delay {*}$core -min 0 [get_ports {backinv_valid backinv_addr*}]

# register port on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 1800 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1800 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# test pins, at the local interface's budget
# Chains 0 to 15 are the banks' own (two each, u_bank0 to u_bank7) and 16 to
# 18 the top's flops on clk. Chain 19 holds the register port's flops, which
# shift on reg_clk, so its two pins are timed against reg_clk.
set core_chains {}
for { set chain 0 } { $chain < 19 } { incr chain } {
  lappend core_chains $chain
}
set test_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set test_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 400 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$register -max 400 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 400 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[19]}]

# scan_en changes only between shift and capture, at the 100 MHz shift rate
# that the integration notes give (section Scan). The scan-enable monitor in
# the scan shift simulation asserts that every change comes a shift period,
# less this input delay, ahead of the next clk edge. Its paths get ten core
# periods for setup and keep their hold check at the launching edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# scan_en also reaches the register port's flops on reg_clk, where the bound
# between the two clocks below would give it one core period. It gets the
# shift period there too.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] 10000

# Both resets are asynchronous and enter only two-stage synchronizers. Each is
# bounded to one period of its own clock, so that both stages see it in the
# same cycle, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 4000
set_false_path -hold -from [get_ports reg_rst_n]

# The register port (u_register_port, u_registers) crosses between reg_clk and
# clk as request and done levels through two-stage synchronizers. Its fields
# are held steady from the request level's rise, and the read data from the
# done level's rise, until the other side has captured them, a core reset
# included, so one core period keeps them ahead of the synchronized level.
# Hold is not checked across.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
