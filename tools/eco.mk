# ECO on the routed bank, from the patches in eco/
#
# The base is the bank's normal layout (route-bank, views-bank), built from
# the RTL with the patches reversed. The ECO stage edits a copy of its routed
# database, and the flow's last stages write the ECO bank's views from it.

.PHONY: eco eco-base eco-synth eco-route eco-views eco-top-gds eco-lef-check eco-lef-check-bad eco-equiv eco-signoff

ECO_OUT := $(BUILD)/sf_bank_eco
TOP_ECO_OUT := $(BUILD)/sf_top_eco
eco_base_results := $(call flow_results,sf_bank,final)
eco_results := $(call flow_results,sf_bank,eco)

eco: eco-route eco-views eco-lef-check eco-equiv
eco-top-gds: $(TOP_ECO_OUT)/final.gds
eco-base: $(BUILD)/sf_bank/final.def $(BUILD)/sf_bank/views/sf_bank.lef
eco-synth: $(ECO_OUT)/synth.v
eco-route: $(ECO_OUT)/final.def
eco-views: $(ECO_OUT)/views/sf_bank.lef
eco-equiv: $(ECO_OUT)/equiv/pass
eco-signoff: eco
	$(call signoff_full,sf_bank_eco)

ifneq ($(ECO_PATCHES),)

# base RTL
# The copy is rewritten file by file only where it changes, so that a new
# patch does not resynthesize an unchanged base.
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
$(BUILD)/eco_base/stamp: $(ECO_PATCHES) $(wildcard rtl/*)
	rm -rf $(BUILD)/eco_base/next
	mkdir -p $(BUILD)/eco_base/next $(BUILD)/eco_base/rtl
	cp -r rtl $(BUILD)/eco_base/next/
	for patch in $(call reverse,$(ECO_PATCHES)); do \
	  patch -R -p1 -s -d $(BUILD)/eco_base/next < $$patch; \
	done
	for file in $(BUILD)/eco_base/next/rtl/*; do \
	  cmp -s $$file $(BUILD)/eco_base/rtl/$${file##*/} || cp $$file $(BUILD)/eco_base/rtl/; \
	done
	rm -rf $(BUILD)/eco_base/next
	touch $@
$(sf_bank_RTL): $(BUILD)/eco_base/stamp ;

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
    scripts/eco_victim_select.tcl scripts/eco_timing.tcl tools/write_views.tcl scripts/gds_prefix_vias.py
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

# the top's GDS again, with the ECO bank merged in place of the base
# The top's layout stays as signed off. Only the bank cell in its GDS changes,
# so the flow's merge runs again, as a variant of its own, on the final DEF.
sf_top_eco_settings = BANK_VIEWS=$(CURDIR)/$(ECO_OUT)/views
$(TOP_ECO_OUT)/final.gds: $(BUILD)/sf_top/final.def $(ECO_OUT)/views/sf_bank.lef
	rm -rf $(foreach folder,results logs reports objects,$(BUILD)/sf_top/flow/$(folder)/asap7/sf_top/eco)
	mkdir -p $(foreach folder,results logs reports objects,$(BUILD)/sf_top/flow/$(folder)/asap7/sf_top/eco) $(TOP_ECO_OUT)
	cp $(call flow_results,sf_top,final)/6_final.def $(call flow_results,sf_top,final)/6_final.odb $(call flow_results,sf_top,eco)/
	$(call flow_make,sf_top,eco) do-gds > $(TOP_ECO_OUT)/gds.log 2>&1 || { tail -n 30 $(TOP_ECO_OUT)/gds.log; exit 1; }
	cp $(call flow_results,sf_top,eco)/6_final.gds $@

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
