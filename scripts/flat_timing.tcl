# Flat timing of the top and its eight banks, one corner and mode a session

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
set top_module sf_top
if { [info exists ::env(TOP_MODULE)] } {
  set top_module $::env(TOP_MODULE)
}
link_design -hier $top_module

# The port delays count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The SRAM has a typical view only, so its delays get 10% either way, as in
# the bank's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# parasitics of both levels
# The banks stay modules of their own, and each bank's wires are read under its
# instance name.
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  read_spef -path $bank $::env(BANK_SPEF)
}
set_propagated_clock [all_clocks]

# summary
# The timer's own figures are in seconds.
set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
puts [format "flat %s %s: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps, TNS %.1f ps" \
  $::env(MODE) $::env(CORNER) $setup [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
  $hold [expr { [sta::total_negative_slack_cmd min] * 1e12 }]]

# worst paths, then those that cross a bank's edge
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
set edge_pins {}
foreach pin [get_pins u_bank?/*] {
  if { ![string match */clk [get_full_name $pin]] } {
    lappend edge_pins $pin
  }
}
report_checks -path_delay max -through $edge_pins -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $edge_pins -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $edge_pins -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
report_clock_skew

if { $setup < 0 || $hold < 0 } {
  puts "FLAT FAIL: $::env(MODE) at $::env(CORNER) misses"
  exit 1
}
puts "FLAT PASS: $::env(MODE) at $::env(CORNER)"
