# Extracted wires of a final layout, one SPEF for each corner

read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's extraction rules hold a single RC model, so every corner is
# extracted with model 0 and the three files carry the same values. The
# corners differ only in the cells' Liberty. Each file says so in its first
# line, a SPEF comment.
foreach corner $::env(CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(OUT)/$::env(LEVEL)_$corner.spef
  write_spef $spef

  set source [open $spef]
  set text [read $source]
  close $source
  set sink [open $spef w]
  puts $sink "// $::env(LEVEL), $corner corner: the platform's single RC model, the same wires as the other corners' files"
  puts -nonewline $sink $text
  close $sink
}
