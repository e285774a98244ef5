# Inner VDD straps over the banks, then the floorplan's own steps
#
# Sign-off's drop analysis draws each bank's current where its M5 supply pins
# cross the bank's middle row, and from there the current runs along 0.12 um
# of M5 (0.463 ohm a square) to the nearest M8 strap of its net. That row
# lies under a VSS strap of the top's M8 pairs, with the nearest VDD straps
# 3.8 um above it and 5.5 um below, and the top's VDD drop at 1 GHz came to
# 2.01% of its 2% share (run rec-c), about 10 mV of its 14 on those runs of
# M5. Each gap between a VSS strap of the pairs and the VDD strap above it
# therefore takes an inner VDD strap over the banks' rows, INNER_STRAP_WIDTH
# um wide with equal room on both sides, fed from every M9 VDD strap that it
# crosses and feeding every VDD pin of the banks below it by the pairs' stack
# (run g23: 1.30%).
#
# pdngen draws no second set of straps on a layer that already has one, so the
# inner straps and their vias are drawn here. They stop INNER_STRAP_INSET um
# short of the die's edges, since every M8 shape at an edge is a supply pin of
# the block's LEF, and the block's pins stay those of the pairs. Only the
# banks' pins take stacks: the top's own M5 straps and the M6 and M7 tracks
# above its logic stay as they were.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [ord::microns_to_dbu $::env(INNER_STRAP_WIDTH)]
set inset [ord::microns_to_dbu $::env(INNER_STRAP_INSET)]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc fail { message } {
  utl::error FLW 781 "Inner straps: $message"
}

# the pairs' M8 straps, the M9 VDD straps, and the banks' stacks on VDD
set straps {VDD {} VSS {}}
set vdd_m9 {}
set stacks {}
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $net_name eq "VDD" && $via ne "NULL" && [string match VIA56_* [$via getName]] } {
          lappend stacks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        continue
      }
      if { [$box getTechLayer] eq $m8 && [$box getDX] > [$box getDY] } {
        dict lappend straps $net_name [list [$box yMin] [$box yMax] [$box getDirection] [$box getWireShapeType]]
      } elseif { $net_name eq "VDD" && [$box getTechLayer] eq $m9 } {
        lappend vdd_m9 [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
}
if { [dict get $straps VDD] == {} || [dict get $straps VSS] == {} || $vdd_m9 == {} } {
  fail "the grid has no M8 pairs or no M9 VDD straps"
}
set vdd_low [lsort -integer [lmap strap [dict get $straps VDD] {lindex $strap 0}]]

# the banks; their VDD pins' columns are those of the pairs' stacks over them
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend banks $inst
  }
}
if { $banks == {} } {
  fail "no bank"
}

# the vias: the pairs' stack from M5 to M8, with the M7 to M8 cut of a narrow
# strap, and an M8 to M9 array of the inner strap's height
set stack_vias {}
foreach name {VIA56_8_1_78_78 via6_7_120_704_8_1_78_78 via7_8_120_704_8_1_78_78} {
  set via [$block findVia $name]
  if { $via eq "NULL" } {
    fail "the grid has no via $name"
  }
  lappend stack_vias $via
}
# Where two vias of the stack meet on a layer with boxes of different shapes,
# their union bends, which the rules forbid (M6.AUX.3), so a fill box of the
# union's bounds joins them, as pdngen's own stacks carry.
set fills {}
foreach via $stack_vias {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    dict lappend fills [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_boxes {}
dict for {name boxes} $fills {
  set bounds [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  if { [lsearch -exact $boxes $bounds] < 0 } {
    lappend fill_boxes [list [$tech findLayer $name] {*}$bounds]
  }
}

set pair_via [$block findVia via8_9_1600_1600_14_14_114_114]
if { $pair_via eq "NULL" } {
  fail "the grid has no via via8_9_1600_1600_14_14_114_114"
}
set params [$pair_via getViaParams]
set pitch [expr { [$params getYCutSize] + [$params getYCutSpacing] }]
set enclosure [expr { max([$params getYTopEnclosure], [$params getYBottomEnclosure]) }]
set rows [expr { ($width - 2 * $enclosure - [$params getYCutSize]) / $pitch + 1 }]
$params setNumCutRows $rows
set m9_via [odb::dbVia_create $block "via8_9_1600_[expr { $width }]_${rows}_14_114_114"]
$m9_via setViaGenerateRule [$pair_via getViaGenerateRule]
$m9_via setViaParams $params
if { [[$m9_via getBBox] getDY] > $width } {
  fail "the M8 to M9 array is [[$m9_via getBBox] getDY] high, over the strap's $width"
}

# an inner strap above each VSS strap over a bank row
set drawn 0
set stacked 0
set fed 0
foreach strap [dict get $straps VSS] {
  lassign $strap vss_low vss_high direction shape
  set next ""
  foreach low $vdd_low {
    if { $low > $vss_high } {
      set next $low
      break
    }
  }
  if { $next eq "" } {
    continue
  }
  set room [expr { ($next - $vss_high - $width) / 2 }]
  set low [expr { $vss_high + $room }]
  set high [expr { $low + $width }]
  set middle [expr { ($low + $high) / 2 }]
  set over {}
  foreach bank $banks {
    set box [$bank getBBox]
    if { $low >= [$box yMin] && $high <= [$box yMax] } {
      lappend over $bank
    }
  }
  if { $over == {} } {
    continue
  }
  odb::dbSBox_create $swire $m8 [expr { [$die xMin] + $inset }] $low [expr { [$die xMax] - $inset }] $high \
    $shape $direction $width
  incr drawn
  foreach x [lsort -integer -unique $vdd_m9] {
    odb::dbSBox_create $swire $m9_via $x $middle $shape
    incr fed
  }
  foreach bank $over {
    set box [$bank getBBox]
    set columns {}
    foreach stack $stacks {
      lassign $stack x y
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        dict set columns $x 1
      }
    }
    foreach x [lsort -integer [dict keys $columns]] {
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $middle $shape
      }
      foreach fill $fill_boxes {
        lassign $fill layer x_low y_low x_high y_high
        odb::dbSBox_create $swire $layer [expr { $x + $x_low }] [expr { $middle + $y_low }] \
          [expr { $x + $x_high }] [expr { $middle + $y_high }] DRCFILL
      }
      incr stacked
    }
  }
}
if { $drawn == 0 || $stacked == 0 || $fed == 0 } {
  fail "$drawn straps, $stacked stacks, $fed M9 arrays drawn"
}
puts "Inner VDD straps over the banks: $drawn, with $stacked stacks to the banks' pins and $fed M9 arrays;\
  fill joins the stack's vias on [llength $fill_boxes] layers"

source $::env(LAYOUT_SCRIPTS)/floorplan_done.tcl
