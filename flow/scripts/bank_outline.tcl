# Bank outline, given or from the synthesized area

source $::env(LAYOUT_SCRIPTS)/kept_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# cell and macro area
# Flops count at their scan twin's area, since the swap follows at once.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix] } {
    set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
    if { $twin != "NULL" } {
      set master $twin
    }
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] *
                   [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# given outline
# The utilization on it is printed for the floorplan check.
if { [env_var_exists_and_non_empty DIE_AREA] } {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  puts [format "Bank outline given: cells %.1f um2, SRAMs %.1f um2, core %s, die %s, %.1f%% used" \
    $cell_area $macro_area $::env(CORE_AREA) $::env(DIE_AREA) [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
  return
}

# SRAM row across the south edge
# The sides beside the row are whole sites, so that the row can be centred
# without one side coming out short.
set macro_count [llength [find_macros]]
if { $macro_count != 4 } {
  utl::error FLW 700 "The bank needs four SRAMs, found $macro_count."
}
set side [expr { ceil($::env(SRAM_SIDE_MIN) / $site_width) * $site_width }]
set row_width [expr { 4 * $macro_width + 2 * $::env(SRAM_COLUMN) + 2 * $side }]

# south margin
# The core stands one row above the die's south edge. The outer followpin
# rails, their vias and the straps' ends reach up to 23 nm beyond the core,
# and a whole row keeps the rows and the M2 track pattern, which repeats every
# row, in step with each other.
set south $row_height

# size at the target utilization
#
# The die height plus the top's channel is a whole number of M8 strap
# pitches, so that the top's straps cross both rows of banks at the feed
# points of the bank's IR run. The pin band takes up the rest of a row. The
# width then brings the core to the target utilization. Where the SRAM row
# would make the core wider than that, we take a pitch off the height.
set core_area [expr { ($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION) }]
set ideal_width [expr { max(sqrt($core_area / $::env(FLOORPLAN_ASPECT)), $row_width) }]
set ideal_height [expr { $core_area / $ideal_width }]
set pitch $::env(POWER_FEED_PITCH)
set pitches [expr { round(($ideal_height + $::env(PIN_BAND) + $::env(TOP_CHANNEL)) / $pitch) }]
while { 1 } {
  set die_height [expr { $pitches * $pitch - $::env(TOP_CHANNEL) }]
  set height [expr { floor(($die_height - $::env(PIN_BAND) - $south) / $row_height) * $row_height }]
  set lower_height [expr { ($pitches - 1) * $pitch - $::env(TOP_CHANNEL) - $::env(PIN_BAND) - $south }]
  if { $core_area / $height >= $row_width || $lower_height < 1.5 * $macro_height } {
    break
  }
  incr pitches -1
}
set width [expr { max($core_area / $height, $row_width) }]
set width [expr { ceil($width / $site_width) * $site_width }]

set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $south $width [expr { $south + $height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $die_height]
puts [format "Bank outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %s, %.1f%% used" \
  $cell_area $macro_area $width $height $::env(DIE_AREA) [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
