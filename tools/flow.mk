# Tool commands behind the Makefile's targets, run from the project root

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SECONDEXPANSION:
.DELETE_ON_ERROR:
comma := ,
space := $() $()
# output folder, which a second build can move elsewhere
BUILD ?= build
THREADS := 4
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
sf_top_RTL := $(shell tclsh tools/bench.tcl --rtl design.json)
sf_bank_RTL := $(shell tclsh tools/bench.tcl --rtl designs/sf_bank.json)
sf_top_512_RTL := $(shell tclsh tools/bench.tcl --rtl designs/sf_top_512.json)
sf_bank_512_RTL := $(shell tclsh tools/bench.tcl --rtl designs/sf_bank_512.json)
# Patches in eco/<level>/ hold the changes that each level took as an ECO
# after its sign-off. A level's base layout is built from a copy of the RTL
# and bench with its own patches reversed, so that it stays the signed-off
# base of its ECO, and the patched RTL is synthesized apart for the ECO's
# equivalence.
BANK_PATCHES := $(sort $(wildcard eco/sf_bank/*.patch))
TOP_PATCHES := $(sort $(wildcard eco/sf_top/*.patch))
sf_bank_eco_RTL := $(sf_bank_RTL)
sf_top_eco_RTL := $(sf_top_RTL)
ifneq ($(BANK_PATCHES),)
sf_bank_RTL := $(addprefix $(BUILD)/base/sf_bank/,$(sf_bank_eco_RTL))
endif
ifneq ($(TOP_PATCHES),)
sf_top_RTL := $(addprefix $(BUILD)/base/sf_top/,$(sf_top_eco_RTL))
endif
# the layouts that the checks and hand-off take: each level's ECO where its
# folder in eco/ holds a patch, else its routed base
BANK_VARIANT := $(if $(BANK_PATCHES),eco,final)
BANK_DIR := $(if $(BANK_PATCHES),$(BUILD)/sf_bank_eco,$(BUILD)/sf_bank)
BANK_CONFIG := $(if $(BANK_PATCHES),sf_bank_eco,sf_bank)
TOP_VARIANT := $(if $(TOP_PATCHES),eco,final)
TOP_DIR := $(if $(TOP_PATCHES),$(BUILD)/sf_top_eco,$(BUILD)/sf_top)
TOP_CONFIG := $(if $(TOP_PATCHES),sf_top_eco,sf_top)
# The kit's SIMPLE_RVT_FF file under its first release's name is a link to
# its later release. The timer warns about a timing group of its XOR and XNOR
# cells (STA-1122), and every A to Y arc of those cells is still timed at FF.
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*)))
slow_libs = $(foreach vt,$(1),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB := $(LIB_DIR)/fakeram7_256x34.lib

# synthesis
$(BUILD)/%/synth.v: tools/synth.tcl tools/cell_summary.tcl constraints/%_func.sdc $$($$*_RTL)
	mkdir -p $(BUILD)/$*/synth
	gatesyn tools/synth.tcl $* constraints/$*_func.sdc $(BUILD)/$* $(THREADS) $($*_RTL) \
	  > $(BUILD)/$*/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/$*/synth/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]" $(BUILD)/$*/synth/synth.log
	tclsh tools/cell_summary.tcl $(BUILD)/$*/synth/cells.txt | tee $(BUILD)/$*/synth/summary.txt

# flow through global placement, and to the final layout
# The flow takes the netlist as it stands. Its own synthesis outputs are marked
# old (-o) so that make does not redo them, and each run starts from empty
# folders so that a new netlist is never mixed with older stages. Placement for
# CI and the final layout keep their folders apart, as variants place and final.
flow_results = $(CURDIR)/$(BUILD)/$(1)/flow/results/asap7/$(1)/$(2)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  DESIGN_NICKNAME=$(1) FLOW_VARIANT=$(2) WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/flow \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/synth.v \
  SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
  FUNC_SDC=$(CURDIR)/constraints/$(1)_func.sdc SHIFT_SDC=$(CURDIR)/constraints/$(1)_shift.sdc \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $($(1)_$(2)_settings) \
  -o $(call flow_results,$(1),$(2))/1_2_yosys.v -o $(call flow_results,$(1),$(2))/1_2_yosys.sdc
flow_start = rm -rf $(foreach folder,results logs reports objects,$(BUILD)/$(1)/flow/$(folder)/asap7/$(1)/$(2)) && \
  mkdir -p $(call flow_results,$(1),$(2)) && \
  cp $(BUILD)/$(1)/synth.v $(call flow_results,$(1),$(2))/1_2_yosys.v && \
  cp constraints/$(1)_func.sdc $(call flow_results,$(1),$(2))/1_2_yosys.sdc
write_views = ODB=$(call flow_results,$(1),$(2))/$(3).odb OUT=$(BUILD)/$(1) STAGE=$(4) \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/$(4)_views.log tools/write_views.tcl

$(BUILD)/%/placed.def: $(BUILD)/%/synth.v constraints/%_func.sdc constraints/%_shift.sdc tools/write_views.tcl $$(wildcard flow/$$*/*) $(wildcard flow/common.mk flow/scripts/*)
	$(call flow_start,$*,place)
	$(call flow_make,$*,place) $(call flow_results,$*,place)/3_3_place_gp.odb
	$(if $(filter sf_bank,$*),cp $(call flow_results,$*,place)/power_sources.toml $(BUILD)/$*/)
	$(call write_views,$*,place,3_3_place_gp,placed)

# detailed placement with the flow's timing repair, and its timing at the slow
# and fast corners
$(BUILD)/%/repaired.def: $(BUILD)/%/placed.def flow/scripts/placed_timing.tcl
	$(call flow_make,$*,place) $(call flow_results,$*,place)/3_6_place_repair_timing.odb
	$(call write_views,$*,place,3_6_place_repair_timing,repaired)
	$(call placed_timing,$*,slow,SS)
	$(call placed_timing,$*,fast,FF)
	grep -h "^cells\|^worst slack\|^tns" $(BUILD)/$*/repaired_timing_slow.txt $(BUILD)/$*/repaired_timing_fast.txt
placed_macro_libs = $(if $(filter sf_bank,$(1)),$(SRAM_LIB),$(BUILD)/sf_bank/placed_views/sf_bank_$(2).lib)
placed_timing = ODB=$(call flow_results,$(1),place)/3_6_place_repair_timing.odb SDC=constraints/$(1)_func.sdc \
  LIBS="$(call corner_libs,$(3)) $(call placed_macro_libs,$(1),$(2))" PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/repaired_timing_$(2).txt \
  flow/scripts/placed_timing.tcl > /dev/null

# views of the placed bank, for placing the top
# Each corner's Liberty view is written in a session of its own.
$(BUILD)/sf_bank/placed_views/sf_bank.lef: $(BUILD)/sf_bank/repaired.def flow/scripts/bank_views.tcl
	rm -rf $(BUILD)/sf_bank/placed_views
	mkdir -p $(BUILD)/sf_bank/placed_views
	$(call placed_bank_view,slow,SS)
	$(call placed_bank_view,typ,TT)
	$(call placed_bank_view,fast,FF)
placed_bank_view = ODB=$(call flow_results,sf_bank,place)/3_6_place_repair_timing.odb SDC=constraints/sf_bank_func.sdc \
  LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" VIEWS=$(BUILD)/sf_bank/placed_views CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/sf_bank/placed_views/$(1).log flow/scripts/bank_views.tcl
sf_top_place_settings = BANK_VIEWS=$(CURDIR)/$(BUILD)/sf_bank/placed_views
$(BUILD)/sf_top/placed.def: $(BUILD)/sf_bank/placed_views/sf_bank.lef

# The bank's via cells get its name as a prefix in its GDS, since the top's
# GDS merge joins cells of one name, and the two levels' vias of one name can
# differ in their pads. Every GDS date is then fixed, so that a file's sum
# follows its content alone.
final_gds = $(if $(filter sf_bank,$(1)),$(PYTHON_EXE) scripts/gds_prefix_vias.py $(2) $(3) sf_bank && \
  $(PYTHON_EXE) scripts/gds_fixed_date.py $(3) $(3),$(PYTHON_EXE) scripts/gds_fixed_date.py $(2) $(3))
$(BUILD)/%/final.def: $(BUILD)/%/synth.v constraints/%_func.sdc constraints/%_shift.sdc tools/write_views.tcl $$(wildcard flow/$$*/*) $(wildcard flow/common.mk flow/scripts/*) \
    scripts/gds_fixed_date.py $$(if $$(filter sf_bank,$$*),scripts/gds_prefix_vias.py)
	$(call flow_start,$*,final)
	$(call flow_make,$*,final) $(call flow_results,$*,final)/6_final.gds
	$(call final_gds,$*,$(call flow_results,$*,final)/6_final.gds,$(BUILD)/$*/final.gds)
	cp $(call flow_results,$*,final)/6_final.spef $(BUILD)/$*/final.spef
	$(if $(filter sf_bank,$*),cp $(call flow_results,$*,final)/power_sources.toml $(BUILD)/$*/)
	$(call write_views,$*,final,6_final,final)

# views of the final bank for the top, from its extracted wires
# Each corner's Liberty view is written in a session of its own, since with
# several corners loaded every view gets the slow clock-to-output.
$(BUILD)/sf_bank/views/sf_bank.lef: $(BUILD)/sf_bank/final.def flow/scripts/bank_views.tcl
	rm -rf $(BUILD)/sf_bank/views
	mkdir -p $(BUILD)/sf_bank/views
	$(call final_bank_view,slow,SS)
	$(call final_bank_view,typ,TT)
	$(call final_bank_view,fast,FF)
	cp $(BUILD)/sf_bank/final.gds $(BUILD)/sf_bank/views/sf_bank.gds
final_bank_view = ODB=$(call flow_results,sf_bank,final)/6_final.odb SPEF=$(call flow_results,sf_bank,final)/6_final.spef \
  SDC=constraints/sf_bank_func.sdc LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" VIEWS=$(BUILD)/sf_bank/views CORNER=$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/sf_bank/views/$(1).log \
  flow/scripts/bank_views.tcl
# The top is laid out on the views of the bank that it holds, the ECO bank
# where there is one.
sf_top_final_settings = BANK_VIEWS=$(CURDIR)/$(BANK_DIR)/views
$(BUILD)/sf_top/final.def: $(BANK_DIR)/views/sf_bank.lef

# flat timing of both final levels with their extracted wires, a session for
# each mode and corner
flat_timing = LEFS="$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef" LIBS="$(call corner_libs,$(3)) $(SRAM_LIB)" \
  TOP_NETLIST=$(TOP_DIR)/final.v BANK_NETLIST=$(BANK_DIR)/final.v \
  TOP_SPEF=$(TOP_DIR)/final.spef BANK_SPEF=$(BANK_DIR)/final.spef \
  SDC=$(or $(4),constraints)/sf_top_$(1).sdc MODE=$(1) CORNER=$(2) \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(or $(5),flat)/$(1)_$(2).txt scripts/flat_timing.tcl > /dev/null
$(BUILD)/flat/summary.txt: $(TOP_DIR)/final.def $(BANK_DIR)/final.def scripts/flat_timing.tcl constraints/sf_top_func.sdc constraints/sf_top_shift.sdc
	mkdir -p $(BUILD)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow:SS fast:FF,\
	  $(call flat_timing,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))) || failed=1;)) \
	grep -h "^flat \|^FLAT" $(BUILD)/flat/*_*.txt | tee $@.run; \
	test $$failed -eq 0
	mv $@.run $@

# flat timing of the final layouts under release 1.2's constraints, read from
# its commit: the 900 MHz figures, a project figure beside the sign-off
FLAT_900_RELEASE := af01109
.PHONY: flat-timing-900
flat-timing-900: $(BUILD)/flat_900/summary.txt
$(BUILD)/flat_900/summary.txt: $(TOP_DIR)/final.def $(BANK_DIR)/final.def scripts/flat_timing.tcl
	mkdir -p $(BUILD)/flat_900
	$(foreach mode,func shift,git show $(FLAT_900_RELEASE):constraints/sf_top_$(mode).sdc > $(BUILD)/flat_900/sf_top_$(mode).sdc &&) true
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow:SS fast:FF,\
	  $(call flat_timing,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(BUILD)/flat_900,flat_900) || failed=1;)) \
	grep -h "^flat \|^FLAT" $(BUILD)/flat_900/*_*.txt | tee $@.run; \
	test $$failed -eq 0
	mv $@.run $@

# clock insertion delay and skew of the bank, the top and both flat, with
# their extracted wires, a session for each level and corner
# The top alone takes the bank's LEF and timing views, and flat the bank stays
# a module of its own.
clock_figures = LEVEL=$(1) CORNER=$(2) \
  LEFS="$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(if $(filter sf_top,$(1)),$(BANK_DIR)/views/sf_bank.lef)" \
  LIBS="$(call corner_libs,$(2)) $(SRAM_LIB) $(if $(filter sf_top,$(1)),$(BANK_DIR)/views/sf_bank_$(3).lib)" \
  TOP_NETLIST=$(TOP_DIR)/final.v BANK_NETLIST=$(BANK_DIR)/final.v \
  TOP_SPEF=$(TOP_DIR)/final.spef BANK_SPEF=$(BANK_DIR)/final.spef \
  SDC=constraints/$(if $(filter sf_bank,$(1)),sf_bank,sf_top)_func.sdc \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/clock/$(1)_$(2).txt scripts/clock_figures.tcl > /dev/null
$(BUILD)/clock/summary.txt: $(TOP_DIR)/final.def $(BANK_DIR)/final.def $(BANK_DIR)/views/sf_bank.lef \
  scripts/clock_figures.tcl constraints/sf_top_func.sdc constraints/sf_bank_func.sdc
	mkdir -p $(BUILD)/clock
	@failed=0; \
	$(foreach level,sf_bank sf_top flat,$(foreach corner,SS:slow FF:fast,\
	  $(call clock_figures,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))) || failed=1;)) \
	grep -h "^clock \|^budget \|^over \|^worst \|^info \|^CLOCK" $(foreach level,sf_bank sf_top flat,$(BUILD)/clock/$(level)_SS.txt $(BUILD)/clock/$(level)_FF.txt) \
	  | tee $@.run; \
	test $$failed -eq 0
	mv $@.run $@

# where a bank layout's register skew comes from (a diagnostic, no check):
# the earliest and latest sinks and the tree above them, at SS, for the bank
# in TRACE_DIR, by default the bank's base
TRACE_DIR ?= $(BUILD)/sf_bank
TRACE_OUT ?= $(BUILD)/clock/trace_sf_bank_SS.txt
.PHONY: clock-trace
clock-trace:
	mkdir -p $(dir $(TRACE_OUT))
	LEFS="$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef" LIBS="$(call corner_libs,SS) $(SRAM_LIB)" \
	  DEF=$(TRACE_DIR)/final.def SPEF=$(TRACE_DIR)/final.spef SDC=constraints/sf_bank_func.sdc CLOCK=clk COUNT=4 \
	  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(TRACE_OUT).log scripts/clock_trace.tcl > /dev/null
	grep "^TRACE DONE" $(TRACE_OUT).log > /dev/null || { grep "^TRACE\|ERROR" $(TRACE_OUT).log; exit 1; }
	grep "^trace " $(TRACE_OUT).log | tee $(TRACE_OUT)

# pictures of the placed levels
# The picture is drawn wide, so that cells show, and then reduced.
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
picture_lefs = $(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(if $(filter sf_top,$(1)),$(BUILD)/sf_bank/placed_views/sf_bank.lef)
runs/%_placed.png: $(BUILD)/%/repaired.def flow/scripts/picture.tcl
	LEFS="$(call picture_lefs,$*)" DEF=$(BUILD)/$*/repaired.def IMAGE=$(BUILD)/$*/placed_full.png IMAGE_WIDTH=$(if $(filter sf_top,$*),4000,2000) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$*/picture.log flow/scripts/picture.tcl
	convert $(BUILD)/$*/placed_full.png -resize 900x900 -colors 64 $@
	ls -l $@

