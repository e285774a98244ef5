# Banks in two rows of four, ports north, in name order

set block [ord::get_db_block]
set core [$block getCoreArea]

set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]]
set master [[lindex $banks 0] getMaster]
# Columns stand on the pin layer's tracks, so that the banks' pins lie on the
# top's tracks, and their channels round down to that grid.
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]
set track [[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getPitch]
set x_pitch [expr { ([$master getWidth] + $channel) / $track * $track }]
set y_pitch [expr { [$master getHeight] + $channel }]

set k 0
foreach bank $banks {
  set column [expr { $k % 4 }]
  set row [expr { 1 - $k / 4 }]
  set x [expr { [$core xMin] + $column * $x_pitch }]
  set y [expr { [$core yMin] + $row * $y_pitch }]
  place_macro -macro_name [$bank getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation R0
  $bank setPlacementStatus FIRM
  incr k
}

# rows off the banks' pin edges
# Every broadcast bus (snoop and local address and tag) meets the four banks
# of a row along their pin edges, so its trunk and the repair buffers on it
# crowd the first rows beyond those edges. The rows of a band there are
# removed, so that it keeps its tracks for the trunks. A blockage would not
# serve, since the taps and end caps come later and would stand under it.
set keepout [ord::microns_to_dbu $::env(BANK_PIN_KEEPOUT)]
set bands {}
foreach bank $banks {
  set outline [$bank getBBox]
  set pins_y {}
  foreach iterm [$bank getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getMPins] == {} } {
      continue
    }
    set box [$iterm getBBox]
    lappend pins_y [$box yMin] [$box yMax]
  }
  set pins_y [lsort -integer $pins_y]
  if { [lindex $pins_y end] == [$outline yMax] } {
    lappend bands [list [$outline xMin] [$outline yMax] [$outline xMax] [expr { [$outline yMax] + $keepout }] north]
  } elseif { [lindex $pins_y 0] == [$outline yMin] } {
    lappend bands [list [$outline xMin] [expr { [$outline yMin] - $keepout }] [$outline xMax] [$outline yMin] south]
  } else {
    utl::error FLW 751 "[$bank getName] has no pins on its north or south edge."
  }
}

set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach band $bands {
    lassign $band x_low y_low x_high y_high
    if { [$row_box yMax] > $y_low && [$row_box yMin] < $y_high
         && [$row_box xMax] > $x_low && [$row_box xMin] < $x_high } {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts [format "Rows removed along the bank pin edges: %d, in bands of %.2f um" $removed $::env(BANK_PIN_KEEPOUT)]

# Beyond the removed rows a soft blockage keeps placed logic out of a further
# band, whose rows stay, so that the supply rails and with them the block's
# supply pins stand as before. With the removed rows alone, one gcell edge
# 3.4 to 4 um above bank 2's pin edge stayed over capacity after repair, with
# or without the spare groups (runs top-nospare and spare-h).
set soft [ord::microns_to_dbu $::env(BANK_PIN_SOFT_BAND)]
foreach band $bands {
  lassign $band x_low y_low x_high y_high side
  if { $side eq "north" } {
    set blockage [odb::dbBlockage_create $block $x_low $y_high $x_high [expr { $y_high + $soft }]]
  } else {
    set blockage [odb::dbBlockage_create $block $x_low [expr { $y_low - $soft }] $x_high $y_low]
  }
  $blockage setSoft
}

