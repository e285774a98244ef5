# Cells kept through the floorplan's clean-up
#
# The revision ties stay, the unused one of each bit too, so that a metal
# change can move the bit to the other. The register port keeps every bit of
# its write data, which nothing reads yet, so that a new control bit finds its
# register in the core domain. Flops among them are freed again once the scan
# flops are swapped in (scan_swap.tcl).

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(KEPT_CELLS) {
    if { [string match $pattern [$inst getName]] } {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "Kept cells: $kept"
