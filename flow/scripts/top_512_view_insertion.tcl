# Bank insertion delay as the bank's slow timing view states it
#
# A view written from a bank with its clock tree carries the tree's delay
# from the clk pin to the registers as a max_clock_tree_path arc, and counts
# it inside every other arc. A view of the placed bank has no tree and no such
# arc, and its arcs start at the registers' ideal clock. bank_view_insertion
# returns the arc's delay at the smallest input slew, or 0 without one.

proc bank_view_insertion { } {
  set view $::env(BANK_VIEWS)/$::env(BANK_MASTER)_slow.lib
  if { ![file readable $view] } {
    utl::error FLW 802 "No slow timing view of the bank at $view."
  }
  set text [read [set channel [open $view]]]
  close $channel
  if { ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([-0-9.eE+]+)} $text -> delay] } {
    return 0.0
  }
  return $delay
}
