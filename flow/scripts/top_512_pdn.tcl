# Derivative top power grid

add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# banks and their feed rows
# The M8 pairs cross every bank at the feed points of the bank's own IR run,
# POWER_FEED_OFFSET above its outline and then every POWER_FEED_PITCH. One
# offset serves both rows only if the rows stand a whole number of pitches
# apart.
set banks [find_macros]
set pitch $::env(POWER_FEED_PITCH)
set bank_master [[[lindex $banks 0] getMaster] getName]
set row_bottoms [lsort -real -unique [lmap bank $banks {ord::dbu_to_microns [lindex [$bank getLocation] 1]}]]
set row_step [expr { [lindex $row_bottoms end] - [lindex $row_bottoms 0] }]
set pitches [expr { $row_step / $pitch }]
if { abs($pitches - round($pitches)) > 1e-6 } {
  utl::error FLW 790 "Bank rows stand $row_step um apart, not a whole number of $pitch um feed pitches."
}
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m8_offset [expr { fmod([lindex $row_bottoms 0] - $core_bottom + $::env(POWER_FEED_OFFSET), $pitch) }]
set strap_width 1.6

# rails, M5 straps in the strip and channels, M8 pairs and M9 supply straps
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.5}
add_pdn_stripe -grid {top} -layer {M8} -width $strap_width -spacing [expr { $pitch / 2 - $strap_width }] \
  -pitch $pitch -offset $m8_offset -starts_with POWER
set m9_width $::env(M9_STRAP_WIDTH)
set m9_pitch $::env(M9_STRAP_PITCH)
add_pdn_stripe -grid {top} -layer {M9} -width $m9_width -spacing [expr { $m9_pitch / 2 - $m9_width }] \
  -pitch $m9_pitch -offset [expr { $m9_pitch / 4 }]
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks, fed from M8 down to their M5 straps
# Every stack takes a cut pitch of 78 nm, since the default V6 cuts stand
# 34 nm apart where the rules want 45, and at most eight rows, since its M6
# pad runs across M6's direction, where the rules allow 640 nm.
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells $bank_master -halo {0 0 0 0}
add_pdn_connect -grid {bank} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
