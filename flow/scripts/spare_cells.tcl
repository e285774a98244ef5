# Spare cell groups, placed after global placement by where the logic stands
#
# A group holds one cell of each of the functions that the synthesized netlist
# uses most, a second inverter, a tie-low cell for every input and a scan flop.
# The gates and the tie are kept from repair, and the flop is left free, so that
# the tree builder takes it as a sink and the chains stitch it with the others.

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global core columns keepouts strip_bottom row_height block gap site_width taken

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set vt_suffix ASAP7_75t_L

# functions of the synthesized netlist
# Each function counts its cells of every drive and Vt. Sequential cells,
# clock gates, ties and physical cells are left out.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set function_count {}
set drive_count {}
while { [gets $netlist line] >= 0 } {
  if { ![regexp {^\s*([A-Z][A-Za-z0-9]*?)(x\d+(?:p\d+)?|xp\d+)_ASAP7_75t_[A-Z]+\s} $line -> function drive] } {
    continue
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|TAP|DECAP)} $function] } {
    continue
  }
  dict incr function_count $function
  dict incr drive_count "$function $drive"
}
close $netlist

set ranked {}
dict for {function count} $function_count {
  lappend ranked [list $function $count]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]
set report [open $::env(RESULTS_DIR)/spare_functions.txt w]
puts $report "function cells"
foreach item $ranked {
  puts $report [join $item " "]
}

# the group's cells, each function in its most used drive
set group_masters {}
foreach item [lrange $ranked 0 [expr { $::env(SPARE_FUNCTIONS) - 1 }]] {
  set function [lindex $item 0]
  set best_drive ""
  set best_count 0
  dict for {key count} $drive_count {
    lassign $key key_function drive
    if { $key_function eq $function && $count > $best_count } {
      set best_drive $drive
      set best_count $count
    }
  }
  set master [$db findMaster "${function}${best_drive}_$vt_suffix"]
  if { $master == "NULL" } {
    utl::error FLW 760 "No LVT cell ${function}${best_drive} for the spare groups."
  }
  lappend group_masters [string tolower $function] $master
  if { $function eq "INV" } {
    lappend group_masters inv_second $master
  }
}
set tie_master [$db findMaster "TIELOx1_$vt_suffix"]
set flop_master [$db findMaster "SDFHx1_$vt_suffix"]
puts $report "group [join [lmap {role master} $group_masters {$master getName}] { }] [$tie_master getName] [$flop_master getName]"
close $report

# logic cells
proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master getType] eq "CORE"
                 && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# area open to the groups
# At the top the groups stand in the strip north of the banks, beyond the
# rows kept clear along their pin edges. In the bank they keep clear of the
# SRAMs, the soft blockages and the mouths of the columns between SRAMs with
# the SRAM corners beside them, where global routing is fullest.
set keepouts {}
set columns {}
set strip_bottom [$core yMin]
set logic_bottom [$core yMin]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $macros]
set clearance [ord::microns_to_dbu $::env(SPARE_CLEARANCE)]
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keepouts [list [expr { [$box xMin] - $clearance }] [expr { [$box yMin] - $clearance }] \
    [expr { [$box xMax] + $clearance }] [expr { [$box yMax] + $clearance }]]
  if { $::env(SPARE_REGION) eq "north" } {
    set logic_bottom [expr { max($logic_bottom, [$box yMax]) }]
    set strip_bottom [expr { max($strip_bottom, [$box yMax] + [ord::microns_to_dbu $::env(BANK_PIN_KEEPOUT)] + $clearance) }]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keepouts [list [expr { [$box xMin] - $clearance }] [expr { [$box yMin] - $clearance }] \
      [expr { [$box xMax] + $clearance }] [expr { [$box yMax] + $clearance }]]
  }
}
if { $::env(SPARE_REGION) eq "columns" } {
  set mouth [ord::microns_to_dbu $::env(SPARE_MOUTH_DEPTH)]
  foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if { [$east_box xMin] - [$west_box xMax] < 2 * $clearance } {
      continue
    }
    lappend columns [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    lappend keepouts [list [expr { [$west_box xMax] - $mouth }] [expr { [$west_box yMax] - $mouth }] \
      [expr { [$east_box xMin] + $mouth }] [expr { [$west_box yMax] + $mouth }]]
  }
}