# pictures of the routed levels
routed_lefs = $(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(if $(filter sf_top,$(1)),$(BANK_DIR)/views/sf_bank.lef)
# Each picture is of the level's ECO where there is one.
routed_def = $(if $(filter sf_bank,$(1)),$(BANK_DIR),$(TOP_DIR))/final.def
runs/%_routed.png: $$(call routed_def,$$*) flow/scripts/picture.tcl
	LEFS="$(call routed_lefs,$*)" DEF=$(call routed_def,$*) IMAGE=$(BUILD)/$*/routed_full.png IMAGE_WIDTH=$(if $(filter sf_top,$*),4000,2000) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$*/routed_picture.log flow/scripts/picture.tcl
	convert $(BUILD)/$*/routed_full.png -resize 900x900 -colors 64 $@
	ls -l $@

# pictures of the routed levels with their spare groups marked, the top's
# cut to its north strip, where they stand
runs/%_spares.png: $$(call routed_def,$$*) flow/scripts/picture.tcl
	LEFS="$(call routed_lefs,$*)" DEF=$(call routed_def,$*) IMAGE=$(BUILD)/$*/spares_full.png IMAGE_WIDTH=$(if $(filter sf_top,$*),4000,2000) \
	  HIGHLIGHT="spare_*" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(BUILD)/$*/spares_picture.log flow/scripts/picture.tcl
	convert $(BUILD)/$*/spares_full.png $(if $(filter sf_top,$*),-gravity North -crop 100%x24%+0+0 +repage -resize 1400x,-resize 900x900) \
	  -colors 64 $@
	ls -l $@

# floorplan and scan targets, held by the flow's own check
floorplan_check = ODB=$(call flow_results,$(1),place)/3_3_place_gp.odb LEVEL=$(1) NETLIST=$(BUILD)/$(1)/synth.v \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/floorplan_check.log scripts/check_floorplan.tcl

# scan shift through every chain of both final netlists
# The kit's cell models cover its RVT cells only, so the LVT and SLVT cells are
# copies of them under their own names, in the build folder, and the
# primitives that the models repeat are declared once, ahead of them. The flops' outputs
# get 20 ps there, so that a zero-delay clock tree cannot race the shift.
# The banks take scan_in[2k+1:2k], k the bank's number, and the top's own
# chains keep their pin numbers.
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
$(BUILD)/scan_shift/shift.log: $(TOP_DIR)/final.def $(BANK_DIR)/final.def tests/sf_scan_shift_tb.sv tests/sf_scan_en_monitor.sv \
  $(BUILD)/scan_en_check/refused.log
	rm -rf $(BUILD)/scan_shift
	mkdir -p $(BUILD)/scan_shift/models
	awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' $(CELL_MODELS) \
	  > $(BUILD)/scan_shift/models/primitives.v
	for vt in R L SL; do \
	  for model in $(CELL_MODELS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' \
	      -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.02 (QN, int_fwire_IQN);/' $$model > $(BUILD)/scan_shift/models/$${vt}_$$(basename $$model); \
	  done; \
	done
	ls $(BUILD)/scan_shift/models/primitives.v $(BUILD)/scan_shift/models/[LRS]*.v > $(BUILD)/scan_shift/files.f
	echo -e "tb/sf_fault_pkg.sv\ntb/fakeram7_256x34.sv\n$(BANK_DIR)/final.v\n$(TOP_DIR)/final.v\ntests/sf_scan_shift_tb.sv\ntests/sf_scan_en_monitor.sv" >> $(BUILD)/scan_shift/files.f
	lengths="$$(for bank in 0 1 2 3 4 5 6 7; do \
	    awk -v bank=$$bank '/^chain/ { printf "+length%d=%d ", 2 * bank + $$2, $$4 }' $(call flow_results,sf_bank,final)/scan_chains.txt; \
	  done) $$(awk '/^chain/ { printf "+length%d=%d ", $$2, $$4 }' $(call flow_results,sf_top,final)/scan_chains.txt)"; \
	poppy sim -f $(BUILD)/scan_shift/files.f --top sf_scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1 \
	  $$lengths > $@.run 2>&1 || { tail -n 30 $@.run; exit 1; }
	grep -q "^SCAN PASS" $@.run || { tail -n 30 $@.run; echo "the shift did not pass"; exit 1; }
	grep -q "^SCAN-EN PASS" $@.run || { tail -n 30 $@.run; echo "the scan_en monitor did not pass"; exit 1; }
	grep "^chain\|^SCAN" $@.run
	mv $@.run $@

# the scan_en monitor on a bench that changes scan_en every 3 ns against a
# 1 GHz clk, which it must refuse
.PHONY: scan-en-check
scan-en-check: $(BUILD)/scan_en_check/refused.log
$(BUILD)/scan_en_check/refused.log: tests/sf_scan_en_monitor.sv tests/cases/scan_en_fast_tb.sv
	rm -rf $(BUILD)/scan_en_check
	mkdir -p $(BUILD)/scan_en_check
	status=0; poppy sim tests/sf_scan_en_monitor.sv tests/cases/scan_en_fast_tb.sv --top scan_en_fast_tb \
	  --timescale 1ns/1ps --threads $(THREADS) --seed 1 > $@.run 2>&1 || status=$$?; \
	  grep "^SCAN-EN" $@.run || true; \
	  test $$status -ne 0 && grep -q "^SCAN-EN FAIL [1-9]" $@.run || { tail -n 30 $@.run; echo "the scan_en monitor did not refuse the bad bench"; exit 1; }
	mv $@.run $@

# floorplan, scan and Vt targets, held to each final layout
final_check = ODB=$(call flow_results,$(1),$(if $(filter sf_bank,$(1)),$(BANK_VARIANT),$(TOP_VARIANT)))/6_final.odb LEVEL=$(1) NETLIST=$(BUILD)/$(1)/synth.v \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/final_check.log scripts/check_floorplan.tcl

# equivalence of the placed bank with the RTL
# Repair in the flow may take any of the three Vt flavors.
EQUIV_LIBS := $(call slow_libs,LVT RVT SLVT) $(SRAM_LIB)
# The checker refuses inputs under a symbolic link or in its own folder, so it
# runs in the real folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/sf_bank/equiv
$(BUILD)/sf_bank/equiv/pass: $(BUILD)/sf_bank/placed.def tools/eqcheck_job.yaml $(sf_bank_RTL)
	rm -rf $(BUILD)/sf_bank/equiv
	mkdir -p $(BUILD)/sf_bank/equiv/in
	gatesyn ref --top sf_bank $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/sf_bank/equiv/in/findings.txt -o $(BUILD)/sf_bank/equiv/in/reference.v $(sf_bank_RTL)
	cp $(BUILD)/sf_bank/placed_equiv.v $(BUILD)/sf_bank/equiv/in/placed.v
	cp -r $(BUILD)/sf_bank/synth/stages $(BUILD)/sf_bank/equiv/in/stages
	LIBS="$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))" THREADS=$(THREADS) \
	  envsubst < tools/eqcheck_job.yaml > $(BUILD)/sf_bank/equiv/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(BUILD)/sf_bank/equiv/eqcheck.log
	touch $@

# bench on the RTL, every run that design.json lists
# Sign-off adds the SRAM's model from the configuration and its own models of
# kit cells in the RTL, so these runs add the same.
SIM_MODELS := tb/sf_fault_pkg.sv tb/fakeram7_256x34.sv tb/ICGx1_ASAP7_75t_L.sv tb/TIEHIx1_ASAP7_75t_L.sv tb/TIELOx1_ASAP7_75t_L.sv
$(BUILD)/bench/summary.txt: design.json tools/bench.tcl $(sf_top_RTL) $(wildcard tb/*)
	mkdir -p $(BUILD)/bench
	tclsh tools/bench.tcl design.json $(BUILD)/bench $(THREADS) $(SIM_MODELS) | tee $(BUILD)/bench/summary.txt.run
	mv $(BUILD)/bench/summary.txt.run $(BUILD)/bench/summary.txt

# four-state run in the simulator with the unknown-output monitor bound in, at
# the core period of the design file
CORE_PERIOD_NS = $(shell echo 'package require json; puts [dict get [lindex [dict get [json::json2dict [read [open design.json]]] clocks] 0] period_ns]' | tclsh)
$(BUILD)/four_state/x.log: design.json tests/sf_x_monitor.sv $(sf_top_RTL) $(wildcard tb/*)
	test -n "$(CORE_PERIOD_NS)" || { echo "design.json gives no core period"; exit 1; }
	mkdir -p $(BUILD)/four_state
	tclsh tools/bench.tcl --files design.json $(SIM_MODELS) > $(BUILD)/four_state/files.f
	echo tests/sf_x_monitor.sv >> $(BUILD)/four_state/files.f
	poppy sim -f $(BUILD)/four_state/files.f --top sf_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	  +test=latency +period_ns=$(CORE_PERIOD_NS) > $@.run 2>&1 || { tail -n 30 $@.run; exit 1; }
	grep -q "^BENCH PASS" $@.run || { tail -n 30 $@.run; echo "the run did not pass"; exit 1; }
	grep "^X-CHECK PASS" $@.run || { tail -n 30 $@.run; echo "the unknown-output monitor did not pass"; exit 1; }
	mv $@.run $@

# work list of the 1 GHz grade from release 1.2's layouts
# WORK_LIST_BUILD is the build folder of a checkout of release 1.2 with its
# layouts made (route-bank, eco, route-top, top-eco). Each layout is timed at
# SS under release 1.2's constraints, read from its commit, and under the
# tree's.
WORK_LIST_RELEASE := af01109
WORK_LIST_OUT := $(BUILD)/work_list
endpoint_slack = LEVEL=$(1) LABEL=$(2) SDC=$(3) OUT=$(WORK_LIST_OUT)/$(2)_$(4).csv SLACK_MAX=$(5) \
  LEFS="$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(if $(filter sf_top,$(1)),$(7)/sf_bank_eco/views/sf_bank.lef)" \
  LIBS="$(call corner_libs,SS) $(SRAM_LIB) $(if $(filter sf_top,$(1)),$(7)/sf_bank_eco/views/sf_bank_slow.lib)" \
  BANK_NETLIST=$(7)/$(6)/final.v BANK_SPEF=$(7)/$(6)/final.spef \
  TOP_NETLIST=$(7)/sf_top_eco/final.v TOP_SPEF=$(7)/sf_top_eco/final.spef \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(WORK_LIST_OUT)/$(2)_$(4).log scripts/endpoint_slack.tcl > /dev/null
work_list_level = $(if $(filter sf_bank%,$(1)),sf_bank,$(if $(filter flat,$(1)),flat,sf_top))
work_list_sdc = constraints/$(if $(filter sf_bank%,$(1)),sf_bank,sf_top)_func.sdc
work_list_bank = $(if $(filter sf_bank,$(1)),sf_bank,sf_bank_eco)
.PHONY: work-list work-list-measured
work-list: scripts/endpoint_slack.tcl scripts/work_list.py
	test -n "$(WORK_LIST_BUILD)" || { echo "WORK_LIST_BUILD names no release 1.2 build"; exit 1; }
	rm -rf $(WORK_LIST_OUT) && mkdir -p $(WORK_LIST_OUT)
	$(foreach level,sf_bank sf_bank_eco sf_top_eco flat,\
	  git show $(WORK_LIST_RELEASE):$(call work_list_sdc,$(level)) > $(WORK_LIST_OUT)/$(level)_900.sdc && \
	  $(call endpoint_slack,$(call work_list_level,$(level)),$(level),$(WORK_LIST_OUT)/$(level)_900.sdc,900,350,$(call work_list_bank,$(level)),$(WORK_LIST_BUILD)) && \
	  $(call endpoint_slack,$(call work_list_level,$(level)),$(level),$(call work_list_sdc,$(level)),1000,200,$(call work_list_bank,$(level)),$(WORK_LIST_BUILD)) &&) true
	$(PYTHON_EXE) scripts/work_list.py --old $(WORK_LIST_OUT)/*_900.csv --new $(WORK_LIST_OUT)/*_1000.csv \
	  --csv $(WORK_LIST_OUT)/work_list.csv > $(WORK_LIST_OUT)/work_list.rst
	grep -h "^endpoints" $(WORK_LIST_OUT)/*.log

# the same list with each endpoint's slack on this build's final layouts
work-list-measured: work-list $(BANK_DIR)/final.def $(TOP_DIR)/final.def
	$(foreach level,sf_bank sf_bank_eco sf_top_eco flat,\
	  $(call endpoint_slack,$(call work_list_level,$(level)),$(level),$(call work_list_sdc,$(level)),measured,1000,$(call work_list_bank,$(level)),$(BUILD)) &&) true
	$(PYTHON_EXE) scripts/work_list.py --old $(WORK_LIST_OUT)/*_900.csv --new $(WORK_LIST_OUT)/*_1000.csv \
	  --measured $(WORK_LIST_OUT)/*_measured.csv --csv $(WORK_LIST_OUT)/work_list.csv > $(WORK_LIST_OUT)/work_list.rst
	grep -h "^endpoints" $(WORK_LIST_OUT)/*_measured.log

# sign-off runs
# The configurations find the build through their variable build.
# The sign-off's cores, apart from THREADS, which the layouts follow
SIGNOFF_JOBS ?= $(THREADS)
signoff_args = signoff/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(1)
signoff_early = signoff run $(call signoff_args,$(1)) --early $(2)
signoff_only = signoff run $(call signoff_args,$(1)) --only $(2)
# SIGNOFF_FLAGS=--record writes a whole run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff_full = signoff run $(call signoff_args,$(1)) $(SIGNOFF_FLAGS)

# protocol models
model_run = bash model/run.sh

# ECO on the routed bank
include tools/eco.mk

# hand-off views
include tools/handoff.mk

# equivalence of the product's RTL with release 1.3's
include tools/release.mk
