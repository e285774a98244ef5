# Setup slack of every endpoint under a bound, for one level or flat, at SS

proc stop { message } {
  puts "SLACK ERROR: $message"
  exit 1
}

foreach name {LEVEL SDC LEFS LIBS OUT SLACK_MAX} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set label [expr { [info exists ::env(LABEL)] ? $::env(LABEL) : $level }]
if { $level ni {sf_bank sf_top flat} } {
  stop "unknown level $level"
}

# design
set inputs {}
if { $level in {sf_bank flat} } {
  lappend inputs BANK_NETLIST BANK_SPEF
}
if { $level in {sf_top flat} } {
  lappend inputs TOP_NETLIST TOP_SPEF
}
foreach name [concat $inputs SDC] {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name is missing or not readable"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  if { ![file readable $lib] } {
    stop "library $lib is missing"
  }
  read_liberty $lib
}
switch $level {
  sf_bank {
    read_verilog $::env(BANK_NETLIST)
    link_design sf_bank
  }
  sf_top {
    read_verilog $::env(TOP_NETLIST)
    link_design sf_top
  }
  flat {
    read_verilog $::env(BANK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier sf_top
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The SRAM's typical view gets 10% either way, as in the bank's constraints.
if { $level eq "flat" } {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]
}

# parasitics
if { $level eq "sf_bank" } {
  read_spef $::env(BANK_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
}
if { $level eq "flat" } {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}
set_propagated_clock [all_clocks]

# endpoints
# The timer's own figures are in seconds.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
set channel [open $::env(OUT) w]
puts $channel "level,endpoint,startpoint,start_clock,end_clock,slack_ps"
foreach path $paths {
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  set start_clock [expr { [$path startpoint_clock] eq "NULL" ? "" : [get_name [$path startpoint_clock]] }]
  set end_clock [expr { [$path endpoint_clock] eq "NULL" ? "" : [get_name [$path endpoint_clock]] }]
  puts $channel [format "%s,%s,%s,%s,%s,%.1f" $label $end $start $start_clock $end_clock [expr { [$path slack] * 1e12 }]]
}
close $channel
puts [format "endpoints %s: %d under %s, worst %.1f ps" $label [llength $paths] $::env(SLACK_MAX) \
  [expr { [sta::worst_slack_cmd max] * 1e12 }]]
