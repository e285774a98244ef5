# Stand-alone constraints of one mode, written after the clock tree

source [file join [file dirname [info script]] handoff_stamp.tcl]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# With the tree built, the port budgets count from a register clock pin near
# the mean arrival, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)
stamp_view $::env(OUT) "# $::env(LEVEL), mode $::env(MODE): written by make handoff (scripts/handoff_sdc.tcl) from $::env(SDC) on the final layout"

