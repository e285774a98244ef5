# Bank grid done: SRAM supply vias, then the floorplan's outputs

source $::env(LAYOUT_SCRIPTS)/sram_vias.tcl
source $::env(LAYOUT_SCRIPTS)/floorplan_done.tcl
