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
