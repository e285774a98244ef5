# Bank partition of the 512-set derivative, hardened once for its eight instances
export DESIGN_NAME = sf_bank_512
export DESIGN_NICKNAME = sf_bank_512
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# inputs
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sf_bank_512_func.sdc
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# floorplan
# The outline is given, so that a netlist that grows moves no pin. It comes
# from the first synthesis of sf_bank_512: 2,875.1 um2 of cells, flops counted
# at their scan twin's area, and eight SRAMs of 375.06 um2 fill 10,880.7 um2
# of core at 54%. The row of eight SRAMs with four 12 um columns and two
# 14.04 um sides is 147.52 um wide. With the die height plus the top's 12 um
# channel a whole number of 9.6 um strap pitches, 84 um would leave 48% used,
# and 74.4 um (nine pitches) with a core of 72.9 um needs 149.256 um of width.
export DIE_AREA = 0 0 149.256 74.400
export CORE_AREA = 0 0.270 149.256 73.170
export FLOORPLAN_UTILIZATION = 54
export SRAM_COLUMN = 12
export SRAM_SIDE_MIN = 14
# gcell of the global router, which the SRAM row's top edge meets
export GLOBAL_ROUTE_GCELL = 0.57
# soft band over each half's inner SRAM pair
export BANK_CROSSING_BAND = 4.32
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/bank_outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/bank_512_macros.tcl

# pins, all on the north edge in the top's interface order
export IO_CONSTRAINTS = $(LAYOUT_SCRIPTS)/pins.tcl
export PIN_LAYER = M5
export NORTH_PINS = \
  snoop_in_valid snoop_credit snoop_in_tag snoop_in_set snoop_in_type snoop_in_seq \
  response_out_valid response_out_seq response_out_region \
  local_in_valid local_credit local_in_tag local_in_set local_in_op \
  local_in_region local_in_lookup_tag local_in_stale \
  decision_out_valid decision_done decision_out_broadcast decision_out_lookup_tag \
  backinv_out_valid backinv_done backinv_out_line \
  error_valid error_set error_way \
  rst_n scan_en test_mode scan_in scan_out
export NORTH_CENTRE_PIN = clk

# power grid
export PDN_TCL = $(LAYOUT_SCRIPTS)/bank_pdn.tcl
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/bank_pdn_done.tcl
export POWER_FEED_FILE = power_sources.toml

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/placement_done.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_SCRIPTS)/repair_cells.tcl

# spare cells, placed as in the product's bank, now over four columns
export SPARE_FUNCTIONS = 8
export SPARE_PITCH = 16
export SPARE_REACH = 16
export SPARE_LOGIC_PER_GROUP = 600
export SPARE_REGION = columns
export SPARE_CLEARANCE = 1.08
export SPARE_GAP_SITES = 2
export SPARE_MOUTH_DEPTH = 8
export SPARE_COLUMN_RISE = 16
export SPARE_DENSE_MODULES =
export SPARE_DENSE_FLOPS = 64
export SPARE_REG_CLOCK_MODULE =
export SPARE_REVISION_CELLS =
export SPARE_REVISION_NEAR =

# clock tree
# The SRAMs' clock rules are the product bank's: each SRAM's buffer two levels
# above the leaf of its nearest flop, and no clock wire across an SRAM below
# its top edge. In this wider bank the buffer stands by the branch nearest
# its SRAM, and the SRAM's pin stays on it (sram_clock.tcl, clock_crossings.tcl).
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_prepare.tcl
export SRAM_CLOCK_LEVEL = 2
export SRAM_CLOCK_NEAR_LOAD = 1
# An SRAM's clock pin stands 41.4 um below its column's mouth, so a reach of
# 55 um takes branches up to about 14 um beyond the mouth.
export SRAM_CLOCK_REACH = 55
export SRAM_CLOCK_KEPT = 1
export CLOCK_CROSSINGS = 1
export CLOCK_CROSSING_REACH = 60
export CLOCK_CROSSING_PS_PER_UM = 0.4
export SCAN_REORDER = 1
export SCAN_LINK_REPEATERS = 1

# timing repair
# The scan chains start at snoop queue flops behind clock gates. At sign-off
# the first flop of chain 0 took the clock 31 ps after the register that the
# input budgets count from, and the hold of scan_in[0], which repair after
# the tree had met with its margin, failed by 9 ps, with no buffer left at the
# port (run bank512-f). Repair takes the scan inputs' hold 20 ps early.
export HOLD_EARLY_INPUTS = scan_in*
export HOLD_EARLY_BY = 20

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/bank_routing.tcl
