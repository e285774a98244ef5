# Zero-count victim preference, as an ECO on the routed bank
#
# The victim select was kept as a module in synthesis, so its gates carry the
# instance's name in the routed bank. They are replaced by the gates of the
# patched module, wired to the nets that the parent drives and reads at the
# module's ports. Every other cell keeps its place, and only the nets whose
# pins change are routed again.

source $::env(SCRIPTS_DIR)/util.tcl

set module sf_victim_select
set instance u_update.u_victim_select
set prefix "$instance/"
set new_prefix "${prefix}eco"
set filler_prefix ECO_FILLER_

# design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# netlists
proc quote { text } {
  return [regsub -all {[][{}()*+?.\\^$|]} $text {\\&}]
}

proc read_text { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc module_body { text name } {
  if { ![regexp -indices "\nmodule $name\\M\[^;\]*;" $text header] } {
    utl::error FLW 801 "Module $name not found."
  }
  set start [expr { [lindex $header 1] + 1 }]
  set end [string first "\nendmodule" $text $start]
  return [string range $text $start $end]
}

# statements of a module: port declarations and cells, each cell as
# {master name {pin value ...}}
proc parse_module { body } {
  set ports {}
  set cells {}
  foreach statement [split $body ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if { $statement eq "" || [regexp {^wire\M} $statement] } {
      continue
    }
    if { [regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction msb lsb name] } {
      if { $msb eq "" } {
        dict set ports $name [list $direction {}]
      } else {
        dict set ports $name [list $direction [list $msb $lsb]]
      }
      continue
    }
    if { ![regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name connections] } {
      utl::error FLW 802 "Statement not understood: $statement"
    }
    set pins {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      lappend pins $pin [string trim $value]
    }
    lappend cells [list $master [string trimleft $name "\\"] $pins]
  }
  return [list $ports $cells]
}

# port bit names of a port, MSB first
proc port_bits { ports name } {
  lassign [dict get $ports $name] direction range
  if { $range eq {} } {
    return [list $name]
  }
  lassign $range msb lsb
  set bits {}
  for { set i $msb } { $i >= $lsb } { incr i -1 } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set base_text [read_text $::env(ECO_BASE_NETLIST)]
set eco_text [read_text $::env(ECO_NETLIST)]
lassign [parse_module [module_body $eco_text $module]] ports new_cells
set base_ports [lindex [parse_module [module_body $base_text $module]] 0]
set parent_text [module_body $base_text sf_bank]
if { [dict keys $ports] ne [dict keys $base_ports] } {
  utl::error FLW 803 "The patched $module has ports [dict keys $ports], the base [dict keys $base_ports]."
}

# parent nets at the instance's ports, from the base netlist
set pattern "\\m$module\\s+\\\\[quote $instance]\\s*\\((\[^;\]*)\\);"
if { ![regexp $pattern $base_text -> connections] } {
  utl::error FLW 804 "Instance $instance of $module not found in the base netlist."
}
set parent_net {}
foreach {-> port value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
  set value [string trim $value]
  if { [regexp {^\{(.*)\}$} $value -> list] } {
    set nets [lmap item [split $list ","] { string trim $item }]
  } else {
    set nets [list $value]
  }
  set bits [port_bits $ports $port]
  if { [llength $bits] != [llength $nets] } {
    utl::error FLW 805 "Port $port has [llength $bits] bits and [llength $nets] nets."
  }
  foreach bit $bits net $nets {
    if { [regexp {^\d+'[bh]} $net] } {
      utl::error FLW 806 "Port bit $bit is tied to $net in the base netlist."
    }
    dict set parent_net $bit [string trimleft $net "\\"]
  }
}

# connection queries
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_driven { net } {
  return [expr { [driver_of $net] != "NULL" || [llength [$net getBTerms]] > 0 }]
}

proc is_repeater { master } {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_copy { master } {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A parent net that repair has taken out is found again through its driver
# in the base netlist, where that is a buffer or an inverter of a net that is
# still there. The result is {net inverted master}, master that of the last
# inverter.
proc resolve_input { block base_text name } {
  set inverted 0
  set master ""
  while { [$block findNet $name] == "NULL" } {
    set pattern "\\s(\\S+)\\s+\\S+\\s+\\(\\s*\\.Y\\([quote $name]\\),\\s*\\.A\\((\[^()\\s\]+)\\)\\s*\\);"
    if { ![regexp $pattern $base_text -> driver_master source] } {
      utl::error FLW 807 "Net $name is not in the routed bank and has no buffer or inverter driver in the base netlist."
    }
    if { [string match INV* $driver_master] } {
      set inverted [expr { !$inverted }]
      set master $driver_master
    } elseif { ![regexp {^(BUF|HB)} $driver_master] } {
      utl::error FLW 808 "Net $name is not in the routed bank and is driven by a $driver_master in the base netlist."
    }
    set name [string trimleft $source "\\"]
  }
  return [list [$block findNet $name] $inverted $master]
}

# old gates
# Repair may have buffered the module's outputs with cells under its name, and
# may have let parent logic read a net inside the module. The cells under the
# name that drive such loads stay, with their fan-in under the name, as far as
# the module's outputs.
set output_nets {}
set output_port_net {}
set input_nets {}
dict for {bit net_name} $parent_net {
  set direction [lindex [dict get $ports [regsub {\[\d+\]$} $bit ""]] 0]
  if { $direction eq "output" } {
    # Where repair has taken out the parent's net, for instance with a buffer
    # that read it, the output is found again at the module's own driver.
    # Where repair has taken out the parent's net or remapped the module's
    # driver, the output is found again at a parent cell that read the net in
    # the base netlist and still stands.
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      foreach {-> reader pin} [regexp -all -inline "\n\\s*\\S+\\s+(\\S+)\\s*\\(\[^;\]*?\\.(\\w+)\\([quote $net_name]\\)" $parent_text] {
        set inst [$block findInst [string trimleft $reader "\\"]]
        if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
          set net [[$inst findITerm $pin] getNet]
          break
        }
      }
    }
    if { $net == "NULL" } {
      utl::error FLW 809 "Output $bit: net $net_name is not in the routed bank."
    }
    dict set output_nets [$net getName] $bit
    dict set output_port_net $bit $net
  } else {
    dict set input_nets $bit [resolve_input $block $base_text $net_name]
  }
}

set module_cells {}
foreach inst [$block getInsts] {
  if { [string match "$prefix*" [$inst getName]] } {
    dict set module_cells [$inst getName] $inst
  }
}

set kept {}
set queue {}
dict for {name inst} $module_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [dict exists $output_nets [$net getName]] } {
      continue
    }
    set outside [expr { [llength [$net getBTerms]] > 0 }]
    foreach other [$net getITerms] {
      if { ![dict exists $module_cells [[$other getInst] getName]] } {
        set outside 1
      }
    }
    if { $outside } {
      lappend queue $inst
    }
  }
}
while { $queue != {} } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $kept [$inst getName]] } {
    continue
  }
  dict set kept [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [dict exists $output_nets [$net getName]] } {
      continue
    }
    set driver [driver_of $net]
    if { $driver != "NULL" && [dict exists $module_cells [[$driver getInst] getName]] } {
      lappend queue [$driver getInst]
    }
  }
}

