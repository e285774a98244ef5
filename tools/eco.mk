# ECOs on the routed levels, from the patches in eco/<level>/
#
# Each level's base is its normal layout, built from the RTL and bench with
# that level's patches reversed. The bank's ECO stage edits a copy of its
# routed database, and the top's metal-only ECO rewires spare cells on its
# routed base. The flow's last stages write each ECO's views.

.PHONY: eco eco-base eco-synth eco-route eco-views eco-lef-check eco-lef-check-bad eco-equiv eco-signoff \
        base-copies top-eco

ECO_OUT := $(BUILD)/sf_bank_eco
TOP_ECO_OUT := $(BUILD)/sf_top_eco
eco_base_results := $(call flow_results,sf_bank,final)
eco_results := $(call flow_results,sf_bank,eco)

eco: eco-route eco-views eco-lef-check eco-equiv
eco-base: $(BUILD)/sf_bank/final.def $(BUILD)/sf_bank/views/sf_bank.lef
eco-synth: $(ECO_OUT)/synth.v
eco-route: $(ECO_OUT)/final.def
eco-views: $(ECO_OUT)/views/sf_bank.lef
eco-equiv: $(ECO_OUT)/equiv/pass
eco-signoff: eco
	$(call signoff_full,sf_bank_eco)

# base copies of the RTL and bench
# A level's copy holds the RTL and bench with that level's patches reversed,
# and the design files of the sign-off configurations, which name them. The
# copy is rewritten file by file only where it changes, so that a new patch
# does not resynthesize an unchanged base.
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
patches_sf_bank := $(BANK_PATCHES)
patches_sf_top := $(TOP_PATCHES)
base-copies: $(BUILD)/base/sf_bank/stamp $(BUILD)/base/sf_top/stamp
$(BUILD)/base/%/stamp: $$(patches_$$*) $(wildcard rtl/* tb/*) design.json designs/sf_bank.json
	rm -rf $(BUILD)/base/$*/next
	mkdir -p $(BUILD)/base/$*/next $(BUILD)/base/$*/rtl $(BUILD)/base/$*/tb $(BUILD)/base/$*/designs
	cp -r rtl tb $(BUILD)/base/$*/next/
	for patch in $(call reverse,$(patches_$*)); do \
	  patch -R -p1 -s --no-backup-if-mismatch -d $(BUILD)/base/$*/next < $$patch; \
	done
	for file in $(BUILD)/base/$*/next/rtl/* $(BUILD)/base/$*/next/tb/*; do \
	  copy=$(BUILD)/base/$*/$${file#$(BUILD)/base/$*/next/}; \
	  cmp -s $$file $$copy || cp $$file $$copy; \
	done
	for design in design.json designs/sf_bank.json; do \
	  sed -e 's#"rtl/#"$(BUILD)/base/$*/rtl/#' -e 's#"tb/#"$(BUILD)/base/$*/tb/#' $$design > $(BUILD)/base/$*/$$design; \
	done
	rm -rf $(BUILD)/base/$*/next
	touch $@
ifneq ($(BANK_PATCHES),)
$(sf_bank_RTL): $(BUILD)/base/sf_bank/stamp ;
endif
ifneq ($(TOP_PATCHES),)
$(sf_top_RTL): $(BUILD)/base/sf_top/stamp ;
endif

ifneq ($(BANK_PATCHES),)

# patched RTL, synthesized as the bank with the SRAM loop built for speed
$(ECO_OUT)/synth.v: tools/synth.tcl tools/cell_summary.tcl constraints/sf_bank_func.sdc $(sf_bank_eco_RTL)
	mkdir -p $(ECO_OUT)/synth
	SRAM_LOOP_MARGIN=350 gatesyn tools/synth.tcl sf_bank constraints/sf_bank_func.sdc $(ECO_OUT) $(THREADS) $(sf_bank_eco_RTL) \
	  > $(ECO_OUT)/synth/synth.log 2>&1 || { tail -n 30 $(ECO_OUT)/synth/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]" $(ECO_OUT)/synth/synth.log
	tclsh tools/cell_summary.tcl $(ECO_OUT)/synth/cells.txt | tee $(ECO_OUT)/synth/summary.txt

# ECO stage on the base's routed database
# The stage writes the flow's filled database of its own variant, from which
# the flow's final stages write the layout, netlist, parasitics and GDS.
$(ECO_OUT)/final.def: $(BUILD)/sf_bank/final.def $(BUILD)/sf_bank/synth.v $(ECO_OUT)/synth.v \
    scripts/eco_victim_select.tcl scripts/eco_timing.tcl tools/write_views.tcl scripts/gds_prefix_vias.py scripts/gds_fixed_date.py
	rm -rf $(foreach folder,results logs reports objects,$(BUILD)/sf_bank/flow/$(folder)/asap7/sf_bank/eco)
	mkdir -p $(eco_results)
	cp $(eco_base_results)/6_1_fill.sdc $(eco_results)/6_1_fill.sdc
	ECO_BASE_ODB=$(eco_base_results)/6_final.odb ECO_SDC=$(eco_base_results)/6_1_fill.sdc \
	  ECO_BASE_NETLIST=$(CURDIR)/$(BUILD)/sf_bank/synth.v ECO_NETLIST=$(CURDIR)/$(ECO_OUT)/synth.v \
	  ECO_REMOVED=$(CURDIR)/$(ECO_OUT)/frozen_except.toml \
	  $(call flow_make,sf_bank,eco) run RUN_SCRIPT=$(CURDIR)/scripts/eco_victim_select.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  > $(ECO_OUT)/eco.log 2>&1 || { tail -n 30 $(ECO_OUT)/eco.log; exit 1; }
	test -f $(eco_results)/6_1_fill.odb
	sed -n '/^ECO summary/,$$p' $(ECO_OUT)/eco.log
	$(call flow_make,sf_bank,eco) do-6_report do-gds > $(ECO_OUT)/final.log 2>&1 || { tail -n 30 $(ECO_OUT)/final.log; exit 1; }
	$(call final_gds,sf_bank,$(eco_results)/6_final.gds,$(ECO_OUT)/final.gds)
	cp $(eco_results)/6_final.spef $(ECO_OUT)/final.spef
	ODB=$(eco_results)/6_final.odb OUT=$(ECO_OUT) STAGE=final \
	  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_OUT)/final_views.log tools/write_views.tcl
	$(call eco_timing,final,$(ECO_OUT)/base_timing.txt)
	$(call eco_timing,eco,$(ECO_OUT)/eco_timing.txt)
	{ sed -n '/^ECO summary/,/setup at SS/p' $(ECO_OUT)/eco.log; \
	  sed -n 's/^timing: /  base: /p' $(ECO_OUT)/base_timing.txt; \
	  sed -n 's/^timing: /  ECO: /p' $(ECO_OUT)/eco_timing.txt; } | tee $(ECO_OUT)/summary.txt
	test $$(grep -c "^  base: \|^  ECO: " $(ECO_OUT)/summary.txt) -eq 4

# timing of a routed bank from the flow's extracted wires, slow and fast
# corners in one session
eco_timing = ODB=$(call flow_results,sf_bank,$(1))/6_final.odb SPEF=$(call flow_results,sf_bank,$(1))/6_final.spef \
  SDC=constraints/sf_bank_func.sdc SLOW_LIBS="$(call corner_libs,SS) $(SRAM_LIB)" FAST_LIBS="$(call corner_libs,FF) $(SRAM_LIB)" \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) scripts/eco_timing.tcl > /dev/null

