# SRAM row of the 512-set bank

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The names sort the lower half's ways before the upper half's, so the lower
# half stands in the west.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x34" } {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if { [llength $srams] != 8 } {
  utl::error FLW 780 "The 512-set bank needs eight fakeram7_256x34, found [llength $srams]."
}
foreach inst $srams half {lower lower lower lower upper upper upper upper} {
  if { ![string match "u_${half}_way*" [$inst getName]] } {
    utl::error FLW 781 "SRAM [$inst getName] is not of the $half half."
  }
}

set sram_width [[[lindex $srams 0] getMaster] getWidth]
set column [ord::microns_to_dbu $::env(SRAM_COLUMN)]
set row_width [expr { 8 * $sram_width + 4 * $column }]
set x [expr { [$core xMin] + ([$core dx] - $row_width) / 2 }]
set x [expr { $x / $site_width * $site_width }]

# height of the row
# As in the product's bank: the signal pins on M4 tracks, and the top edge on
# a boundary of the global router's gcells.
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set centres {}
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M4" } {
        lappend centres [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
}
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set pin_centre [expr { $sram_height - [tcl::mathfunc::max {*}$centres] }]
set y [$core yMin]
set y [expr { $y + ($track_origin - $y - $pin_centre) % $track_step }]
set gcell [ord::microns_to_dbu $::env(GLOBAL_ROUTE_GCELL)]
while { ($y + $sram_height) % $gcell > $track_step / 2 } {
  incr y $track_step
}
puts "SRAM row at y [ord::dbu_to_microns $y], top edge [ord::dbu_to_microns [expr { $y + $sram_height }]]"

# two mirrored pairs a half
# Each pair faces its logic column with the SRAMs' pin edges, and the pairs
# stand back to back, so each half's two columns are about 30 um apart and
# the halves meet at the die's centre. Every SRAM stands upside down, so that
# its read data pins face the column's mouth, where the compare logic sits.
foreach inst $srams orient {R180 MX R180 MX R180 MX R180 MX} {
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  if { $orient eq "R180" } {
    set x [expr { $x + $sram_width + $column }]
  } else {
    set x [expr { $x + $sram_width }]
  }
}

# routing screen under the row
# No route may use the strip between the die's edge and the SRAMs as a
# short cut between columns. The screen stops an M4 pitch short of the SRAMs.
set die [$block getDieArea]
foreach inst $srams {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$die yMin] [$box xMax] [expr { [$box yMin] - $track_step }]
  }
}

# soft blockages of each half
# Over each column's mouth, over the inner pair's top edge where the nets
# between the half's two columns cross, and at the inner pair's outer top
# corners, as in the product's bank.
set depth [ord::microns_to_dbu 2.16]
set reach [ord::microns_to_dbu 2.28]
set band [ord::microns_to_dbu $::env(BANK_CROSSING_BAND)]
set corner_height [ord::microns_to_dbu 5.7]
foreach first {0 4} {
  set boxes [lmap inst [lrange $srams $first [expr { $first + 3 }]] {$inst getBBox}]
  set top [[lindex $boxes 0] yMax]
  foreach {west east} $boxes {
    set blockage [odb::dbBlockage_create $block [$west xMax] [expr { $top - $depth }] \
      [$east xMin] [expr { $top + $depth / 2 }]]
    $blockage setSoft
  }
  set blockage [odb::dbBlockage_create $block [[lindex $boxes 1] xMin] $top [[lindex $boxes 2] xMax] [expr { $top + $band }]]
  $blockage setSoft
  foreach corner_x [list [[lindex $boxes 1] xMin] [[lindex $boxes 2] xMax]] {
    set blockage [odb::dbBlockage_create $block [expr { $corner_x - $reach }] $top \
      [expr { $corner_x + $reach }] [expr { $top + $corner_height }]]
    $blockage setSoft
  }
}
