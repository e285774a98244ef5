# Synthesis of one level: gatesyn tools/synth.tcl LEVEL SDC OUT THREADS [FILES..]
lassign $argv level sdc out threads
set sources [lrange $argv 4 end]
set reports $out/synth
file mkdir $reports

# libraries: LVT first, SLVT allowed, slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib

# cells
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the
# scan hooks and the RTL's wrappers only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count $threads

# Registers keep their names, polarity and count so that the netlist pairs with
# the RTL register by register in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# A top takes each bank as a black box, hardened apart.
set bank_of {sf_top sf_bank sf_top_512 sf_bank_512}
if {[dict exists $bank_of $level]} {
  # The revision field stays a module, so that its tie cells keep driving the
  # ID's read logic rather than constants, and a metal change of a tie
  # changes what the ID reads.
  set_keep_hierarchy -in_place sf_revision
  read_rtl -top $level -blackbox [dict get $bank_of $level] {*}$sources
  set_reset_inputs {rst_n reg_rst_n}
} else {
  # The victim select stays a module with the ports of the text, so that the
  # planned zero-count change can replace its gates alone on the routed bank.
  set_keep_hierarchy -in_place sf_victim_select
  read_rtl -top $level {*}$sources
  set_reset_inputs rst_n
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims at a late derate 5% above the constraints' to leave room for
# what placement and the clock tree lose.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The bank's loop from the SRAM read data back into the update register (each
# half's loop in the 512-set bank) keeps 60 ps spare, which the planned zero-count detect beside the compare needs.
# The ECO's synthesis takes a larger margin (SRAM_LOOP_MARGIN), since only its
# victim select gates go into the routed bank, where they must fit in the
# slack that the layout has left. This estimate sees some 300 ps more spare
# in that loop than the routed bank has.
set sram_clocks {sf_bank u_way*.u_macro/clk sf_bank_512 {u_lower_way*.u_macro/clk u_upper_way*.u_macro/clk}}
if {[dict exists $sram_clocks $level]} {
  set loop_margin 60
  if {[info exists ::env(SRAM_LOOP_MARGIN)]} {
    set loop_margin $::env(SRAM_LOOP_MARGIN)
  }
  set_path_margin -from [get_pins [dict get $sram_clocks $level]] $loop_margin
}

synthesize -stages $reports/stages

# results
write_netlist $out/synth.v
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