# views of the ECO bank for the top, as for the base
$(ECO_OUT)/views/sf_bank.lef: $(ECO_OUT)/final.def flow/scripts/bank_views.tcl
	rm -rf $(ECO_OUT)/views
	mkdir -p $(ECO_OUT)/views
	$(call eco_bank_view,slow,SS)
	$(call eco_bank_view,typ,TT)
	$(call eco_bank_view,fast,FF)
	cp $(ECO_OUT)/final.gds $(ECO_OUT)/views/sf_bank.gds
eco_bank_view = ODB=$(eco_results)/6_final.odb SPEF=$(eco_results)/6_final.spef \
  SDC=constraints/sf_bank_func.sdc LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" VIEWS=$(ECO_OUT)/views CORNER=$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_OUT)/views/$(1).log \
  flow/scripts/bank_views.tcl

# equivalence of the ECO netlist with the patched RTL, as for the placed bank
ECO_EQUIV_DIR = $(realpath $(BUILD))/sf_bank_eco/equiv
$(ECO_OUT)/equiv/pass: $(ECO_OUT)/final.def tools/eqcheck_job.yaml $(sf_bank_eco_RTL)
	rm -rf $(ECO_OUT)/equiv
	mkdir -p $(ECO_OUT)/equiv/in
	gatesyn ref --top sf_bank $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(ECO_OUT)/equiv/in/findings.txt -o $(ECO_OUT)/equiv/in/reference.v $(sf_bank_eco_RTL)
	cp $(ECO_OUT)/final_equiv.v $(ECO_OUT)/equiv/in/placed.v
	cp -r $(ECO_OUT)/synth/stages $(ECO_OUT)/equiv/in/stages
	LIBS="$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))" THREADS=$(THREADS) \
	  envsubst < tools/eqcheck_job.yaml > $(ECO_OUT)/equiv/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(ECO_OUT)/equiv/eqcheck.log
	touch $@