proc inside { x y boxes } {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if { $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high } {
      return 1
    }
  }
  return 0
}

# A group between two SRAMs stands on the column's axis, no higher than
# SPARE_COLUMN_RISE above its south end, far from the mouth. One meant for
# the mouth itself goes north of it instead. Elsewhere a group
# takes the nearest open point, searched in rings of one row.
proc open_point { x y } {
  global core columns keepouts strip_bottom row_height
  foreach box $columns {
    lassign $box x_low y_low x_high y_high
    if { $x > $x_low && $x < $x_high && $y < $y_high } {
      set south [expr { max($y_low, [$core yMin]) + 2 * $row_height }]
      set rise [ord::microns_to_dbu $::env(SPARE_COLUMN_RISE)]
      set mouth [ord::microns_to_dbu $::env(SPARE_MOUTH_DEPTH)]
      if { $y <= $y_high - $mouth } {
        return [list [expr { ($x_low + $x_high) / 2 }] [expr { min(max($y, $south), $south + $rise) }]]
      }
      set y [expr { $y_high + $mouth + $row_height }]
    }
  }
  set y_low [expr { $strip_bottom + $row_height }]
  for { set ring 0 } { $ring < 60 } { incr ring } {
    set step [expr { $ring * $row_height }]
    foreach {dx dy} [list 0 0 0 $step 0 -$step $step 0 -$step 0 $step $step -$step $step $step -$step -$step -$step] {
      set point_x [expr { min(max($x + $dx, [$core xMin] + 4 * $row_height), [$core xMax] - 4 * $row_height) }]
      set point_y [expr { min(max($y + $dy, $y_low), [$core yMax] - $row_height) }]
      if { ![inside $point_x $point_y $keepouts] } {
        return [list $point_x $point_y]
      }
    }
  }
  utl::error FLW 761 "No open point for a spare group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
}

