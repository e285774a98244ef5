# Paths across the bank pins of a placed derivative top, bank by bank, at one corner
# Environment: ODB, SDC, LIBS, PLATFORM_DIR, CORNER (a label), and BANK_CLOCK_EARLY
# (ps, the insertion that the bank's view counts) or TREE (1 behind the tree).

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

# the clock as the tree will bring it
# Before the tree every clock pin is ideal, but the tree brings the bank pins
# one bank insertion delay ahead of the top's registers, which a view of the
# routed bank counts inside its arcs. Without that offset every path out of
# a bank reads that much too short and every path into it that much too long.
# Behind the tree the clocks are propagated instead.
if { [info exists ::env(TREE)] && $::env(TREE) == 1 } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "clocks propagated through the built tree"
} else {
  set early [expr { -$::env(BANK_CLOCK_EARLY) }]
  set_clock_latency -clock [get_clocks clk] $early [get_pins [lmap bank $banks {format %s/clk $bank}]]
  puts [format "bank clock pins %.1f ps against the top's registers" $early]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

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

# The test pins are reported apart, since their func-mode budget is the
# test pins' own, not an interface's.
proc test_pin { pin } {
  return [regexp {/(scan_in|scan_out|scan_en|test_mode)} [get_full_name $pin]]
}
proc worst_functional { paths } {
  foreach path $paths {
    if { ![test_pin [get_property $path startpoint]] && ![test_pin [get_property $path endpoint]]
         && ![get_property [get_property $path startpoint] is_port] && ![get_property [get_property $path endpoint] is_port] } {
      return $path
    }
  }
  return ""
}

foreach bank $banks {
  set inputs [get_pins -quiet $bank/* -filter "direction == input"]
  set in_paths [find_timing_paths -to $inputs -path_delay max -group_path_count 1]
  set out_paths [find_timing_paths -from [get_pins $bank/clk] -path_delay max -group_path_count 1]
  set functional_in [worst_functional [find_timing_paths -to [lmap pin $inputs {expr { [test_pin $pin] ? [continue] : $pin }}] \
    -path_delay max -group_path_count 200 -endpoint_path_count 1]]
  set functional_out [worst_functional [find_timing_paths -through [lmap pin [get_pins $bank/* -filter "direction == output"] \
    {expr { [test_pin $pin] ? [continue] : $pin }}] -path_delay max -group_path_count 200 -endpoint_path_count 1]]
  set in_hold [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
  set out_hold [find_timing_paths -from [get_pins $bank/clk] -path_delay min -group_path_count 1]
  puts [format "bank %s %s setup into %.1f out of %.1f hold into %.1f out of %.1f" $bank $::env(CORNER) \
    [get_property [lindex $in_paths 0] slack] [get_property [lindex $out_paths 0] slack] \
    [get_property [lindex $in_hold 0] slack] [get_property [lindex $out_hold 0] slack]]
  puts [format "bank %s %s top flop to bank %.1f bank to top flop %.1f" $bank $::env(CORNER) \
    [expr { $functional_in eq "" ? "nan" : [get_property $functional_in slack] }] \
    [expr { $functional_out eq "" ? "nan" : [get_property $functional_out slack] }]]
  describe "  worst into $bank" [lindex $in_paths 0]
  describe "  worst out of $bank" [lindex $out_paths 0]
  describe "  worst top flop into $bank" $functional_in
  describe "  worst top flop from $bank" $functional_out
}
