#!/usr/bin/env tclsh
# Hand-off views: the generator in the first line, no writer's stamp, and
# constraints that stand alone (nothing sourced, no procs)
# Usage: tclsh scripts/check_views.tcl FILE...

set faults 0
foreach path $argv {
  if { [catch { open $path } source] } {
    puts "FAIL $path: $source"
    incr faults
    continue
  }
  set lines [split [read $source] "\n"]
  close $source

  if { ![string match "*written by make handoff*" [lindex $lines 0]] } {
    puts "FAIL $path: the first line does not name the generator"
    incr faults
  }
  foreach number [lsearch -all $lines "*generated-by*"] {
    puts "FAIL $path:[expr { $number + 1 }]: a writer's stamp"
    incr faults
  }
  if { [file extension $path] eq ".sdc" } {
    foreach number [lsearch -all -regexp $lines {^\s*(source|proc)\M}] {
      puts "FAIL $path:[expr { $number + 1 }]: [lindex [lindex $lines $number] 0] in constraints that must stand alone"
      incr faults
    }
  }
}
if { $faults } {
  puts "VIEWS FAIL: $faults faults in [llength $argv] files"
  exit 1
}
puts "VIEWS PASS: [llength $argv] files"
