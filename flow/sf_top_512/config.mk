# Derivative top level with the eight hardened 512-set banks
export DESIGN_NAME = sf_top_512
export DESIGN_NICKNAME = sf_top_512
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# inputs and the bank's views
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sf_top_512_func.sdc
export BANK_MASTER = sf_bank_512
export BANK_VIEWS ?= $(PROJECT_DIR)/build/sf_bank_512/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/sf_bank_512.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/sf_bank_512_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/sf_bank_512_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/sf_bank_512_fast.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/sf_bank_512.gds

# floorplan
# Two rows of four banks with 12 um channels and the product's 1.08 um bands
# at the north and south edges, and the product's strip of 42.66 um north of
# the banks, since it holds the same logic. TOP_ASPECT only bounds the strip
# from below here: on the 74.4 um bank the outline comes to 3.08:1.
export TOP_STRIP = 42.66
export TOP_ASPECT = 3.1
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/top_outline.tcl
# After the scan swap the bank pins take the clock offset that the tree will
# give them (top_512_floorplan_done.tcl). The nets at the bank pins route on
# every layer: held to M6 and M7 they left the router 39,543 violations along
# the upper banks' pin edge (run top512-i).
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/top_512_floorplan_done.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/top_macros.tcl
# Rows along each bank's pin edge are removed and a soft band kept beyond
# them, as in the product, so that the broadcast buses along the pin edges
# keep their tracks.
export BANK_PIN_KEEPOUT = 2.16
export BANK_PIN_SOFT_BAND = 2.7

# pins
export IO_CONSTRAINTS = $(LAYOUT_SCRIPTS)/pins.tcl
export PIN_LAYER = M5
export NORTH_PINS = \
  snoop_valid snoop_ready snoop_addr snoop_type snoop_tag \
  response_valid response_ready response_region \
  local_valid local_ready local_addr local_op local_region local_tag \
  decision_valid decision_ready decision_broadcast decision_tag \
  backinv_valid backinv_ready backinv_addr \
  reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata
export SOUTH_PINS = rst_n reg_clk reg_rst_n test_mode scan_en scan_in scan_out
export SOUTH_CENTRE_PIN = clk

# power grid
# M8 pairs at the banks' feed pitch, M9 straps as the supply pins, and inner
# M8 straps of both nets over the banks (top_512_pdn_done.tcl).
export PDN_TCL = $(LAYOUT_SCRIPTS)/top_512_pdn.tcl
export M9_STRAP_WIDTH = 1.6
export M9_STRAP_PITCH = 20.0
export INNER_STRAP_WIDTH = 1.12
export INNER_STRAP_INSET = 1.0
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/top_512_pdn_done.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/placement_done.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_SCRIPTS)/repair_cells.tcl

# kept cells
export KEPT_CELLS = u_registers.u_revision/* u_register_port.request_wdata*

# spare cells
# The product's groups, in a strip half as long again with about as many
# cells. Its tiles of 36 um and 18 um reach took 672 cells in 61 groups,
# 4.6% of the placed cells (run top512-a). Two rows of groups spaced for a
# 20 um reach cover the strip from the banks' pin edge to the pins with 38
# groups, and the register block, counters and router get one more for each
# 384 of their flops (run top512-m: 463 cells in 42 groups, 2.18% routed).
export SPARE_FUNCTIONS = 8
export SPARE_PITCH = 36
export SPARE_REACH = 20
export SPARE_LATTICE_ROWS = 2
export SPARE_LOGIC_PER_GROUP = 1200
export SPARE_REGION = north
export SPARE_CLEARANCE = 1.08
export SPARE_GAP_SITES = 2
export SPARE_MOUTH_DEPTH = 0
export SPARE_COLUMN_RISE = 0
export SPARE_DENSE_MODULES = u_registers u_register_port u_counters u_router
export SPARE_DENSE_FLOPS = 384
export SPARE_REG_CLOCK_MODULE = u_register_port
export SPARE_REVISION_CELLS = u_registers.u_revision/*
export SPARE_REVISION_NEAR = u_registers.read_data*

# clock tree
# The eight bank pins hang on a distribution of their own (top_512_clock.tcl):
# a trunk up the middle channel, split halfway between the row channel and
# the strip, and in each an H of two levels to the four bank pins of its row,
# every arm 240 um. The top's registers hang on a branch of their own at the
# split, by the strip's junction, on which the tree builder then builds their
# tree.
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/top_512_clock.tcl
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
# Once the tree stands, early bank pins are brought to the latest as in the
# product (bank_clock_balance.tcl), and then a chain ahead of the register
# tree's root brings the top's registers one bank insertion delay behind the
# bank pins (top_512_clock_lead.tcl). BANK_CLOCK_INSERTION is the mean
# register arrival at SS of the final bank's clock figures, 193.9 ps for the
# bank built from this tree (run mend-a), and 7 ps more. At 194 ps the bank
# registers at the ends of paths across the bank pins stood 2.4 ps late on
# the mean against the top's flops, and at 197 ps 1.2 ps late, while early
# leaves of the top's register tree, 14 ps ahead of its mean, took the skew
# from a top flop to a bank register to 30.0 and 31.4 ps at SS. At 201 ps it
# is 25.5 ps at SS and 14.1 ps at FF (run mend-a). With the 235 ps of an
# earlier bank, the top's registers stood 38.6 ps behind the bank's and the
# skew was 54.3 ps at SS (run d512-a). The estimates at
# this step came within 2% of the extracted arrivals (run top512-j: registers
# 269.7 ps behind the bank pins by the estimates, 264.6 ps extracted), where
# the product's ran 14.6% over.
export BANK_CLOCK_STEP = 10
export BANK_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CLOCK_TREE_DONE_TCL = $(LAYOUT_SCRIPTS)/top_512_clock_lead.tcl
export BANK_CLOCK_INSERTION = 201
export BANK_CLOCK_ESTIMATE_RATIO = 1.02
export CLOCK_LEAD_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_LEAD_LIMIT = 12
export BANK_CLOCK_REGISTER_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold on the top's inputs on clk is repaired 10 ps early, as in the product.
export HOLD_EARLY_BY = 10
export HOLD_EARLY_INPUTS = snoop_valid snoop_addr* snoop_type* snoop_tag* response_ready \
  local_valid local_addr* local_op* local_region* local_tag* decision_ready backinv_ready \
  scan_en test_mode $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18,scan_in[$(chain)])

# reports
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/upper_layer_rc.tcl
