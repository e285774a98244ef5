# Every bench run of design.json on the RTL in Verilator, as sign-off runs them:
#   tclsh tools/bench.tcl design.json OUT THREADS [MODELS..]
#   tclsh tools/bench.tcl --files design.json [MODELS..]   (the source list for other simulators)
#   tclsh tools/bench.tcl --rtl design.json        (the design's own sources)
package require json

# Each file once, where it first appears.
proc unique {items} {
  set seen {}
  set kept {}
  foreach item $items {
    if {[dict exists $seen $item]} continue
    dict set seen $item 1
    lappend kept $item
  }
  return $kept
}

proc design_files {design {models {}}} {
  set bench [dict get $design bench]
  set files [unique [concat $models [dict get $design files] [dict get $bench files]]]
  set folders [concat [dict get $design inc] [dict get $bench inc]]
  return [concat [lmap folder $folders { string cat +incdir+ $folder }] $files]
}

proc read_design {path} {
  set channel [open $path]
  set design [json::json2dict [read $channel]]
  close $channel
  return $design
}

switch -- [lindex $argv 0] {
  --files {
    puts [join [design_files [read_design [lindex $argv 1]] [lrange $argv 2 end]] \n]
    exit 0
  }
  --rtl {
    puts [join [dict get [read_design [lindex $argv 1]] files] \n]
    exit 0
  }
}

lassign $argv path out threads
set models [lrange $argv 3 end]
set design [read_design $path]
set bench [dict get $design bench]
set top [dict get $bench top]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set timescale 1ns/1ps
if {[dict exists $bench timescale]} { set timescale [dict get $bench timescale] }
set defines {}
foreach source [list $design $bench] {
  if {[dict exists $source defines] && [dict get $source defines] ne "null"} {
    dict for {name value} [dict get $source defines] { lappend defines +define+$name=$value }
  }
}

# build
file mkdir $out
set build [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $top \
  --timescale $timescale -Mdir $out/obj -j $threads {*}$defines {*}[design_files $design $models]]
if {[catch {exec {*}$build >& $out/build.log}]} {
  puts [exec tail -n 30 $out/build.log]
  puts "0 passed, [llength [dict get $bench plusargs]] failed"
  exit 1
}

# runs
# A run passes when its last line is BENCH PASS and nothing printed a failure.
# The simulator's own closing lines begin with a dash and are left out.
set passed 0
set failed 0
foreach plusargs [dict get $bench plusargs] {
  set name [string map {+ "" " " ,} $plusargs]
  set log $out/[string map {= _ , _} $name].log
  set status [catch {exec timeout 120 $out/obj/V$top {*}$plusargs +period_ns=$period >& $log}]
  set channel [open $log]
  set lines [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^- }]
  close $channel
  set text [join $lines \n]
  if {!$status && [lindex $lines end] eq "BENCH PASS" && ![regexp {BENCH FAIL|%Error|Assertion failed} $text]} {
    incr passed
    puts "pass  $name"
  } else {
    incr failed
    puts "FAIL  $name: [lindex $lines end]"
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