set old {}
foreach inst [$block getInsts] {
  if { [string match "$prefix*" [$inst getName]] && ![dict exists $kept [$inst getName]] } {
    dict set old [$inst getName] $inst
  }
}
if { [dict size $old] == 0 } {
  utl::error FLW 810 "No cell of $instance found in the routed bank."
}

# The module's output nets were kept from repair for this change, which
# rewires them.
dict for {name inst} $old {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
    }
  }
}

# border nets of the old gates
# Every net that the old gates read from outside must be one of the parent's
# input nets, a buffered copy of one or a net of the cells that stay, and every
# net that they drive to outside must be one of its output nets.
proc is_old { iterm } {
  global old
  return [dict exists $old [[$iterm getInst] getName]]
}

set accepted {}
dict for {bit resolved} $input_nets {
  set net [lindex $resolved 0]
  if { ![is_driven $net] } {
    utl::error FLW 811 "Input $bit: net [$net getName] has no driver."
  }
  dict set accepted [$net getName] $bit
}
set border_in {}
set border_out {}
set internal {}
dict for {name inst} $old {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set outside 0
      foreach other [$net getITerms] {
        if { ![is_old $other] } {
          set outside 1
        }
      }
      if { $outside || [llength [$net getBTerms]] > 0 } {
        dict set border_out [$net getName] $net
      } else {
        dict set internal [$net getName] $net
      }
      continue
    }
    set driver [driver_of $net]
    if { $driver != "NULL" && [is_old $driver] } {
      continue
    }
    # Repair may copy an input through buffers, and through inverters where it
    # has moved an inverter of the old gates out of the module, so both count.
    set source $net
    while { ![dict exists $accepted [$source getName]] } {
      set driver [driver_of $source]
      if { $driver != "NULL" && [dict exists $kept [[$driver getInst] getName]] } {
        break
      }
      if { $driver == "NULL" || ![is_copy [[$driver getInst] getMaster]] } {
        utl::error FLW 812 "Old gate $name reads net [$net getName], which is no input of $instance."
      }
      set source [[signal_input [$driver getInst]] getNet]
    }
    dict set border_in [$net getName] $net
  }
}
dict for {bit net} $output_port_net {
  set driver [driver_of $net]
  if { $driver == "NULL" || ![is_old $driver] } {
    utl::error FLW 813 "Output $bit: net [$net getName] is not driven by a gate of $instance."
  }
}
foreach name [dict keys $border_out] {
  if { ![dict exists $output_nets $name] } {
    utl::error FLW 814 "Old gates drive net $name, which is no output of $instance."
  }
}
puts "Old gates: [dict size $old], kept for the parent's loads: [lsort [dict keys $kept]]"
puts "Border nets: [dict size $border_in] read, [dict size $border_out] driven, [dict size $input_nets] inputs"

