# Timing model of a final layout at one corner
#
# Each corner runs in a session of its own, since with several corners loaded
# every model takes the slow clock-to-output.

source [file join [file dirname [info script]] handoff_stamp.tcl]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The model would count the clock port's driving cell into every arc, so the
# driving cells are taken out of the mode's constraints.
set source [open $::env(SDC)]
set kept {}
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    lappend kept $line
  }
}
close $source
set constraints $::env(WORK)/$::env(LEVEL)_$::env(CORNER)_model.sdc
set sink [open $constraints w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $constraints

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set model $::env(OUT)/$::env(LEVEL)_$::env(CORNER).lib
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $model
stamp_view $model "/* $::env(LEVEL), $::env(CORNER) corner: written by make handoff (scripts/handoff_liberty.tcl) from the final layout and its $::env(CORNER) SPEF */"