endif

ifneq ($(TOP_PATCHES),)

# patched RTL, synthesized as the top, for the metal ECO's equivalence
$(TOP_ECO_OUT)/synth.v: tools/synth.tcl tools/cell_summary.tcl constraints/sf_top_func.sdc $(sf_top_eco_RTL)
	mkdir -p $(TOP_ECO_OUT)/synth
	gatesyn tools/synth.tcl sf_top constraints/sf_top_func.sdc $(TOP_ECO_OUT) $(THREADS) $(sf_top_eco_RTL) \
	  > $(TOP_ECO_OUT)/synth/synth.log 2>&1 || { tail -n 30 $(TOP_ECO_OUT)/synth/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]" $(TOP_ECO_OUT)/synth/synth.log
	tclsh tools/cell_summary.tcl $(TOP_ECO_OUT)/synth/cells.txt | tee $(TOP_ECO_OUT)/synth/summary.txt

# metal-only ECO on the routed top
# The edit rewires spare cells and revision ties of the routed base and lists
# the nets whose pins changed. Only those nets are routed, in a session that
# holds every other net as special wiring, and their wiring is spliced into
# the edited layout. The flow's last stages then write the ECO top's netlist,
# parasitics and GDS from it, as a variant of its own.
top_base_results := $(call flow_results,sf_top,final)
top_eco_results := $(call flow_results,sf_top,eco)
METAL := $(TOP_ECO_OUT)/metal
# The changed nets are routed on M2 to M6, where their old wiring lies, so
# that V6 and M7 stay as in the base.
METAL_LAYERS ?= M2 M6
METAL_LEFS = $(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(CURDIR)/$(BANK_DIR)/views/sf_bank.lef
metal_session = ECO_LEFS="$(METAL_LEFS)" laypnr -no_init -no_splash -exit -threads $(THREADS)
sf_top_eco_settings = BANK_VIEWS=$(CURDIR)/$(BANK_DIR)/views
top-eco: $(TOP_ECO_OUT)/final.def

$(TOP_ECO_OUT)/final.def: $(BUILD)/sf_top/final.def $(TOP_ECO_OUT)/synth.v scripts/eco_counter_freeze.tcl \
    scripts/eco_route_nets.tcl scripts/eco_splice_nets.py scripts/def_nets.py scripts/compare_wires.py \
    scripts/eco_write_db.tcl scripts/metal_eco_paths.tcl tools/write_views.tcl scripts/gds_fixed_date.py
	rm -rf $(METAL) $(foreach folder,results logs reports objects,$(BUILD)/sf_top/flow/$(folder)/asap7/sf_top/eco)
	mkdir -p $(METAL) $(top_eco_results)
	ECO_BASE_DEF=$(top_base_results)/6_final.def ECO_PATCHED_DEF=$(METAL)/patched.def ECO_NETS=$(METAL)/nets.txt \
	  ECO_ALLOWED_NETS=$(METAL)/allowed.txt $(metal_session) -log $(METAL)/edit.log scripts/eco_counter_freeze.tcl > /dev/null || { tail -n 30 $(METAL)/edit.log; exit 1; }
	sed -n '/^ECO summary/,$$p' $(METAL)/edit.log
	ECO_PATCHED_DEF=$(METAL)/patched.def ECO_NETS=$(METAL)/nets.txt ECO_ROUTED_DEF=$(METAL)/routed.def \
	  ECO_DRC_REPORT=$(METAL)/route_drc.rpt ECO_MIN_LAYER=$(word 1,$(METAL_LAYERS)) ECO_MAX_LAYER=$(word 2,$(METAL_LAYERS)) \
	  $(metal_session) -log $(METAL)/route.log scripts/eco_route_nets.tcl > /dev/null || { tail -n 30 $(METAL)/route.log; exit 1; }
	sed -n '/^ECO route summary/,$$p' $(METAL)/route.log
	$(PYTHON_EXE) scripts/eco_splice_nets.py $(METAL)/patched.def $(METAL)/routed.def $(METAL)/nets.txt $(METAL)/spliced.def
	$(PYTHON_EXE) scripts/compare_wires.py $(top_base_results)/6_final.def $(METAL)/spliced.def $(addprefix --lef ,$(METAL_LEFS)) \
	  --allow $(METAL)/allowed.txt --list-clocks $(METAL)/clock_nets.txt | tee $(METAL)/wires.txt
	ECO_DEF=$(METAL)/spliced.def ECO_ODB=$(top_eco_results)/6_1_fill.odb \
	  $(metal_session) -log $(METAL)/database.log scripts/eco_write_db.tcl > /dev/null || { tail -n 30 $(METAL)/database.log; exit 1; }
	cp $(top_base_results)/6_1_fill.sdc $(top_eco_results)/6_1_fill.sdc
	$(call flow_make,sf_top,eco) do-6_report do-gds > $(TOP_ECO_OUT)/final.log 2>&1 || { tail -n 30 $(TOP_ECO_OUT)/final.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_fixed_date.py $(top_eco_results)/6_final.gds $(TOP_ECO_OUT)/final.gds
	cp $(top_eco_results)/6_final.spef $(TOP_ECO_OUT)/final.spef
	ODB=$(top_eco_results)/6_final.odb OUT=$(TOP_ECO_OUT) STAGE=final \
	  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(TOP_ECO_OUT)/final_views.log tools/write_views.tcl
	$(foreach mode,func shift,$(foreach corner,SS:slow FF:fast,\
	  $(call metal_paths,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))) &&)) true
	grep -h "^eco paths" $(METAL)/paths_*.log | tee $(METAL)/paths.txt
	test $$(grep -c "^eco paths" $(METAL)/paths.txt) -eq 8

