# Cell count and SLVT share from the synthesis cell report: tclsh tools/cell_summary.tcl CELLS.txt
# A netlist with kept modules lists each module and then the whole design
# hierarchy, so only the last section is counted.
set cells 0
set slvt 0
set macros 0
set report [open [lindex $argv 0]]
while {[gets $report line] >= 0} {
  if {[string match "=== *" $line]} {
    set cells 0
    set slvt 0
    set macros 0
    continue
  }
  if {[scan $line "%d %f %s" count area name] != 3 || $name eq "cells"} continue
  if {[string match *_ASAP7_75t_* $name]} {
    incr cells $count
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt $count }
  } else {
    incr macros $count
  }
}
close $report
puts [format "standard cells %d, SLVT %d (%.1f%%), macros %d" $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}] $macros]
