# Slack of the paths through the metal ECO's nets, one mode and corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the nets that the ECO made, which every new path crosses
set nets [get_nets eco_*]
foreach {kind delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -through $nets -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  if { $worst eq "" } {
    utl::error FLW 880 "No $kind path runs through the ECO's nets."
  }
  puts [format "eco paths %s %s %s: worst %.1f ps, from %s to %s" $::env(MODE) $::env(CORNER) $kind \
    $worst $start $end]
}
