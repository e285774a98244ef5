# Paths across the bank pins of a placed derivative top, bank by bank, at one corner
# Environment: ODB, SDC, LIBS, PLATFORM_DIR, CORNER (a label).

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]

# cells along a path, with their places, and the longest gap between two
proc path_cells { path } {
  set places {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set place [list [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if { [lindex $places end] ne $place } {
      lappend places $place
    }
  }
  return $places
}

proc describe { label path } {
  if { $path eq "" } {
    puts "$label: no path"
    return
  }
  set cells [path_cells $path]
  set length 0.0
  set longest 0.0
  foreach a [lrange $cells 0 end-1] b [lrange $cells 1 end] {
    set step [expr { abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3]) }]
    set length [expr { $length + $step }]
    set longest [expr { max($longest, $step) }]
  }
  puts [format "%s: slack %.1f ps, from %s to %s, %d cells, %.0f um by Manhattan steps, longest step %.0f um" \
    $label [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [llength $cells] $length $longest]
  foreach cell $cells {
    puts [format "    %-60s %-24s %8.2f %8.2f" {*}$cell]
  }
}

foreach bank $banks {
  set inputs [get_pins -quiet $bank/* -filter "direction == input"]
  set in_paths [find_timing_paths -to $inputs -path_delay max -group_path_count 1]
  set out_paths [find_timing_paths -from [get_pins $bank/clk] -path_delay max -group_path_count 1]
  set in_hold [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
  set out_hold [find_timing_paths -from [get_pins $bank/clk] -path_delay min -group_path_count 1]
  puts [format "bank %s %s setup into %.1f out of %.1f hold into %.1f out of %.1f" $bank $::env(CORNER) \
    [get_property [lindex $in_paths 0] slack] [get_property [lindex $out_paths 0] slack] \
    [get_property [lindex $in_hold 0] slack] [get_property [lindex $out_hold 0] slack]]
  describe "  worst into $bank" [lindex $in_paths 0]
  describe "  worst out of $bank" [lindex $out_paths 0]
}
