# Abstract of a final layout, and its pin list with the budgets of each mode

source [file join [file dirname [info script]] handoff_stamp.tcl]

read_db $::env(ODB)
set level $::env(LEVEL)
set block [ord::get_db_block]

set lef $::env(OUT)/$level.lef
write_abstract_lef -bloat_occupied_layers $lef
stamp_view $lef "# $level: written by make handoff (scripts/handoff_abstract.tcl) from the final layout"

# budgets from the stand-alone constraints of each mode, in ps
# Every port delay there stands on a line of its own, for one port.
set modes {}
set budget {}
foreach {mode sdc} $::env(MODE_SDCS) {
  lappend modes $mode
  set source [open $sdc]
  foreach line [split [read $source] "\n"] {
    if { ![string match {set_*put_delay *} $line] } {
      continue
    }
    if { ![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
             $line -> kind value clock side port] } {
      puts "ERROR: $sdc has a port delay that the pin list cannot read: $line"
      exit 1
    }
    dict set budget $mode $port clock $clock
    dict set budget $mode $port $side [format %g $value]
  }
  close $source
}

# pins by nearest edge, west to east and south to north
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set gaps [list \
    north [expr { [$die yMax] - [$box yMax] }] south [expr { [$box yMin] - [$die yMin] }] \
    east [expr { [$die xMax] - [$box xMax] }] west [expr { [$box xMin] - [$die xMin] }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set along [expr { $edge in {north south} ? $x : $y }]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict lappend pins $edge [list $along $bterm $layer $x $y]
}

# bus widths
set width {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
    dict incr width $bus
  }
}

set csv $::env(OUT)/${level}_pins.csv
set sink [open $csv w]
puts $sink "# $level: written by make handoff (scripts/handoff_abstract.tcl) from the final layout and the stand-alone constraints; budgets in ps"
set header {level port bus bit width direction edge order layer x_um y_um}
foreach mode $modes {
  lappend header ${mode}_clock ${mode}_min_ps ${mode}_max_ps
}
puts $sink [join $header ,]
foreach edge {north east south west} {
  if { ![dict exists $pins $edge] } {
    continue
  }
  set order 0
  foreach pin [lsort -integer -index 0 [dict get $pins $edge]] {
    lassign $pin along bterm layer x y
    set port [$bterm getName]
    if { [regexp {^(.*)\[(\d+)\]$} $port -> bus bit] } {
      set bits [dict get $width $bus]
    } else {
      set bus $port
      set bit ""
      set bits 1
    }
    set row [list $level $port $bus $bit $bits [string tolower [$bterm getIoType]] $edge $order $layer \
      [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
    foreach mode $modes {
      foreach field {clock min max} {
        if { [dict exists $budget $mode $port $field] } {
          lappend row [dict get $budget $mode $port $field]
        } else {
          lappend row ""
        }
      }
    }
    puts $sink [join $row ,]
    incr order
  }
}
close $sink
