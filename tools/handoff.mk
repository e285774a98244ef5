# Hand-off views of both final levels, in $(BUILD)/handoff/<level>/
# Each level's sessions keep their logs and scratch files in
# $(BUILD)/<level>/handoff/. The top's timing views and constraints read the
# bank's hand-off Liberty of the same corner.

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := sf_bank sf_top
HANDOFF_CORNERS := slow:SS typ:TT fast:FF
HANDOFF_CORNER_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(word 1,$(subst :, ,$(corner))))
HANDOFF_MODES := func shift
# views that are committed under views/<level>/
HANDOFF_COMMITTED := lef lib sdc csv

HANDOFF_STEPS := parasitics constraints liberty abstract views
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach step,$(HANDOFF_STEPS),$(BUILD)/$(level)/handoff/$(step).done))

handoff_odb = $(call flow_results,$(1),$(if $(filter sf_bank,$(1)),$(BANK_VARIANT),$(TOP_VARIANT)))/6_final.odb
handoff_work = $(BUILD)/$(1)/handoff
handoff_level_dir = $(if $(filter sf_bank,$(1)),$(BANK_DIR),$(TOP_DIR))
handoff_macro_libs = $(if $(filter sf_bank,$(1)),$(SRAM_LIB),$(HANDOFF)/sf_bank/sf_bank_$(2).lib)
handoff_session = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(call handoff_work,$(1))/$(2).log

# extracted wires, a SPEF for each corner
$(BUILD)/%/handoff/parasitics.done: $(BUILD)/%/final.def scripts/handoff_parasitics.tcl
	rm -rf $(call handoff_work,$*) $(HANDOFF)/$*
	mkdir -p $(call handoff_work,$*) $(HANDOFF)/$*
	ODB=$(call handoff_odb,$*) LEVEL=$* OUT=$(HANDOFF)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNERS="$(HANDOFF_CORNER_NAMES)" \
	  $(call handoff_session,$*,parasitics) scripts/handoff_parasitics.tcl > /dev/null
	touch $@

# stand-alone constraints of each mode, timed at the slow corner
handoff_sdc = ODB=$(call handoff_odb,$(1)) SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef SDC=constraints/$(1)_$(2).sdc \
  LIBS="$(call corner_libs,SS) $(call handoff_macro_libs,$(1),slow)" LEVEL=$(1) MODE=$(2) OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
  $(call handoff_session,$(1),sdc_$(2)) scripts/handoff_sdc.tcl > /dev/null
$(BUILD)/%/handoff/constraints.done: $(BUILD)/%/handoff/parasitics.done constraints/%_func.sdc constraints/%_shift.sdc \
    scripts/handoff_sdc.tcl scripts/handoff_stamp.tcl
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(mode)) && ) true
	touch $@

# timing views, a session for each corner, from the functional constraints
# without their driving cells
handoff_liberty = ODB=$(call handoff_odb,$(1)) SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef SDC=$(HANDOFF)/$(1)/$(1)_func.sdc \
  LIBS="$(call corner_libs,$(3)) $(call handoff_macro_libs,$(1),$(2))" LEVEL=$(1) CORNER=$(2) OUT=$(HANDOFF)/$(1) \
  WORK=$(call handoff_work,$(1)) $(call handoff_session,$(1),liberty_$(2)) scripts/handoff_liberty.tcl > /dev/null
$(BUILD)/%/handoff/liberty.done: $(BUILD)/%/handoff/constraints.done scripts/handoff_liberty.tcl \
    scripts/handoff_stamp.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$*,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))) && ) true
	touch $@

# abstract and pin list
$(BUILD)/%/handoff/abstract.done: $(BUILD)/%/handoff/constraints.done scripts/handoff_abstract.tcl \
    scripts/handoff_stamp.tcl
	ODB=$(call handoff_odb,$*) LEVEL=$* OUT=$(HANDOFF)/$* \
	  MODE_SDCS="$(foreach mode,$(HANDOFF_MODES),$(mode) $(HANDOFF)/$*/$*_$(mode).sdc)" \
	  $(call handoff_session,$*,abstract) scripts/handoff_abstract.tcl > /dev/null
	touch $@

# the top's sessions read the bank's hand-off Liberty
$(BUILD)/sf_top/handoff/constraints.done: $(BUILD)/sf_bank/handoff/liberty.done

# the views of each level come from its ECO where there is one
$(BUILD)/sf_bank/handoff/parasitics.done $(BUILD)/sf_bank/handoff/views.done: $(BANK_DIR)/final.def
$(BUILD)/sf_top/handoff/parasitics.done $(BUILD)/sf_top/handoff/views.done: $(TOP_DIR)/final.def

# GDS and netlist as the final layout left them
# The committed kinds name their generator first and never the writer, and the
# constraints stand alone.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef _pins.csv $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNER_NAMES),_$(corner).lib _$(corner).spef))
$(BUILD)/%/handoff/views.done: $(BUILD)/%/handoff/liberty.done $(BUILD)/%/handoff/abstract.done $(BUILD)/%/final.def \
    scripts/check_views.tcl
	cp $(call handoff_level_dir,$*)/final.gds $(HANDOFF)/$*/$*.gds
	cp $(call handoff_level_dir,$*)/final.v $(HANDOFF)/$*/$*.v
	ls $(call handoff_files,$*) > /dev/null
	tclsh scripts/check_views.tcl $(foreach kind,$(HANDOFF_COMMITTED),$(HANDOFF)/$*/*.$(kind))
	if grep -l -i "laypnr" $(foreach kind,$(HANDOFF_COMMITTED),$(HANDOFF)/$*/*.$(kind)); then \
	  echo "the views above name the writer"; exit 1; fi
	touch $@

# size and SHA-256 of every hand-off file
$(HANDOFF)/manifest.txt: $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/handoff/views.done)
	cd $(HANDOFF) && find $(HANDOFF_LEVELS) -type f | LC_ALL=C sort | while read -r file; do \
	  printf "%12d  %s  %s\n" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d ' ' -f 1)" "$$file"; \
	done > manifest.txt.run
	mv $@.run $@
	cat $@

# copies of the committed kinds into views/
update-views: $(HANDOFF)/manifest.txt
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p views/$(level) && rm -f views/$(level)/* && \
	  cp $(foreach kind,$(HANDOFF_COMMITTED),$(HANDOFF)/$(level)/*.$(kind)) views/$(level)/ &&) true
