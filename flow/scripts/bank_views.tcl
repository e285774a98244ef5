# Bank views for the top: the abstract, and a timing model of one corner
#
# Each corner runs in a session of its own, since with several corners
# loaded every model takes the slow clock-to-output.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The views take the bank's level name, sf_bank where LEVEL is not given.
set level sf_bank
if { [info exists ::env(LEVEL)] } {
  set level $::env(LEVEL)
}

# The model would count the clock port's driving cell into every arc, so the
# driving cells are taken out of the constraints.
set kept {}
set source [open $::env(SDC)]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    lappend kept $line
  }
}
close $source
set constraints $::env(VIEWS)/${level}_views.sdc
set sink [open $constraints w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $constraints

# extracted wires of the routed bank, else estimates from the placement
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$::env(CORNER) $::env(VIEWS)/${level}_$::env(CORNER).lib
if { ![file exists $::env(VIEWS)/$level.lef] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