# places of the old gates, for the new ones
set sum_x 0
set sum_y 0
dict for {name inst} $old {
  set box [$inst getBBox]
  set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
  set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
}
set old_centre [list [expr { $sum_x / [dict size $old] }] [expr { $sum_y / [dict size $old] }]]
set old_area 0
dict for {name inst} $old {
  set box [$inst getBBox]
  set old_area [expr { $old_area + [$box dx] * [$box dy] }]
}

# places of every cell, to prove afterwards that none but the new ones moved
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# incremental routing session, with the flow's global routing settings
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# remove the old gates
set touched {}
foreach net [concat [dict values $border_in] [dict values $border_out]] {
  dict set touched [$net getName] $net
}
set removed [lsort [dict keys $old]]
dict for {name inst} $old {
  odb::dbInst_destroy $inst
}
dict for {name net} $internal {
  odb::dbNet_destroy $net
}

# Repeaters and inverters that fed only the old gates are dead now, and go
# too. The parent's input nets stay for the new gates.
set swept {}
set queue [dict values $border_in]
while { $queue != {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [loads_of $net] != {} || [llength [$net getBTerms]] > 0 || [dict exists $accepted [$net getName]] } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![is_copy [[$driver getInst] getMaster]] } {
    continue
  }
  set inst [$driver getInst]
  set upstream [[signal_input $inst] getNet]
  lappend swept [$inst getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set touched [$upstream getName] $upstream
  lappend queue $upstream
}
set removed [concat $removed [lsort $swept]]

# new gates
set new_insts {}
set new_nets {}
proc new_net { name } {
  global block new_nets touched
  if { ![dict exists $new_nets $name] } {
    set net [odb::dbNet_create $block $name]
    if { $net == "NULL" } {
      utl::error FLW 815 "Net $name exists already."
    }
    dict set new_nets $name $net
    dict set touched $name $net
  }
  return [dict get $new_nets $name]
}

proc new_inst { master_name name } {
  global db block new_insts
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 816 "Cell $master_name is not in the libraries."
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    utl::error FLW 817 "Cell $name exists already."
  }
  dict set new_insts $name $inst
  return $inst
}

# port bits that repair took out come back through an inverter of their own
set port_net {}
dict for {bit resolved} $input_nets {
  lassign $resolved net inverted master
  if { $inverted } {
    set name "${new_prefix}_[regsub -all {\W} $bit _]"
    set inst [new_inst $master $name]
    [signal_input $inst] connect $net
    set net [new_net "${name}_n"]
    [$inst getFirstOutput] connect $net
    puts "Input $bit comes from [[lindex $resolved 0] getName] through $name"
  }
  dict set port_net $bit $net
  dict set touched [$net getName] $net
}
dict for {bit net} $output_port_net {
  dict set port_net $bit $net
}

foreach cell $new_cells {
  lassign $cell master name pins
  set inst [new_inst $master "$new_prefix$name"]
  foreach {pin value} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 818 "Cell $master has no pin $pin."
    }
    if { [dict exists $port_net $value] } {
      $iterm connect [dict get $port_net $value]
    } elseif { [regexp {^\d+'[bh]} $value] } {
      utl::error FLW 819 "Cell $name ties pin $pin to $value."
    } else {
      $iterm connect [new_net "$new_prefix$value"]
    }
  }
}
dict for {bit net} $output_port_net {
  if { [driver_of $net] == "NULL" } {
    utl::error FLW 820 "Output $bit has no driver among the new gates."
  }
}
set new_area 0
dict for {name inst} $new_insts {
  set master [$inst getMaster]
  set new_area [expr { $new_area + [$master getWidth] * [$master getHeight] }]
}
puts "New gates: [dict size $new_insts], area [format %.2f [expr { $new_area / 1e6 }]] um2 against [format %.2f [expr { $old_area / 1e6 }]] um2 removed"