# group centres
# The core is cut into tiles of SPARE_PITCH. A tile with logic gets a group
# for each SPARE_LOGIC_PER_GROUP of its cells, at the centres of its cells cut
# into slices by x. Flops of the modules in SPARE_DENSE_MODULES add a group for
# each SPARE_DENSE_FLOPS of theirs that stand in the open area.
proc slice_centres { points count } {
  set points [lsort -integer -index 0 $points]
  set centres {}
  set size [expr { double([llength $points]) / $count }]
  for { set s 0 } { $s < $count } { incr s } {
    set slice [lrange $points [expr { round($s * $size) }] [expr { round(($s + 1) * $size) - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach point $slice {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr { $sum_x / [llength $slice] }] [expr { $sum_y / [llength $slice] }]]
  }
  return $centres
}

set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set tiles {}
set dense_flops {}
set logic_points {}
foreach inst [$block getInsts] {
  if { ![is_logic $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [centre_of $inst] x y
  if { $y < $logic_bottom || [inside $x $y $macro_boxes] } {
    continue
  }
  lappend logic_points [list $x $y]
  dict lappend tiles [list [expr { ($x - [$core xMin]) / $pitch }] [expr { ($y - [$core yMin]) / $pitch }]] [list $x $y]
  foreach module $::env(SPARE_DENSE_MODULES) {
    if { [string match "$module.*" [$inst getName]] && [[$inst getMaster] isSequential] } {
      dict lappend dense_flops $module [list $x $y]
    }
  }
}

set centres {}
if { [env_var_exists_and_non_empty SPARE_LATTICE_ROWS] } {
  # A long strip with few cells is covered more cheaply by rows of groups
  # whose spacing is set by the reach, SPARE_LATTICE_ROWS rows from the foot
  # of the logic to the pins at the die's edge, than by tiles and their gaps.
  set band_low $logic_bottom
  set band_high [[$block getDieArea] yMax]
  set rows $::env(SPARE_LATTICE_ROWS)
  set half_band [expr { double($band_high - $band_low) / (2 * $rows) }]
  set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
  if { $half_band >= $reach } {
    utl::error FLW 765 "$rows rows of spare groups cannot reach across the strip."
  }
  set spacing [expr { 2 * sqrt($reach * $reach - $half_band * $half_band) }]
  set count [expr { int(ceil(double([$core dx]) / $spacing)) }]
  set spacing [expr { double([$core dx]) / $count }]
  for { set row 0 } { $row < $rows } { incr row } {
    set y [expr { round($band_low + (2 * $row + 1) * $half_band) }]
    for { set k 0 } { $k < $count } { incr k } {
      lappend centres [open_point [expr { round([$core xMin] + ($k + 0.5) * $spacing) }] $y]
    }
  }
} else {
  foreach tile [lsort [dict keys $tiles]] {
    set points [dict get $tiles $tile]
    set count [expr { max(1, round(double([llength $points]) / $::env(SPARE_LOGIC_PER_GROUP))) }]
    foreach centre [slice_centres $points $count] {
      lappend centres [open_point {*}$centre]
    }
  }
}
foreach module $::env(SPARE_DENSE_MODULES) {
  if { ![dict exists $dense_flops $module] } {
    utl::error FLW 762 "No flop of $module stands in the area open to the spare groups."
  }
  set points [dict get $dense_flops $module]
  set count [expr { int(ceil(double([llength $points]) / $::env(SPARE_DENSE_FLOPS))) }]
  foreach centre [slice_centres $points $count] {
    lappend centres [open_point {*}$centre]
  }
}

# cover the rest
# Where a logic cell is still beyond SPARE_REACH of every group, one more
# group goes to the centre of the uncovered cells around it. The signal pins
# count as logic too, since repair puts buffers by them after this step.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y >= $logic_bottom } {
    lappend logic_points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $y]
  }
}
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
while { 1 } {
  set worst ""
  set uncovered {}
  foreach point $logic_points {
    lassign $point x y
    set nearest ""
    foreach centre $centres {
      set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $reach } {
      lappend uncovered $point
      if { $worst eq "" || $nearest > $worst_distance } {
        set worst $point
        set worst_distance $nearest
      }
    }
  }
  if { $worst eq "" } {
    break
  }
  set around {}
  foreach point $uncovered {
    if { hypot([lindex $point 0] - [lindex $worst 0], [lindex $point 1] - [lindex $worst 1]) <= $reach } {
      lappend around $point
    }
  }
  set centre [open_point {*}[lindex [slice_centres $around 1] 0]]
  if { [lsearch -exact $centres $centre] >= 0 } {
    utl::warn FLW 763 "No spare group can stand nearer to [llength $around] cells around\
      ([ord::dbu_to_microns [lindex $worst 0]], [ord::dbu_to_microns [lindex $worst 1]])."
    set logic_points [lmap point $logic_points {expr { [lsearch -exact $around $point] < 0 ? $point : [continue] }}]
    continue
  }
  lappend centres $centre
  puts "Spare group added near ([ord::dbu_to_microns [lindex $worst 0]], [ord::dbu_to_microns [lindex $worst 1]]) for [llength $around] cells"
}

# register clock flop
# It joins the group nearest to the register port's flops.
set reg_clock_group -1
if { $::env(SPARE_REG_CLOCK_MODULE) ne "" } {
  set points [dict get $dense_flops $::env(SPARE_REG_CLOCK_MODULE)]
  lassign [lindex [slice_centres $points 1] 0] port_x port_y
  set best ""
  set k 0
  foreach centre $centres {
    set distance [expr { hypot([lindex $centre 0] - $port_x, [lindex $centre 1] - $port_y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set reg_clock_group $k
    }
    incr k
  }
}

# nets the groups join
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc connect_flop { flop clock_net scan_enable tie_net } {
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm D] connect $tie_net
}

# legal places in a row
# Spare cells are placed legally and held FIRM, with SPARE_GAP_SITES free
# sites beside each, so that once an ECO rewires one its output and its
# neighbours' inputs each have room to be reached. Abutted, a rewired AND2's
# output and the tie net at its neighbour's input left the router an end-of-
# line conflict that it could not clear. A run of cells takes the row nearest
# its centre, and the nearest span there that no fixed cell, macro or earlier
# group covers.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr { $::env(SPARE_GAP_SITES) * $site_width }]
set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} } {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps { x_low y_low x_high y_high boxes } {
  foreach box $boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if { $x_low < $box_x_high && $x_high > $box_x_low && $y_low < $box_y_high && $y_high > $box_y_low } {
      return 1
    }
  }
  return 0
}

