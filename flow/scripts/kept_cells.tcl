# Cells kept through the floorplan's clean-up
#
# The revision ties stay, the unused one of each bit too, so that a metal
# change can move the bit to the other. The register port keeps every bit of
# its write data, which nothing reads yet, so that a new control bit finds its
# register in the core domain. Flops among them are freed again once the scan
# flops are swapped in (scan_swap.tcl).

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern [expr { [info exists ::env(KEPT_CELLS)] ? $::env(KEPT_CELLS) : {} }] {
    if { [string match $pattern [$inst getName]] } {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "Kept cells: $kept"

# The nets at the victim select's ports stay as synthesis left them, since the
# bank's late ECO replaces the module's gates and finds its ports by these
# nets. Repair had rebuilt the module's OR3 for found together with the AND2
# that read it outside, and in another draw pulled outside logic into a gate
# of the module.
if { [info exists ::env(KEPT_PORTS_OF)] } {
  set kept_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "$::env(KEPT_PORTS_OF)/*" [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] } {
        continue
      }
      set outside [expr { [llength [$net getBTerms]] > 0 }]
      foreach other [$net getITerms] {
        if { ![string match "$::env(KEPT_PORTS_OF)/*" [[$other getInst] getName]] } {
          set outside 1
        }
      }
      if { $outside } {
        $net setDoNotTouch 1
        incr kept_nets
      }
    }
  }
  puts "Kept port nets of $::env(KEPT_PORTS_OF): $kept_nets"
}
