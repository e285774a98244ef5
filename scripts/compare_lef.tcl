# Outline and pins of two abstracts of one macro: tclsh compare_lef.tcl BASE.lef NEW.lef

# macro name, class, origin, size, and each pin's direction, use and shapes
proc read_abstract { file } {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set abstract [dict create macro "" outline {} pins {}]
  set pin ""
  set layer ""
  set in_obs 0
  foreach line $lines {
    set words [regsub -all {\s+} [string trim [string map {";" " ; "} $line]] " "]
    if { $words eq "" || [string index $words 0] eq "#" } {
      continue
    }
    set words [split $words " "]
    set key [lindex $words 0]
    if { $in_obs } {
      if { $key eq "END" && [llength $words] == 1 } {
        set in_obs 0
      }
      continue
    }
    switch -- $key {
      MACRO {
        if { [dict get $abstract macro] ne "" } {
          error "$file holds more than one macro"
        }
        dict set abstract macro [lindex $words 1]
      }
      CLASS - ORIGIN - SIZE - FOREIGN - SYMMETRY {
        if { $pin eq "" && [dict get $abstract macro] ne "" } {
          dict set abstract outline $key [lrange $words 1 end-1]
        }
      }
      PIN {
        set pin [lindex $words 1]
        dict set abstract pins $pin {}
      }
      DIRECTION - USE - SHAPE {
        if { $pin ne "" } {
          dict set abstract pins $pin $key [lrange $words 1 end-1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT - POLYGON {
        if { $pin eq "" } {
          error "$file: shape outside a pin: $line"
        }
        set shapes {}
        if { [dict exists $abstract pins $pin shapes] } {
          set shapes [dict get $abstract pins $pin shapes]
        }
        lappend shapes [concat $layer $key [lrange $words 1 end-1]]
        dict set abstract pins $pin shapes [lsort $shapes]
      }
      OBS {
        set in_obs 1
      }
      END {
        if { [lindex $words 1] eq $pin } {
          set pin ""
        }
      }
    }
  }
  if { [dict get $abstract macro] eq "" || ![dict exists $abstract outline SIZE] } {
    error "$file has no macro with a size"
  }
  if { [dict size [dict get $abstract pins]] == 0 } {
    error "$file has no pins"
  }
  return $abstract
}

lassign $argv base_file new_file
set base [read_abstract $base_file]
set new [read_abstract $new_file]
set differences {}

if { [dict get $base macro] ne [dict get $new macro] } {
  lappend differences "macro [dict get $base macro] against [dict get $new macro]"
}
foreach key {CLASS ORIGIN SIZE} {
  set before [expr { [dict exists $base outline $key] ? [dict get $base outline $key] : "none" }]
  set after [expr { [dict exists $new outline $key] ? [dict get $new outline $key] : "none" }]
  if { $before ne $after } {
    lappend differences "$key $before against $after"
  }
}

set base_pins [dict get $base pins]
set new_pins [dict get $new pins]
foreach pin [lsort [dict keys $base_pins]] {
  if { ![dict exists $new_pins $pin] } {
    lappend differences "pin $pin is missing"
    continue
  }
  foreach key {DIRECTION USE SHAPE shapes} {
    set before [expr { [dict exists $base_pins $pin $key] ? [dict get $base_pins $pin $key] : "none" }]
    set after [expr { [dict exists $new_pins $pin $key] ? [dict get $new_pins $pin $key] : "none" }]
    if { $before ne $after } {
      lappend differences "pin $pin [string tolower $key]: $before against $after"
    }
  }
}
foreach pin [lsort [dict keys $new_pins]] {
  if { ![dict exists $base_pins $pin] } {
    lappend differences "pin $pin is new"
  }
}

if { $differences != {} } {
  foreach difference [lrange $differences 0 19] {
    puts "LEF DIFFERS: $difference"
  }
  puts "LEF FAIL: [llength $differences] differences between $base_file and $new_file"
  exit 1
}
puts "LEF MATCH: [dict get $base macro], size [dict get $base outline SIZE], [dict size $base_pins] pins"
