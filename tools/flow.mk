# Tool commands behind the Makefile's targets, run from the project root

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SECONDEXPANSION:
.DELETE_ON_ERROR:
comma := ,
space := $() $()
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
sf_top_RTL := $(shell tclsh tools/bench.tcl --rtl design.json)
sf_bank_RTL := $(shell tclsh tools/bench.tcl --rtl designs/sf_bank.json)
slow_libs = $(foreach vt,$(1),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB := $(LIB_DIR)/fakeram7_256x34.lib

# synthesis
build/%/synth.v: tools/synth.tcl tools/cell_summary.tcl constraints/%_func.sdc $$($$*_RTL)
	mkdir -p build/$*/synth
	gatesyn tools/synth.tcl $* constraints/$*_func.sdc build/$* $(THREADS) $($*_RTL) \
	  > build/$*/synth/synth.log 2>&1 || { tail -n 30 build/$*/synth/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]" build/$*/synth/synth.log
	tclsh tools/cell_summary.tcl build/$*/synth/cells.txt | tee build/$*/synth/summary.txt

# flow through global placement, and to the final layout
# The flow takes the netlist as it stands. Its own synthesis outputs are marked
# old (-o) so that make does not redo them, and each run starts from empty
# folders so that a new netlist is never mixed with older stages. Placement for
# CI and the final layout keep their folders apart, as variants place and final.
flow_results = $(CURDIR)/build/$(1)/flow/results/asap7/$(1)/$(2)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  DESIGN_NICKNAME=$(1) FLOW_VARIANT=$(2) WORK_HOME=$(CURDIR)/build/$(1)/flow \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth.v \
  SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
  FUNC_SDC=$(CURDIR)/constraints/$(1)_func.sdc SHIFT_SDC=$(CURDIR)/constraints/$(1)_shift.sdc \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(call flow_results,$(1),$(2))/1_2_yosys.v -o $(call flow_results,$(1),$(2))/1_2_yosys.sdc
flow_start = rm -rf $(foreach folder,results logs reports objects,build/$(1)/flow/$(folder)/asap7/$(1)/$(2)) && \
  mkdir -p $(call flow_results,$(1),$(2)) && \
  cp build/$(1)/synth.v $(call flow_results,$(1),$(2))/1_2_yosys.v && \
  cp constraints/$(1)_func.sdc $(call flow_results,$(1),$(2))/1_2_yosys.sdc
write_views = ODB=$(call flow_results,$(1),$(2))/$(3).odb OUT=build/$(1) STAGE=$(4) \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log build/$(1)/$(4)_views.log tools/write_views.tcl

build/%/placed.def: build/%/synth.v constraints/%_func.sdc constraints/%_shift.sdc tools/write_views.tcl $(wildcard flow/$$*/*)
	$(call flow_start,$*,place)
	$(call flow_make,$*,place) $(call flow_results,$*,place)/3_3_place_gp.odb
	$(call write_views,$*,place,3_3_place_gp,placed)

build/%/final.def: build/%/synth.v constraints/%_func.sdc constraints/%_shift.sdc tools/write_views.tcl $(wildcard flow/$$*/*)
	$(call flow_start,$*,final)
	$(call flow_make,$*,final) $(call flow_results,$*,final)/6_final.gds
	cp $(call flow_results,$*,final)/6_final.gds build/$*/final.gds
	$(call write_views,$*,final,6_final,final)

# views of the final bank for the top
# Each corner's Liberty view is written in a session of its own, since with
# several corners loaded every view gets the slow clock-to-output.
build/sf_bank/views/sf_bank.lef: build/sf_bank/final.def
	mkdir -p build/sf_bank/views
	for corner in slow typical fast; do \
	  $(call flow_make,sf_bank,final) CORNERS=$$corner do-generate_abstract; \
	  cp $(call flow_results,sf_bank,final)/sf_bank_$$corner.lib build/sf_bank/views/; \
	done
	mv build/sf_bank/views/sf_bank_typical.lib build/sf_bank/views/sf_bank_typ.lib
	cp $(call flow_results,sf_bank,final)/sf_bank.lef $@

# floorplan and scan targets, held by the flow's own check
floorplan_check = ODB=$(call flow_results,$(1),place)/3_3_place_gp.odb LEVEL=$(1) NETLIST=build/$(1)/synth.v \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log build/$(1)/floorplan_check.log scripts/check_floorplan.tcl

# equivalence of the placed bank with the RTL
# Repair in the flow may take any of the three Vt flavors.
EQUIV_LIBS := $(call slow_libs,LVT RVT SLVT) $(SRAM_LIB)
# The checker refuses inputs under a symbolic link or in its own folder, so it
# runs in the real folder with its inputs one folder below.
EQUIV_DIR = $(realpath build)/sf_bank/eqcheck
build/sf_bank/equiv/pass: build/sf_bank/placed.def tools/eqcheck_job.yaml $(sf_bank_RTL)
	rm -rf build/sf_bank/equiv
	mkdir -p build/sf_bank/equiv/in
	gatesyn ref --top sf_bank $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings build/sf_bank/equiv/in/findings.txt -o build/sf_bank/equiv/in/reference.v $(sf_bank_RTL)
	cp build/sf_bank/placed_equiv.v build/sf_bank/equiv/in/placed.v
	cp -r build/sf_bank/synth/stages build/sf_bank/equiv/in/stages
	LIBS="$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))" THREADS=$(THREADS) \
	  envsubst < tools/eqcheck_job.yaml > build/sf_bank/equiv/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 build/sf_bank/equiv/eqcheck.log
	touch $@

# bench on the RTL, every run that design.json lists
# Sign-off adds the SRAM's model from the configuration and its own models of
# kit cells in the RTL, so these runs add the same.
SIM_MODELS := tb/sf_fault_pkg.sv tb/fakeram7_256x34.sv tb/ICGx1_ASAP7_75t_L.sv
build/bench/summary.txt: design.json tools/bench.tcl $(sf_top_RTL) $(wildcard tb/*)
	mkdir -p build/bench
	tclsh tools/bench.tcl design.json build/bench $(THREADS) $(SIM_MODELS) | tee build/bench/summary.txt.run
	mv build/bench/summary.txt.run build/bench/summary.txt

# four-state run in the simulator with the unknown-output monitor bound in
build/four_state/x.log: design.json tests/sf_x_monitor.sv $(sf_top_RTL) $(wildcard tb/*)
	mkdir -p build/four_state
	tclsh tools/bench.tcl --files design.json $(SIM_MODELS) > build/four_state/files.f
	echo tests/sf_x_monitor.sv >> build/four_state/files.f
	poppy sim -f build/four_state/files.f --top sf_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	  +test=latency +period_ns=1.111 > $@.run 2>&1 || { tail -n 30 $@.run; exit 1; }
	grep -q "^BENCH PASS" $@.run || { tail -n 30 $@.run; echo "the run did not pass"; exit 1; }
	grep "^X-CHECK PASS" $@.run || { tail -n 30 $@.run; echo "the unknown-output monitor did not pass"; exit 1; }
	mv $@.run $@

# sign-off runs
signoff_early = signoff run signoff/$(1).toml --early $(2)
signoff_only = signoff run signoff/$(1).toml --only $(2)
signoff_full = signoff run signoff/$(1).toml

# protocol models
model_run = bash model/run.sh