# places near the fan-in
# Each new gate starts at the old gates' centre and moves, a few rounds over,
# to the mean place of the drivers of its inputs and of the loads of its
# output.
proc pin_place { iterm } {
  global place
  set inst [$iterm getInst]
  if { [dict exists $place [$inst getName]] } {
    return [dict get $place [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set place {}
dict for {name inst} $new_insts {
  dict set place $name $old_centre
}
for { set round 0 } { $round < 20 } { incr round } {
  dict for {name inst} $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        set others [driver_of $net]
      } else {
        set others [loads_of $net]
      }
      foreach other $others {
        if { $other == "NULL" } {
          continue
        }
        lassign [pin_place $other] x y
        set sum_x [expr { $sum_x + $x / [llength $others] }]
        set sum_y [expr { $sum_y + $y / [llength $others] }]
      }
      if { [lindex $others 0] != "NULL" && $others != {} } {
        incr count
      }
    }
    if { $count > 0 } {
      dict set place $name [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
    }
  }
}

# fillers around the new gates
# Each new gate clears the fillers in its own row about its place. The window
# widens a site at a time on both sides until its fillers are twice the gate's
# width and one run of them is as wide as the gate.
set fill_cells $::env(FILL_CELLS)
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die [$block getDieArea]
set row_base [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_base [expr { min($row_base, [lindex [$row getOrigin] 1]) }]
}
set fillers_in_row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_cells } {
    set box [$inst getBBox]
    dict lappend fillers_in_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y fillers} $fillers_in_row {
  dict set fillers_in_row $y [lsort -integer -index 0 $fillers]
}

set cleared {}
dict for {name inst} $new_insts {
  lassign [dict get $place $name] x y
  set width [[$inst getMaster] getWidth]
  set row_y [expr { $row_base + int(floor(double($y - $row_base) / $row_height)) * $row_height }]
  if { ![dict exists $fillers_in_row $row_y] } {
    utl::error FLW 821 "No filler in the row at [ord::dbu_to_microns $row_y] um for $name."
  }
  set fillers [dict get $fillers_in_row $row_y]
  for { set half $width } { 1 } { incr half $site_width } {
    set low [expr { $x - $half }]
    set high [expr { $x + $half }]
    set total 0
    set run 0
    set longest 0
    set last_end ""
    set window {}
    foreach filler $fillers {
      lassign $filler filler_low filler_high filler_inst
      if { $filler_high <= $low || $filler_low >= $high } {
        continue
      }
      lappend window $filler_inst
      set total [expr { $total + $filler_high - $filler_low }]
      if { $last_end ne "" && $filler_low == $last_end } {
        incr run [expr { $filler_high - $filler_low }]
      } else {
        set run [expr { $filler_high - $filler_low }]
      }
      set longest [expr { max($longest, $run) }]
      set last_end $filler_high
    }
    if { $total >= 2 * $width && $longest >= $width } {
      break
    }
    if { $low < [$die xMin] && $high > [$die xMax] } {
      utl::error FLW 822 "No room for $name in the row at [ord::dbu_to_microns $row_y] um."
    }
  }
  foreach filler_inst $window {
    dict set cleared [$filler_inst getName] $filler_inst
  }
}
dict for {name inst} $cleared {
  odb::dbInst_destroy $inst
}
puts "Fillers removed: [dict size $cleared]"

# placement of the new gates, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation] } {
    lappend moved $name
  }
}
if { $moved != {} } {
  utl::error FLW 823 "Cells that the ECO must not move were moved: [lrange $moved 0 9]"
}

# fill again, and supply pins
set before [llength [$block getInsts]]
filler_placement -prefix $filler_prefix $fill_cells
set added_fillers [expr { [llength [$block getInsts]] - $before }]
global_connect
check_placement -verbose

# routing of the touched nets
# Their old wires go, so that the router takes them up from their guides.
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# setup at the slow corner on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set srams [get_cells -filter "ref_name == fakeram7_256x34" *]
set update_registers [get_cells -filter "is_sequential == true" u_update.*]
set loop [find_timing_paths -from $srams -to $update_registers -path_delay max -corner slow -sort_by_slack]
set worst [find_timing_paths -path_delay max -corner slow -sort_by_slack]
report_checks -from $srams -to $update_registers -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# result, as the flow's filled database for its final stages
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# cells that the ECO took out, for the frozen check of its sign-off
# Fillers are left out, since that check does not count them as cells.
set record [open $::env(ECO_REMOVED) w]
puts $record "# Written by scripts/eco_victim_select.tcl: the start cells that the ECO removed"
puts $record "\[frozen\]"
puts $record "except = \["
foreach name $removed {
  puts $record "  \"$name\","
}
puts $record "\]"
close $record

puts "ECO summary"
puts "  cells removed: [llength $removed] ([llength $swept] of them dead repeaters)"
puts "  cells added: [dict size $new_insts]"
puts "  cells resized: 0"
puts "  fillers removed: [dict size $cleared]"
puts "  fillers added: $added_fillers"
puts "  nets rerouted: [dict size $touched] ([dict size $new_nets] of them new)"
puts [format "  setup at SS: SRAM to update register %.1f ps, worst %.1f ps" \
  [get_property [lindex $loop 0] slack] [get_property [lindex $worst 0] slack]]
