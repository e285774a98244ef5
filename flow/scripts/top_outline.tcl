# Top outline, given or from the bank's size

source $::env(LAYOUT_SCRIPTS)/kept_cells.tcl

set banks [find_macros]
if { [llength $banks] != 8 } {
  utl::error FLW 750 "The top needs eight banks, found [llength $banks]."
}

# given outline
if { [env_var_exists_and_non_empty DIE_AREA] } {
  puts "Top outline given: die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]

# Banks stand on the pin layer's track grid, so that their pins lie on the
# top's tracks, and the channels between columns round down to that grid.
set band $::env(PIN_BAND)
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getPitch]]
set last_column [expr { 3 * floor(($bank_width + $::env(TOP_CHANNEL)) / $track) * $track }]
set width [expr { ceil(($last_column + $bank_width) / $site_width) * $site_width }]
# two rows of banks, and the strip, which grows to bring the outline to
# TOP_ASPECT
set rows_height [expr { 2 * $bank_height + $::env(TOP_CHANNEL) }]
set strip [expr { max($::env(TOP_STRIP), $width / $::env(TOP_ASPECT) - $rows_height - 2 * $band) }]
set row_height [ord::dbu_to_microns [$site getHeight]]
set strip [expr { ceil($strip / $row_height) * $row_height }]
set core_top [expr { $band + $rows_height + $strip }]

set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $band $width $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width [expr { $core_top + $band }]]
puts [format "Top outline: banks %.3f x %.3f um, strip %.2f um, die %s" \
  $bank_width $bank_height $strip $::env(DIE_AREA)]
