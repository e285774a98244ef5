# Top level with the eight hardened banks
export DESIGN_NAME = sf_top
export DESIGN_NICKNAME = sf_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# inputs and the bank's views
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sf_top_func.sdc
export BANK_VIEWS ?= $(PROJECT_DIR)/build/sf_bank/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/sf_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/sf_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/sf_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/sf_bank_fast.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/sf_bank.gds

# floorplan
export TOP_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/top_macros.tcl
# Rows within 2.16 um of a bank's pin edge are removed, to leave the tracks
# there to the broadcast buses that run along the pins (run closure-top-c).
export BANK_PIN_KEEPOUT = 2.16
# A soft blockage keeps placed logic out of the next 2.7 um as well. At
# 1.08 um, one gcell edge 3.9 to 4.5 um above bank 2's pin edge stayed a track
# over capacity from the repair of design to the end of global routing at
# 1 GHz (run g4); at 2.7 um the flow's default seed and seeds 2 and 3 route
# with no edge over at any step (runs tb1 to tb3).
export BANK_PIN_SOFT_BAND = 2.7

# pins
# The L2 interfaces stand on the north edge in the L2 controller's order,
# with the registers at the east end. Clocks, resets and test pins stand on
# the south edge.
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
export PDN_TCL = $(LAYOUT_SCRIPTS)/top_pdn.tcl
# Inner VDD straps over the banks (top_pdn_done.tcl): 1.12 um leaves 1.04 um
# to the pairs' 1.6 um straps on both sides, over the 1 um that the rules ask
# beside a wide strap, and they stop 1 um short of the die's edges.
export INNER_STRAP_WIDTH = 1.12
export INNER_STRAP_INSET = 1.0
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/top_pdn_done.tcl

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
# The revision ties and the register port's write data stay through the
# floorplan's clean-up (kept_cells.tcl, sourced by top_outline.tcl).
export KEPT_CELLS = u_registers.u_revision/* u_register_port.request_wdata*

# spare cells
# Groups stand only in the strip north of the banks, one in each 36 um tile
# with logic and one more for each 1,200 cells, and then where a logic cell or
# pin of the strip is still more than 18 um from every group. The register
# block, the counters and the router get a group more for each 96 of their
# flops there, and the register port's group also holds a flop on reg_clk.
export SPARE_FUNCTIONS = 8
export SPARE_PITCH = 36
export SPARE_REACH = 18
export SPARE_LOGIC_PER_GROUP = 1200
export SPARE_REGION = north
export SPARE_CLEARANCE = 1.08
export SPARE_GAP_SITES = 2
export SPARE_MOUTH_DEPTH = 0
export SPARE_COLUMN_RISE = 0
export SPARE_DENSE_MODULES = u_registers u_register_port u_counters u_router
export SPARE_DENSE_FLOPS = 96
export SPARE_REG_CLOCK_MODULE = u_register_port
export SPARE_REVISION_CELLS = u_registers.u_revision/*
export SPARE_REVISION_NEAR = u_registers.read_data*

# clock tree
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_prepare.tcl
# Once the tree stands, each bank whose clock pin is more than
# BANK_CLOCK_STEP ps early against the latest bank's gets a buffer of one of
# these cells ahead of it (bank_clock_balance.tcl).
export BANK_CLOCK_STEP = 10
export BANK_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
# The top's registers then take BANK_CLOCK_REGISTER_DELAY ps more, by one of
# the cells of BANK_CLOCK_REGISTER_BUFFERS; the estimates here run 14.6% over
# the extracted arrivals (run g10: 475.4 against 414.7 ps at the top's
# registers). The delay centres the registers that the top's flops talk to
# across the bank pins, not the banks' registers as a whole: on the extracted
# layout of run g21, which asked 17 ps (BUFx6f, 18.7 ps by the estimates),
# the bank registers of those paths stood between 31.4 ps before and 17.5 ps
# after the top's flops at their ends, 9.2 ps early on the mean of the eight
# banks' midpoints. 17 - 9.2 ps asks for about 9.5 ps, for which BUFx12f
# (13.5 ps by the estimates) comes nearest.
export BANK_CLOCK_REGISTER_DELAY = 9.5
export BANK_CLOCK_REGISTER_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export BANK_CLOCK_ESTIMATE_RATIO = 1.146

# Flat timing counts the port budgets from the mean clock arrival over the
# banks' registers as well, earlier at FF than over the top's own, which took
# 7 ps of hold from the top's inputs on clk (run flat-b). Those inputs get their
# hold repaired 10 ps early, 25 ps in all with the common margin. At 1 GHz the
# banks' registers came 1.7 ps before the top's at FF (run g2), and 25 ps early
# had put about 180 ps of hold buffers at SS on snoop inputs whose stage
# registers see the clock before the reference register at SS and after it at
# FF. The other paths keep the common margin, since a margin of 40 ps
# everywhere padded every scan hop and ran hold repair into its buffer limit
# (runs freeze-e and closure-top-b).
export HOLD_EARLY_BY = 10
export HOLD_EARLY_INPUTS = snoop_valid snoop_addr* snoop_type* snoop_tag* response_ready \
  local_valid local_addr* local_op* local_region* local_tag* decision_ready backinv_ready \
  scan_en test_mode $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18,scan_in[$(chain)])

# reports
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/upper_layer_rc.tcl