# slack of the paths through the ECO's nets, a session for each mode and corner
metal_paths = ODB=$(top_eco_results)/6_final.odb SPEF=$(top_eco_results)/6_final.spef SDC=constraints/sf_top_$(1).sdc \
  MODE=$(1) CORNER=$(2) LIBS="$(call corner_libs,$(2)) $(SRAM_LIB) $(BANK_DIR)/views/sf_bank_$(3).lib" \
  laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(METAL)/paths_$(1)_$(2).log scripts/metal_eco_paths.tcl > /dev/null

endif


# outline and pins of the ECO bank against the base
# LEF_BASE and LEF_ECO may name other files, such as the bad case in tests/cases.
LEF_BASE ?= $(BUILD)/sf_bank/views/sf_bank.lef
LEF_ECO ?= $(ECO_OUT)/views/sf_bank.lef
eco-lef-check: $(LEF_BASE) $(LEF_ECO)
	tclsh scripts/compare_lef.tcl $(LEF_BASE) $(LEF_ECO)

# the same comparison must fail on a pin moved by one track
eco-lef-check-bad:
	! tclsh scripts/compare_lef.tcl tests/cases/lef_pin_moved/base.lef tests/cases/lef_pin_moved/eco.lef

# the wire comparison must fail on a clock wire moved by one track
.PHONY: metal-wire-check-bad
metal-wire-check-bad:
	mkdir -p $(BUILD)/tests
	status=0; $(PYTHON_EXE) scripts/compare_wires.py tests/cases/wires_clock_moved/base.def tests/cases/wires_clock_moved/new.def \
	  $(addprefix --lef ,$(TECH_LEFS)) --allow tests/cases/wires_clock_moved/allowed.txt > $(BUILD)/tests/wires_bad.txt || status=$$?; \
	  cat $(BUILD)/tests/wires_bad.txt; \
	  test $$status -eq 1 || { echo "the moved clock wire was not refused"; exit 1; }
