# SRAM row of the bank

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x34" } {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 710 "The bank needs four fakeram7_256x34, found [llength $srams]."
}

set sram_width [[[lindex $srams 0] getMaster] getWidth]
set column [ord::microns_to_dbu $::env(SRAM_COLUMN)]
set row_width [expr { 4 * $sram_width + 2 * $column }]
set x [expr { [$core xMin] + ([$core dx] - $row_width) / 2 }]
set x [expr { $x / $site_width * $site_width }]

# height of the SRAM row
# The core starts a row above the die, and a row is not a whole number of M4
# pitches, so the row is lifted until the SRAM's signal pins lie on M4
# tracks. It is lifted further, a track at a time, until its top edge falls
# on a boundary of the global router's gcells (within half an M4 pitch
# above it). A gcell cut by the edge keeps only a few free tracks, and
# the router ran out of them there, beside the pins at the top of the SRAM.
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
if { $centres eq {} } {
  utl::error FLW 711 "No M4 signal pin on fakeram7_256x34."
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

# west pair, then east pair
# The SRAM's pins are on its left edge, so the western SRAM of each pair is
# mirrored to face the logic column. The pairs stand back to back at the
# centre, which keeps the two columns about 30 um apart.
# Every SRAM stands upside down, so that its read data pins, on the lower 17 um
# of the edge as drawn, face the column's mouth. The victim choice joins the
# read data of both columns, and no route crosses the SRAM row below M5, so a
# net between the columns runs round the row's top. Upright, the compare logic
# gathered at the columns' foot, and the worst loop path of run g1 crossed
# between them four times, on about 120 um of wire each.
foreach inst $srams orient {R180 MX R180 MX} {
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

# routing screen under the SRAM row
# The strip between the die's south edge and the SRAMs holds only a few M2
# and M4 tracks. Global routing took it as a short cut between the two logic
# columns and overfilled it, so M1 to M4 are closed there as over the SRAMs.
# The screen stops an M4 pitch short of the SRAMs, since a wide shape needs
# 72 nm to the lowest M4 pin.
set die [$block getDieArea]
foreach inst $srams {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$die yMin] [$box xMax] [expr { [$box yMin] - $track_step }]
  }
}

# cells kept out of the column mouths and the inner top corners
# The nets of both SRAMs of a pair leave their column through its mouth, and
# the inner corners gathered the local queue's clock gates and the clock
# root. Soft blockages keep placed logic there thin and leave the buffers of
# the clock tree and of repair free to land.
set boxes [lmap inst $srams {$inst getBBox}]
set top [[lindex $boxes 0] yMax]
set depth [ord::microns_to_dbu 2.16]
set reach [ord::microns_to_dbu 2.28]
foreach {west east} $boxes {
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr { $top - $depth }] \
    [$east xMin] [expr { $top + $depth / 2 }]]
  $blockage setSoft
}
# With the SRAMs upside down, the nets between the columns cross above the
# inner pair, and the gcell edges there ran one track over capacity after
# repair (run g3, 3.4 um above way 1). A band of soft blockage over the pair
# keeps the cells there thin, so that their pins leave the tracks to the
# crossing.
set band [ord::microns_to_dbu $::env(BANK_CROSSING_BAND)]
set blockage [odb::dbBlockage_create $block [[lindex $boxes 1] xMin] $top [[lindex $boxes 2] xMax] [expr { $top + $band }]]
$blockage setSoft
# The corner blockages reach 5.7 um (ten gcells) up, since with the spare
# groups one gcell edge at 2.3 to 5 um above the corner of way 1 stayed over
# capacity after repair.
set height [ord::microns_to_dbu 5.7]
foreach x [list [[lindex $boxes 1] xMin] [[lindex $boxes 2] xMax]] {
  set blockage [odb::dbBlockage_create $block [expr { $x - $reach }] $top [expr { $x + $reach }] [expr { $top + $height }]]
  $blockage setSoft
}