proc place_in_row { cells x y } {
  global block gap site_width taken
  set width $gap
  foreach inst $cells {
    incr width [expr { [[$inst getMaster] getWidth] + $gap }]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { abs([$box yMin] - $y) }] $row]
  }
  foreach item [lrange [lsort -integer -index 0 $rows] 0 11] {
    set row [lindex $item 1]
    set box [$row getBBox]
    set start [expr { [$box xMin] + ($x - $width / 2 - [$box xMin]) / $site_width * $site_width }]
    set near {}
    foreach area $taken {
      if { [lindex $area 1] < [$box yMax] && [lindex $area 3] > [$box yMin] } {
        lappend near $area
      }
    }
    for { set step 0 } { $step < 400 } { incr step } {
      set shift [expr { ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width }]
      set x_low [expr { $start + $shift }]
      set x_high [expr { $x_low + $width }]
      if { $x_low < [$box xMin] || $x_high > [$box xMax] } {
        continue
      }
      if { ![overlaps $x_low [$box yMin] $x_high [$box yMax] $near] } {
        set cell_x [expr { $x_low + $gap }]
        foreach inst $cells {
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x [$box yMin]
          $inst setPlacementStatus FIRM
          incr cell_x [expr { [[$inst getMaster] getWidth] + $gap }]
        }
        lappend taken [list $x_low [$box yMin] $x_high [$box yMax]]
        return
      }
    }
  }
  utl::error FLW 765 "No free span in the rows near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [llength $cells] spare cells."
}

# groups
set k 0
set spare_cells 0
foreach centre $centres {
  lassign $centre x y

  set tie [odb::dbInst_create $block $tie_master "spare_${k}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${k}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set cells [list $tie]
  foreach {role master} $group_masters {
    set gate [odb::dbInst_create $block $master "spare_${k}_$role"]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
  }
  set flop [odb::dbInst_create $block $flop_master "spare_${k}_flop"]
  connect_flop $flop $clock_net $scan_enable $tie_net
  lappend cells $flop
  if { $k == $reg_clock_group } {
    set reg_flop [odb::dbInst_create $block $flop_master "spare_${k}_reg_flop"]
    connect_flop $reg_flop [[$block findBTerm reg_clk] getNet] $scan_enable $tie_net
    lappend cells $reg_flop
  }

  place_in_row $cells $x $y
  incr spare_cells [llength $cells]
  incr k
}
puts "Spare cells: $spare_cells in $k groups"

# revision ties
# The ID's revision ties stand by the read data registers, where the read
# multiplexer takes their bits, in two runs with room beside each.
if { $::env(SPARE_REVISION_CELLS) ne "" } {
  set points {}
  foreach inst [$block getInsts] {
    if { [string match $::env(SPARE_REVISION_NEAR) [$inst getName]] } {
      lappend points [centre_of $inst]
    }
  }
  lassign [lindex [slice_centres $points 1] 0] x y
  lassign [open_point $x $y] x y
  set ties {}
  foreach inst [$block getInsts] {
    if { [string match $::env(SPARE_REVISION_CELLS) [$inst getName]] } {
      lappend ties $inst
    }
  }
  if { [llength $ties] != 32 } {
    utl::error FLW 764 "[llength $ties] revision ties match $::env(SPARE_REVISION_CELLS), 32 were expected."
  }
  set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
  place_in_row [lrange $ties 0 15] $x $y
  place_in_row [lrange $ties 16 end] $x [expr { $y + $row_height }]
  puts "Revision ties: [llength $ties] by the read data registers"
}

global_connect
