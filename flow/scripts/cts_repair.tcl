# Timing repair against the built tree

source $::env(LAYOUT_SCRIPTS)/sram_clock.tcl

# The port delays count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again here. The flow
# clears SDC_FILE before this stage and passes the path as FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
