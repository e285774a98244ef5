# Stand-alone constraints of one mode, written after the clock tree

source [file join [file dirname [info script]] handoff_stamp.tcl]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# With the tree built, the port budgets count from a register clock pin near
# the mean arrival, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)

# reference registers
# The register nearest the mean arrival changes from one synthesis to the
# next, so the written delays are moved to a register found by a rule that
# holds: for each clock, the register that drives the functional output port
# first in name order through buffers and inverters alone, among the ports
# whose delays count from that clock. Each delay gains the difference between
# the two registers' clock arrivals at this corner, so it keeps its meaning.
proc driving_register { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    if { [[$driver getMaster] isSequential] && [$driver findITerm CLK] != "NULL" } {
      return [$driver getName]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set source [open $::env(OUT)]
set text [read $source]
close $source
set block [ord::get_db_block]
set references {}
foreach {line clock port} [regexp -all -inline -line {^set_output_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin .* \[get_ports \{([^\}]+)\}\]$} $text] {
  dict lappend references $clock $port
}

# clock arrival at a register's clock pin, the mean of early and late, or ""
# where the clock does not reach it rising
proc arrival_of { clock pin } {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

set rule_pins {}
dict for {clock ports} $references {
  foreach port [lsort -unique $ports] {
    if { [regexp {^scan_} $port] } {
      continue
    }
    set register [driving_register [[$block findBTerm $port] getNet]]
    if { $register ne "" && [arrival_of $clock "$register/CLK"] ne "" } {
      dict set rule_pins $clock "$register/CLK"
      puts "reference of $clock: $register/CLK, which drives $port"
      break
    }
  }
  if { ![dict exists $rule_pins $clock] } {
    utl::error FLW 870 "No output port timed on $clock is driven by a register of $clock through buffers alone."
  }
}

set lines {}
set shifts {}
foreach line [split $text "\n"] {
  if { [regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
          $line -> command value middle clock old_pin rest] && [dict exists $rule_pins $clock] } {
    set new_pin [dict get $rule_pins $clock]
    if { ![dict exists $shifts $old_pin] } {
      dict set shifts $old_pin [expr { [arrival_of $clock $old_pin] - [arrival_of $clock $new_pin] }]
    }
    set line [format "%s %.4f %s-reference_pin \[get_pins {%s}\]%s" $command [expr { $value + [dict get $shifts $old_pin] }] \
      $middle [string map {\\ ""} $new_pin] $rest]
  }
  lappend lines $line
}
set sink [open $::env(OUT) w]
puts -nonewline $sink [join $lines "\n"]
close $sink
stamp_view $::env(OUT) "# $::env(LEVEL), mode $::env(MODE): written by make handoff (scripts/handoff_sdc.tcl) from $::env(SDC) on the final layout"
