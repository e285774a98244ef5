# Timing and cell count of a placed level at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells by kind
set cells 0
set taps 0
set slvt 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
  } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    incr taps
  } else {
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
}
puts [format "cells: %d standard cells, SLVT %d (%.1f%%), %d taps, %d macros" \
  $cells $slvt [expr { 100.0 * $slvt / max($cells, 1) }] $taps $macros]

# summary
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst endpoints and paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# SRAM read data into the update loop, and the SRAM inputs
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x34" *]
if { [llength $srams] > 0 } {
  puts "SRAM paths:"
  report_checks -path_delay max -from $srams -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -from $srams -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -to $srams -group_path_count 5 -endpoint_path_count 1 -format end
}
