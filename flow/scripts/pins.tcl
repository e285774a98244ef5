# Pins in interface order, west to east

set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set track_x [[$block findTrackGrid $layer] getGridX]
set track_pitch [$layer getPitch]
set pin_depth [ord::microns_to_dbu 0.48]
set corner_keepout [ord::microns_to_dbu 2.0]

# bits of a port or bus, LSB first
proc port_bits { block name } {
  set exact [$block findBTerm $name]
  if { $exact != "NULL" } {
    return [list $exact]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  if { $bits == {} } {
    utl::error FLW 720 "Pin list names $name, which is no port of [$block getName]."
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# nearest track of the pin layer
proc on_track { x tracks } {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $x) < abs($best - $x) } {
      set best $track
    }
  }
  return $best
}

set placed {}
foreach edge {NORTH SOUTH} {
  if { ![env_var_exists_and_non_empty ${edge}_PINS] } {
    continue
  }
  set pins {}
  foreach name $::env(${edge}_PINS) {
    lappend pins {*}[port_bits $block $name]
  }

  # a centre pin sits at the exact centre, the rest spread on both sides
  set centre_index -1
  if { [env_var_exists_and_non_empty ${edge}_CENTRE_PIN] } {
    set centre_pin [port_bits $block $::env(${edge}_CENTRE_PIN)]
    set centre_index [expr { [llength $pins] / 2 }]
    set pins [linsert $pins $centre_index {*}$centre_pin]
  }

  # slots around the centre, on the layer's tracks
  set count [llength $pins]
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set half_span [expr { [$die dx] / 2 - $corner_keepout }]
  if { $centre_index >= 0 } {
    set widest_side [expr { max($centre_index, $count - 1 - $centre_index) }]
  } else {
    set centre_index [expr { ($count - 1) / 2.0 }]
    set widest_side [expr { max($centre_index, 1) }]
  }
  set pitch [expr { int($half_span / $widest_side / $track_pitch) * $track_pitch }]
  if { $pitch < 2 * $track_pitch } {
    utl::error FLW 721 "$count pins do not fit on the $edge edge of [$block getName]."
  }

  if { $edge eq "NORTH" } {
    set y [expr { [$die yMax] - $pin_depth / 2 }]
  } else {
    set y [expr { [$die yMin] + $pin_depth / 2 }]
  }
  set k 0
  foreach bterm $pins {
    set x [on_track [expr { round($centre + ($k - $centre_index) * $pitch) }] $track_x]
    place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns $pin_depth]]
    lappend placed [$bterm getName]
    incr k
  }
  puts "Placed $count pins on the $edge edge at [ord::dbu_to_microns $pitch] um pitch"
}

# every signal port once
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set uses [llength [lsearch -all -exact $placed [$bterm getName]]]
  if { $uses != 1 } {
    lappend missing "[$bterm getName] ($uses)"
  }
}
if { $missing != {} } {
  utl::error FLW 722 "Ports not placed exactly once: [join $missing {, }]"
}
