# Settings shared by the bank and the top
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export LAYOUT_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# libraries and corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PIN_BAND = 1.08

# top floorplan
export TOP_CHANNEL = 12
export TOP_STRIP = 24

# power grid
# The top drops M8 straps over the banks at this pitch for each net, and the
# bank's IR run is fed at the same points.
export POWER_FEED_PITCH = 9.6
export POWER_FEED_OFFSET = 2.4

# scan
export SCAN_SYNC_FIRST_STAGE = *stage1*

# clock tree
# The tree is built of BUFx12 and bounded in skew, because the port budgets
# count from the mean arrival and sign-off holds the port registers to 30 ps
# of it. Repair follows in POST_CTS_TCL, once the constraints are read again.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_repair.tcl

# timing repair
# Hold inside a bank reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15

# fill
# Fillers only, since decaps carry M1 shapes that the router has not seen. The
# platform adds the other Vts' decaps to the list unless it is overridden, and
# each Vt needs fillers of its own implant.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
