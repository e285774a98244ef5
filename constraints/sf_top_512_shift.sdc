# sf_top_512, scan shift mode (times in ps, capacitance in fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# Shift holds scan_en and test_mode high: every flop takes its scan input, the
# reset synchronizers pass the reset pins straight through, and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# every port at a fifth of the shift period
# Chain 19 holds the register port's flops and shifts on reg_clk, so its scan
# pins go with the register port. The other chains, the banks' included,
# shift on clk.
set core_chains {}
for { set chain 0 } { $chain < 19 } { incr chain } {
  lappend core_chains $chain
}
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[19]}]
set core_inputs [get_ports [concat {snoop_valid snoop_addr* snoop_type* snoop_tag* response_ready local_valid local_addr* local_op* local_region* local_tag* decision_ready backinv_ready scan_en test_mode} \
  [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports [concat {snoop_ready response_valid response_region* local_ready decision_valid decision_broadcast decision_tag* backinv_valid backinv_addr*} \
  [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# With test_mode high the reset pins reach every register through the
# synchronizers' bypass. They stay asynchronous to the shift clocks, so each
# is bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
set_false_path -hold -from [get_ports reg_rst_n]

# No chain crosses between clocks, so the register port's crossings keep their
# functional bound in shift mode as well, and hold is not checked across.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 10000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
