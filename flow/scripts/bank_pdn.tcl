# Bank power grid: M1 and M2 rails, M5 straps, SRAM pins on M4

add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell grid, pins on the M5 straps
define_pdn_grid -name {bank} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {bank} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {bank} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {bank} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.5}
add_pdn_connect -grid {bank} -layers {M1 M2}
# The stacks from the M2 rails to the M5 straps stand at every rail of every
# strap. Their M3 and M4 pads lie on the routing tracks, so that each takes as
# few tracks as it can: off the tracks they left the global router 2% fewer
# M3 and 4% fewer M4 tracks (runs closure-a and grt-w), and the horizontal
# edges at the straps in the crowded band above the SRAMs ran over capacity.
add_pdn_connect -grid {bank} -layers {M2 M5} -ongrid {M3 M4}

# SRAMs, fed from the same M5 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_256x34} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid {sram} -layers {M4 M5}
