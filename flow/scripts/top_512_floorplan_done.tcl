# Scan flops, then the bank pins' clock as the tree will bring it

source $::env(LAYOUT_SCRIPTS)/scan_swap.tcl

# Until the tree stands every clock pin is ideal, but a bank view written
# from the bank's routed layout counts the bank's own insertion delay inside
# its arcs, and the tree will bring the bank pins that much ahead of the
# top's registers (top_512_clock_lead.tcl). Without that offset, placement
# and its repair see every path into a bank that much too long and every path
# out of it too short: on the estimated bank the worst path into bank 3 read
# +25 ps ideal and -229 ps with the offset (run top512-a). A view of the
# placed bank has no tree, and its pins keep the ideal clock. The latency
# stays in the written constraints of the stages up to the tree, which takes
# it off again.
source $::env(LAYOUT_SCRIPTS)/top_512_view_insertion.tcl
set insertion [bank_view_insertion]
set bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend bank_clock_pins [get_pins [$inst getName]/clk]
  }
}
if { $insertion > 0 } {
  set_clock_latency -clock [get_clocks clk] -$insertion $bank_clock_pins
}
puts "Bank clock pins taken $insertion ps ahead of the top's registers until the tree, as the bank's view counts"

