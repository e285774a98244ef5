# Clock tree preparation

# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# The SRAMs' clock pins leave the tree for its build, or the builder gives
# them a macro tree of their own that clocks them well before the flops
# around them. sram_clock.tcl hangs them on the register tree afterwards.

global sram_clock_nets
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x34" } {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins off the tree: [dict size $sram_clock_nets]"
