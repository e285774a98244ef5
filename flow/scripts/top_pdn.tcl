# Top power grid

add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M8 straps cross every bank at its feed points. The rows of banks are a
# whole number of strap pitches apart, so one offset serves both rows.
set pitch $::env(POWER_FEED_PITCH)
set strap_width 1.6
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set bank_bottom [ord::dbu_to_microns [lindex [[lindex [find_macros] 0] getLocation] 1]]
set m8_offset [expr { fmod($bank_bottom - $core_bottom + $::env(POWER_FEED_OFFSET), $pitch) }]

# rails, M5 straps in the strip and channels, M8 and M9 mesh
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.5}
add_pdn_stripe -grid {top} -layer {M8} -width $strap_width -spacing [expr { $pitch / 2 - $strap_width }] \
  -pitch $pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid {top} -layer {M9} -width $strap_width -spacing {8.4} -pitch {20.0} -offset {5.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks, fed from M8 down to their M5 straps
# The stacks' default V6 cuts stand 34 nm apart, and the rules want 45, so
# every stack from M5 to M8 takes a cut pitch of 78 nm. Its M6 pad runs across
# M6's direction, where the rules allow at most 640 nm, so a stack has at most
# eight rows of cuts (636 nm of M6).
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {sf_bank} -halo {0 0 0 0}
add_pdn_connect -grid {bank} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
