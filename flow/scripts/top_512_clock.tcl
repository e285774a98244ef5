# Clock distribution to the bank pins, ahead of the tree of the top's registers
#
# The tree builder hangs the banks on the register tree and balances them only
# coarsely, which in the product left the bank pins 23 ps apart. Here the
# eight pins get a distribution of their own, matched by construction: a
# trunk from the clk pin up the middle channel to a split halfway between the
# row channel and the strip, and in each of the two an H
# of two levels: a junction buffer on the middle channel drives two branch
# buffers, each midway between the clk pins of two banks. Every bank pin is
# then as far from the split as every other. The top's registers, clock gates
# and spare flops hang on a buffer of their own off the split, by the strip's
# junction, on whose net the tree builder builds their tree. The buffers and
# nets built here are kept from the builder and from repair.

# the product's preparation, which the repair after the tree relies on
source $::env(LAYOUT_SCRIPTS)/cts_prepare.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

set clock_port [$block findBTerm clk]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  utl::error FLW 795 "Clock distribution: no clk port or net."
}
set source_net [$clock_port getNet]

# banks in two rows, west to east
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
if { [dict size $rows] != 2 } {
  utl::error FLW 796 "Clock distribution: banks stand in [dict size $rows] rows, two were expected."
}
set by_x {apply {{a b} {expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }}}}
lassign [lsort -integer [dict keys $rows]] south_y north_y
set south [lsort -command $by_x [dict get $rows $south_y]]
set north [lsort -command $by_x [dict get $rows $north_y]]
if { [llength $south] != 4 || [llength $north] != 4 } {
  utl::error FLW 797 "Clock distribution: each row needs four banks."
}

proc clock_pin_x { bank } {
  lassign [[$bank findITerm clk] getAvgXY] found x y
  return $x
}

# places: the middle channel, the row channel and the strip, each clear of
# the rows removed along the pin edges and of the soft band beyond them
set clear [ord::microns_to_dbu [expr { $::env(BANK_PIN_KEEPOUT) + $::env(BANK_PIN_SOFT_BAND) }]]
set trunk_x [expr { ([[[lindex $north 1] getBBox] xMax] + [[[lindex $north 2] getBBox] xMin]) / 2 }]
set row_y [expr { ([[[lindex $south 0] getBBox] yMax] + $clear + [[[lindex $north 0] getBBox] yMin]) / 2 }]
set strip_y [expr { [[[lindex $north 0] getBBox] yMax] + $clear + [ord::microns_to_dbu 1.0] }]
set split_y [expr { ($row_y + $strip_y) / 2 }]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set root_y [expr { [$core yMin] + [ord::microns_to_dbu 2.0] }]

proc add_buffer { name cell x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 798 "Clock distribution: no cell $cell."
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# the clock offset that placement took in place of this distribution, off
# again (top_512_floorplan_done.tcl)
set bank_clock_pins {}
foreach bank [concat $south $north] {
  lappend bank_clock_pins [get_pins [$bank getName]/clk]
}
unset_clock_latency -clock [get_clocks clk] $bank_clock_pins

# the loads, apart
set bank_pins {}
set register_pins {}
foreach iterm [$source_net getITerms] {
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    lappend bank_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $bank_pins $register_pins] {
  $iterm disconnect
}

# trunk, split and the two Hs
set trunk $::env(CLOCK_TRUNK_BUFFER)
set branch $::env(CLOCK_BRANCH_BUFFER)
set trunk_net [add_buffer clock_trunk $trunk $port_x $root_y $source_net]
set split_net [add_buffer clock_split $trunk $trunk_x $split_y $trunk_net]
set arms {}
foreach row_name {south north} banks [list $south $north] y [list $row_y $strip_y] {
  set junction_net [add_buffer clock_${row_name}_junction $trunk $trunk_x $y $split_net]
  foreach side {west east} pair [list [lrange $banks 0 1] [lrange $banks 2 3]] {
    set x [expr { ([clock_pin_x [lindex $pair 0]] + [clock_pin_x [lindex $pair 1]]) / 2 }]
    set branch_net [add_buffer clock_${row_name}_${side} $branch $x $y $junction_net]
    foreach bank $pair {
      [$bank findITerm clk] connect $branch_net
      lappend arms [list [$bank getName] [expr { abs($x - $trunk_x) + abs([clock_pin_x $bank] - $x) }]]
    }
  }
}

# the top's registers
# Their buffer hangs on the split beside the two junctions, so that the
# upper row's junction drives no more than the lower row's. On the strip's
# junction the upper row's pins came 9 to 19 ps after the lower row's once
# routed (run top512-j), on the split 9 to 16 ps (top512-k).
set register_net [add_buffer clock_registers $branch $trunk_x [expr { $strip_y + [ord::microns_to_dbu 2.0] }] \
  $split_net]
foreach iterm $register_pins {
  $iterm connect $register_net
}

# kept from the builder and repair, all but the registers' net
# The nets of the distribution run on M6 and M7, so that the arms along the
# strip, where the buses to the banks crowd the lower layers, and those in
# the row channel are routed alike.
set distribution_nets {}
foreach name {trunk split south_junction south_west south_east north_junction north_west north_east registers} {
  set inst [$block findInst clock_$name]
  $inst setDoNotTouch 1
  if { $name ne "registers" } {
    set net [[$inst findITerm Y] getNet]
    $net setDoNotTouch 1
    lappend distribution_nets [get_nets [$net getName]]
  }
}
set_net_routing -layers M6-M7 $distribution_nets

# The arms along x must match, since the split is midway in y.
set lengths [lmap arm $arms {lindex $arm 1}]
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
if { $spread > [ord::microns_to_dbu 2.0] } {
  utl::warn FLW 799 "Clock distribution: the arms to the bank pins differ by [ord::dbu_to_microns $spread] um."
}
puts [format "Clock distribution: trunk at x %.2f um, split at y %.2f, junctions at y %.2f and %.2f, arms %.2f to %.2f um, %d register pins on clock_registers" \
  [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $split_y] [ord::dbu_to_microns $row_y] [ord::dbu_to_microns $strip_y] \
  [ord::dbu_to_microns [tcl::mathfunc::min {*}$lengths]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$lengths]] [llength $register_pins]]
