# Timing repair against the built tree

source $::env(LAYOUT_SCRIPTS)/sram_clock.tcl
# scan chains regrouped by clock leaf where the level asks for it
if { [env_var_equals SCAN_REORDER 1] } {
  source $::env(LAYOUT_SCRIPTS)/scan_reorder.tcl
}

# The port delays count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again here. The flow
# clears SDC_FILE before this stage and passes the path as FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# inputs with hold in hand
# A level whose input budgets flat timing counts from an earlier clock arrival
# than its own run lists those inputs, and their hold is repaired against an
# input delay that much earlier. Only the flow sees the earlier delay.
if { [env_var_exists_and_non_empty HOLD_EARLY_INPUTS] } {
  set early_inputs [get_ports $::env(HOLD_EARLY_INPUTS)]
  set_input_delay {*}[at_mean_arrival clk] -min -$::env(HOLD_EARLY_BY) $early_inputs
  puts "Hold taken $::env(HOLD_EARLY_BY) ps early at [llength $early_inputs] inputs"
}

set_propagated_clock [all_clocks]
if { [env_var_equals CLOCK_CROSSINGS 1] } {
  estimate_parasitics -placement
  source $::env(LAYOUT_SCRIPTS)/clock_crossings.tcl
}
if { [env_var_exists_and_non_empty BANK_CLOCK_STEP] } {
  source $::env(LAYOUT_SCRIPTS)/bank_clock_balance.tcl
}
# a level's own step on the built tree, where it names one
if { [env_var_exists_and_non_empty CLOCK_TREE_DONE_TCL] } {
  source $::env(CLOCK_TREE_DONE_TCL)
}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
