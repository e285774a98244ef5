# Spliced ECO layout read back and saved as the flow's filled database

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# supply connection rules, as the floorplan sets them
# A database read from DEF has none, and the final report's global_connect
# needs them.
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground

write_db $::env(ECO_ODB)
