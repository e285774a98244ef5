#!/usr/bin/env tclsh
# Rows of the integration notes' pin tables, one for each bus, from a pin list
# Usage: tclsh scripts/pin_table.tcl views/sf_top/sf_top_pins.csv

package require csv

set source [open [lindex $argv 0]]
set lines [lsearch -all -inline -not -regexp [split [string trim [read $source]] "\n"] {^#}]
close $source
set header [csv::split [lindex $lines 0]]
set modes {}
foreach name $header {
  if { [regexp {^(\w+)_clock$} $name -> mode] } {
    lappend modes $mode
  }
}

# consecutive bits of one bus on one edge make one row
set groups {}
foreach line [lrange $lines 1 end] {
  set fields [csv::split $line]
  set pin {}
  foreach name $header value $fields {
    dict set pin $name $value
  }
  set last [lindex $groups end]
  if { $last != {} && [dict get [lindex $last 0] bus] eq [dict get $pin bus]
       && [dict get [lindex $last 0] edge] eq [dict get $pin edge] } {
    lset groups end [linsert $last end $pin]
  } else {
    lappend groups [list $pin]
  }
}

# the first mode's clock stands for all, since no port changes clock
proc budget { pin mode } {
  if { [dict get $pin ${mode}_clock] eq "" } {
    return "none"
  }
  return "[dict get $pin ${mode}_min_ps] to [dict get $pin ${mode}_max_ps]"
}

set rows [list [list Port Bits Direction Edge Order Layer "Position, um" Clock {*}[lmap mode $modes { string cat $mode ", ps" }]]]
foreach group $groups {
  set first [lindex $group 0]
  set last [lindex $group end]
  set bits 1
  if { [dict get $first bit] ne "" } {
    set bits "[dict get $first bit] to [dict get $last bit]"
    if { [dict get $first bit] eq [dict get $last bit] } {
      set bits [dict get $first bit]
    }
  }
  set along [expr { [dict get $first edge] in {north south} ? "x_um" : "y_um" }]
  set order [dict get $first order]
  set place [dict get $first $along]
  if { [llength $group] > 1 } {
    append order " to [dict get $last order]"
    append place " to [dict get $last $along]"
  }
  set clock [dict get $first [lindex $modes 0]_clock]
  if { $clock ne "" } {
    set clock "``$clock``"
  }
  set row [list "``[dict get $first bus]``" $bits [string map {input in output out} [dict get $first direction]] \
    [dict get $first edge] $order [dict get $first layer] $place $clock]
  foreach mode $modes {
    lappend row [budget $first $mode]
  }
  lappend rows $row
}

# simple table
set widths {}
foreach column [lindex $rows 0] {
  lappend widths 0
}
foreach row $rows {
  set k 0
  foreach cell $row {
    lset widths $k [expr { max([lindex $widths $k], [string length $cell]) }]
    incr k
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line { row widths } {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format %-*s $width $cell]
  }
  return [string trimright [join $cells "  "]]
}
puts $rule
puts [line [lindex $rows 0] $widths]
puts $rule
foreach row [lrange $rows 1 end] {
  puts [line $row $widths]
}
puts $rule
