# After global placement: spare groups, then the scan chains, which take in
# the spare flops

source $::env(LAYOUT_SCRIPTS)/spare_cells.tcl
source $::env(LAYOUT_SCRIPTS)/scan_stitch.tcl
