# Bank partition, hardened once for its eight instances
export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# inputs
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sf_bank_func.sdc
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# floorplan
# The outline is release 1.2's, given so that a netlist that grows moves no
# pin. Cells and SRAMs filled 54.0% of its core then. The utilization and
# aspect below size the outline only where none is given.
export DIE_AREA = 0 0 93.744 74.400
export CORE_AREA = 0 0.270 93.744 73.170
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 0.84
export SRAM_COLUMN = 12
export SRAM_SIDE_MIN = 14
# The global router's gcells on this platform's tracks are 0.57 um square,
# from the die's corner, as its congestion reports give them.
export GLOBAL_ROUTE_GCELL = 0.57
# soft blockage over the inner SRAM pair's top edge, where the nets between
# the columns cross
export BANK_CROSSING_BAND = 4.32
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/bank_outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/bank_macros.tcl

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
# Placement is drawn with seed 2. Of four draws with this floorplan it left
# global routing the fewest gcell edges over its reserve, tied with seed 3,
# whose timing came out far worse (run closure-bank-a).
export PLACE_DENSITY = 0.62
export GLOBAL_PLACEMENT_ARGS = -random_seed 2
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/placement_done.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_SCRIPTS)/repair_cells.tcl

# kept nets
# The nets at the victim select's ports stay through repair (kept_cells.tcl,
# sourced by bank_outline.tcl), for the late ECO that replaces its gates.
export KEPT_PORTS_OF = u_update.u_victim_select

# spare cells
# A group stands in each 16 um tile that holds logic, and one more for each
# 600 cells of it. Where a logic cell is still more than 16 um from every
# group, a group is added by it, which leaves room for legalization and for
# the cells that repair adds later, so that each logic cell has a group within
# 20 um. Groups between two SRAMs stand at most 16 um above the south end of
# their column, away from the mouth where the SRAMs' nets leave. At 20 um up,
# eight cells at the column's south end were 21.2 um from them. No group
# stands within 8 um of a mouth or of the SRAM corners beside it: with 6 um
# over the mouth alone, a group 6 um from the inner corner of way 1 left one
# gcell edge over capacity there after repair.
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
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_prepare.tcl
# Each SRAM's clock buffer hangs two levels above the leaf of the nearest
# flop, beside the buffer that drives the leaf's parent net. Beside the leaf's
# own buffer, the SRAMs took the clock about 27 ps after the flops that
# capture their read data (run g1), which the loop paid one for one.
export SRAM_CLOCK_LEVEL = 2
# Clock loads whose wire from their driver would cross an SRAM below its top
# edge move to a driver on their own side (clock_crossings.tcl).
export CLOCK_CROSSINGS = 1
# The SRAMs' clock pins stay on their own buffers. Moved to tree nets, way 2's
# pin slowed its new net to a slew of 57 ps, and the ten leaves below it, with
# the SRAM loop's registers and the parity error registers, took the clock up
# to 235 ps after the pin against a mean of 203 ps (run mend-a).
export SRAM_CLOCK_KEPT = 1
export CLOCK_CROSSING_REACH = 60
export CLOCK_CROSSING_PS_PER_UM = 0.4
# Scan chains are regrouped by clock leaf once the tree stands. Repair after
# the tree then added 483 hold buffers in place of 2,609 (runs grt-w and
# closure-a), most of which had stood on shift paths.
export SCAN_REORDER = 1

# timing repair
# Repair keeps 60 ps of setup slack at the slow corner, which the zero-count
# victim detect in the SRAM read to update register loop needs.
export SETUP_SLACK_MARGIN = 60

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/bank_routing.tcl
