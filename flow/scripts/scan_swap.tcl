# Scan flop swap, same drive and Vt

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 730 "[$block getName] has no scan_en port."
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix] } {
    set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
  } elseif { [regexp {^DFF[HL]Qx\d_} $name] } {
    lappend refused "[$inst getName] ($name)"
    continue
  } else {
    continue
  }

  # The masters differ in pin count, so swapMaster refuses them and we rebuild
  # the flop under its own name. SI stays open until the chains are stitched.
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them
if { $refused != {} } {
  utl::error FLW 731 "Flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
puts "Scan swap: $swapped flops"

# Flops kept through the floorplan's clean-up are freed once swapped, since
# the chains are stitched through them and the tree builder stops at a kept
# flop.
set freed 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "Kept flops freed: $freed"
