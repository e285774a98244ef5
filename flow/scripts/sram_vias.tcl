# SRAM supply vias with a pad of the cut's height
#
# Where an M5 strap crosses an SRAM's M4 supply pin, the grid's via fills the
# pin's whole height (96 nm) with its M4 pad. Drawn alone, as the top's checks
# see it with the SRAM's layout empty, such a pad breaks the M4 width rule (a
# height of an even multiple of 24 nm). Each such via is replaced by one whose
# M4 pad is only as high as its cuts, as the grid drew it while the rail
# stacks shared that via.

set block [ord::get_db_block]

proc via_boxes { via } {
  set boxes {}
  foreach box [$via getBoxes] {
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

set replaced {}
foreach via [$block getVias] {
  set boxes [via_boxes $via]
  if { ![dict exists $boxes M4] || ![dict exists $boxes V4] || ![dict exists $boxes M5] } {
    continue
  }
  lassign [lindex [dict get $boxes M4] 0] x_low y_low x_high y_high
  set cut_low [tcl::mathfunc::min {*}[lmap cut [dict get $boxes V4] { lindex $cut 1 }]]
  set cut_high [tcl::mathfunc::max {*}[lmap cut [dict get $boxes V4] { lindex $cut 3 }]]
  if { $y_low >= $cut_low && $y_high <= $cut_high } {
    continue
  }
  set new [odb::dbVia_create $block "[$via getName]_cut_pad"]
  dict for {layer_name shapes} $boxes {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach shape $shapes {
      lassign $shape box_x_low box_y_low box_x_high box_y_high
      if { $layer_name eq "M4" } {
        set box_y_low $cut_low
        set box_y_high $cut_high
      }
      odb::dbBox_create $new $layer $box_x_low $box_y_low $box_x_high $box_y_high
    }
  }
  dict set replaced [$via getName] $new
}

set count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set old_boxes {}
    foreach box [$swire getWires] {
      if { [$box isVia] && [$box getBlockVia] != "NULL" && [dict exists $replaced [[$box getBlockVia] getName]] } {
        lappend old_boxes $box
      }
    }
    foreach box $old_boxes {
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $replaced [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr count
    }
  }
}
puts "SRAM supply vias given pads of the cut's height: $count, of [dict size $replaced] kinds"
