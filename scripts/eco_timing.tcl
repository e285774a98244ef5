# Setup and hold of a routed bank from its extracted wires, with the slack of
# the SRAM read to update register loop

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

proc worst { paths } {
  if { $paths == {} } {
    utl::error FLW 830 "No timing path found."
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set srams [get_cells -filter "ref_name == fakeram7_256x34" *]
set update_registers [get_cells -filter "is_sequential == true" u_update.*]
set loop [worst [find_timing_paths -from $srams -to $update_registers -path_delay max -corner slow -sort_by_slack]]
set sram_read [worst [find_timing_paths -from $srams -path_delay max -corner slow -sort_by_slack]]
set setup [worst [find_timing_paths -path_delay max -corner slow -sort_by_slack]]
set hold_slow [worst [find_timing_paths -path_delay min -corner slow -sort_by_slack]]
set hold_fast [worst [find_timing_paths -path_delay min -corner fast -sort_by_slack]]

report_checks -from $srams -to $update_registers -path_delay max -corner slow -fields {slew cap fanout} -digits 1
puts "timing: SRAM to update register setup at SS $loop ps, SRAM read setup at SS $sram_read ps"
puts "timing: worst setup at SS $setup ps, worst hold at SS $hold_slow ps, at FF $hold_fast ps"
