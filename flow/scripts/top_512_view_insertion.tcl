# Bank insertion delay at SS, as the top's clock takes it
#
# A view written from a bank with its clock tree carries the tree's delay
# from the clk pin to its latest register as a max_clock_tree_path arc, and
# counts each register's own delay inside the arcs of its pins. A view of the
# placed bank has no tree, its arc states 0, and its arcs start at the
# registers' ideal clock. bank_view_insertion returns 0 for such a view.
# For a view with a tree it returns BANK_CLOCK_INSERTION, set by the level
# from the bank's clock figures, where the level gives one, since the latest
# register can stand far behind the rest; else the arc's delay at the
# smallest input slew.

proc bank_view_insertion { } {
  set view $::env(BANK_VIEWS)/$::env(BANK_MASTER)_slow.lib
  if { ![file readable $view] } {
    utl::error FLW 802 "No slow timing view of the bank at $view."
  }
  set text [read [set channel [open $view]]]
  close $channel
  if { ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([-0-9.eE+]+)} $text -> latest]
       || $latest <= 0 } {
    return 0.0
  }
  if { [env_var_exists_and_non_empty BANK_CLOCK_INSERTION] } {
    puts "Bank insertion: $::env(BANK_CLOCK_INSERTION) ps from the bank's clock figures, latest register at $latest ps by its view"
    return $::env(BANK_CLOCK_INSERTION)
  }
  return $latest
}
