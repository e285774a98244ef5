# DEF and netlists of a flow stage, with the macro and supply checks that CI holds
# the layout to. Environment: ODB (the stage's database), OUT (level folder),
# STAGE (placed or final).
set out $::env(OUT)
set stage $::env(STAGE)
read_db $::env(ODB)
set block [ord::get_db_block]
set errors 0

# macros inside the die, on the grid, overlapping nothing
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "ERROR: macro $name is not placed"
    incr errors
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "ERROR: macro $name lies outside the die"
    incr errors
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    puts "ERROR: macro $name is off the manufacturing grid"
    incr errors
  }
  foreach other $macros {
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      puts "ERROR: macros $name and [$other getName] overlap"
      incr errors
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open < 10} { puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
      incr open
    }
  }
}
if {$open} {
  puts "ERROR: $open supply pins are not on a supply net"
  incr errors
}
puts "[llength $macros] macros, $open unconnected supply pins"

# views
# Taps, fillers and decaps have no function and no Liberty view, so the
# netlists leave them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set physical [lsort -unique $physical]
write_def $out/$stage.def
write_verilog -remove_cells $physical $out/$stage.v

# The equivalence check compares the bank in functional mode, so its copy of the
# netlist has no scan outputs, as the reference has none.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical $out/${stage}_equiv.v

if {$errors} {
  puts "ERROR: $errors faults in the $stage layout"
  exit 1
}
