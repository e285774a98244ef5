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
set y [$core yMin]

# west pair, then east pair
# The SRAM's pins are on its left edge, so the western SRAM of each pair is
# mirrored to face the logic column. The pairs stand back to back at the
# centre, which keeps the two columns about 30 um apart.
foreach inst $srams orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  if { $orient eq "MY" } {
    set x [expr { $x + $sram_width + $column }]
  } else {
    set x [expr { $x + $sram_width }]
  }
}
