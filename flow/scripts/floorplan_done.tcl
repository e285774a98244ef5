# Floorplan DEF, and the bank's M5 feed points for its IR run

write_def $::env(RESULTS_DIR)/2_floorplan.def

if { [env_var_exists_and_non_empty POWER_FEED_FILE] } {
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $::env(POWER_FEED_PITCH)]
  set offset [ord::microns_to_dbu $::env(POWER_FEED_OFFSET)]
  set core [$block getCoreArea]
  set feed [open $::env(RESULTS_DIR)/$::env(POWER_FEED_FILE) w]
  set points 0

  # the top's M8 strap of a net crosses every M5 strap of that net
  # The points are written as the power sources of the bank's sign-off.
  puts $feed "\[power\]"
  foreach net_name {VDD VSS} first_y [list $offset [expr { $offset + $pitch / 2 }]] {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        if { [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX] } {
          lappend columns [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
        }
      }
    }
    set sources {}
    foreach column [lsort -integer -index 0 -unique $columns] {
      lassign $column x y_low y_high
      for { set y [expr { [$core yMin] + $first_y }] } { $y <= $y_high } { incr y $pitch } {
        if { $y >= $y_low } {
          lappend sources [format {["M5", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          incr points
        }
      }
    }
    puts $feed "sources.$net_name = \[\n  [join $sources ",\n  "],\n\]"
  }
  close $feed
  puts "Feed points: $points in $::env(POWER_FEED_FILE)"
}
