# Route of the changed nets alone, with every other net held as special wiring
#
# The router moves wires that are in its way, clock trunks too, whatever their
# wire type. Special nets it never touches, so in this scratch session every
# net but the changed ones becomes special, its wires and vias copied to
# special wires first. Only the changed nets' wiring is taken from the result,
# so nothing of this session's database is kept.

foreach name {ECO_LEFS ECO_PATCHED_DEF ECO_NETS ECO_ROUTED_DEF ECO_DRC_REPORT ECO_MIN_LAYER ECO_MAX_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 850 "$name is not set."
  }
}
set start [clock milliseconds]

# design
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# changed nets
set channel [open $::env(ECO_NETS)]
set changed {}
foreach name [split [read $channel] "\n"] {
  set name [string trim $name]
  if { $name eq "" || [string index $name 0] eq "#" } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 851 "Changed net $name is not in the layout."
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    utl::error FLW 852 "Changed net $name is a supply or special net."
  }
  dict set changed $name $net
}
close $channel
if { [dict size $changed] == 0 } {
  utl::error FLW 853 "No changed net is listed in $::env(ECO_NETS)."
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    puts "Changed net $name had wiring, which is removed."
    odb::dbWire_destroy $wire
  }
}

# held nets
# Each wire shape of a held net becomes a box of a special wire, segments and
# pin patches as rectangles, vias as vias at their origin. Nets without wire
# are held as well, since the router would route them otherwise.
#
# The router ignores a special net's non-default rule, and in a first trial it
# put a changed net inside the doubled spacing of a clock net. Every shape that
# a clock net draws under its rule therefore gets a box grown by the rule's
# extra spacing, so that the router keeps its distance from the grown box.
# Tapered pieces at the pins keep the default spacing and are not grown.
set held 0
set held_boxes 0
set grown_boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_boxes
    }

    set rule [$net getNonDefaultRule]
    set grow {}
    if { $rule != "NULL" } {
      foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set extra [expr { [$layer_rule getSpacing] - [$layer getSpacing] }]
        if { $extra > 0 } {
          dict set grow [$layer getName] $extra
        }
      }
    }
    if { $grow != {} } {
      $paths begin $wire
      while { [$paths getNextPath $path] } {
        set ruled [expr { [odb::dbWirePath_rule_get $path] != "NULL" }]
        while { [$paths getNextShape $path_shape] } {
          if { !$ruled } {
            continue
          }
          set piece [odb::dbWirePathShape_shape_get $path_shape]
          set boxes {}
          if { [$piece isVia] } {
            lassign [$piece getViaXY] x y
            set via [$piece getTechVia]
            if { $via == "NULL" } {
              set via [$piece getVia]
            }
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if { $layer != "NULL" } {
                lappend boxes [list $layer [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                  [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
              }
            }
          } else {
            lappend boxes [list [$piece getTechLayer] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
          }
          foreach box $boxes {
            lassign $box layer x_min y_min x_max y_max
            if { ![dict exists $grow [$layer getName]] } {
              continue
            }
            set extra [dict get $grow [$layer getName]]
            odb::dbSBox_create $special $layer [expr { $x_min - $extra }] [expr { $y_min - $extra }] \
              [expr { $x_max + $extra }] [expr { $y_max + $extra }] NONE
            incr grown_boxes
          }
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held, with $held_boxes special boxes and $grown_boxes grown for non-default spacing"

# routing of the changed nets
set layers $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock $layers
global_route -verbose

# Only violations that touch a changed net count. The others lie between
# held nets, mostly at grown boxes, and are gone once the splice puts the
# held nets back as they were. They keep the router from closing, so it may
# stop with a few of the changed nets' own left, and a further call goes on
# from its wires.
proc count_violations { report_file changed } {
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set violations 0
  set held_violations 0
  foreach marker [lrange [split [regsub -all {violation type:} $report "\x01"] "\x01"] 1 end] {
    set touches 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $marker] {
      if { [dict exists $changed $name] } {
        set touches 1
      }
    }
    if { $touches } {
      incr violations
    } else {
      incr held_violations
    }
  }
  return [list $violations $held_violations]
}

set calls 0
while { 1 } {
  detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  incr calls
  lassign [count_violations $::env(ECO_DRC_REPORT) $changed] violations held_violations
  if { $violations == 0 || $calls == 3 } {
    break
  }
}
set unrouted {}
dict for {name net} $changed {
  if { [$net getWire] == "NULL" && [llength [concat [$net getITerms] [$net getBTerms]]] > 1 } {
    lappend unrouted $name
  }
}
write_def $::env(ECO_ROUTED_DEF)
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
puts "ECO route summary"
puts "  changed nets routed: [expr { [dict size $changed] - [llength $unrouted] }] of [dict size $changed]"
puts "  held nets: $held"
puts "  layers: $layers"
puts "  router calls: $calls"
puts "  router violations on changed nets: $violations"
puts "  violations between held nets in this session: $held_violations"
puts [format "  time: %.1f s" $seconds]
if { $unrouted != {} } {
  utl::error FLW 854 "Changed nets left without wiring: $unrouted"
}
if { $violations > 0 } {
  utl::error FLW 855 "The router left $violations violations, listed in $::env(ECO_DRC_REPORT)."
}
