# Equivalence of the product's RTL with release 1.3's
#
# The checker proves a netlist against a reference written from RTL. So the
# tree's RTL of each product level is synthesized once, and that netlist is
# proved equal to the reference of the tree's RTL and to the reference of
# release 1.3's RTL, read from its commit. The two passes together make the
# two RTLs equal. The SRAMs are compared at their pins, and the top takes its
# banks as black boxes, which the bank's own run covers.

.PHONY: equiv-release-bank equiv-release-top
equiv-release-bank: $(BUILD)/equiv_release/sf_bank/pass
equiv-release-top: $(BUILD)/equiv_release/sf_top/pass

EQUIV_RELEASE := 3421b27
release_design_sf_bank := designs/sf_bank.json
release_design_sf_top := design.json
release_boxes_sf_top := --blackbox sf_bank
release_clocks_sf_bank := 'clk'
release_clocks_sf_top := 'clk', 'reg_clk'
release_resets_sf_bank := rst_n: 0
release_resets_sf_top := rst_n: 0, reg_rst_n: 0
# With two clocks the checker cannot judge glitches and crossings, which the
# crossing sign-off covers.
release_control_rule_sf_bank := on
release_control_rule_sf_top := off

# One check: the reference of the RTL files $(3), under the name $(2),
# against the level's netlist. The checker refuses inputs under a symbolic
# link or in its own folder, so it runs in the real folder with its inputs
# one folder below. Only its exit 0 passes.
release_dir = $(BUILD)/equiv_release/$(1)
release_check = mkdir -p $(call release_dir,$(1))/$(2)/in && \
  gatesyn ref --top $(1) $(release_boxes_$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) \
    --findings $(call release_dir,$(1))/$(2)/in/findings.txt -o $(call release_dir,$(1))/$(2)/in/reference.v $(3) \
    > $(call release_dir,$(1))/$(2)/reference.log 2>&1 && \
  cp $(call release_dir,$(1))/netlist/synth.v $(call release_dir,$(1))/$(2)/in/netlist.v && \
  cp -r $(call release_dir,$(1))/netlist/synth/stages $(call release_dir,$(1))/$(2)/in/stages && \
  TOP=$(1) LIBS="$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))" THREADS=$(THREADS) \
    RESETS="$(release_resets_$(1))" CLOCKS="$(release_clocks_$(1))" CONTROL_RULE=$(release_control_rule_$(1)) \
    envsubst < tools/equiv_release_job.yaml > $(call release_dir,$(1))/$(2)/job.yaml && \
  cd $(realpath $(BUILD))/equiv_release/$(1)/$(2) && { eqcheck --config job.yaml > eqcheck.log 2>&1 || \
    { tail -n 30 eqcheck.log; echo "$(1): the netlist of the tree's RTL and the $(2) RTL differ, or no proof was found"; exit 1; }; } && \
  grep "Verdict" eqcheck.log

$(BUILD)/equiv_release/%/pass: tools/release.mk tools/equiv_release_job.yaml tools/synth.tcl constraints/%_func.sdc $$($$*_eco_RTL)
	rm -rf $(call release_dir,$*)
	mkdir -p $(call release_dir,$*)/release_rtl/designs $(call release_dir,$*)/netlist/synth
	git show $(EQUIV_RELEASE):$(release_design_$*) > $(call release_dir,$*)/release_rtl/$(release_design_$*)
	for file in $$(tclsh tools/bench.tcl --rtl $(call release_dir,$*)/release_rtl/$(release_design_$*)); do \
	  mkdir -p $(call release_dir,$*)/release_rtl/$$(dirname $$file); \
	  git show $(EQUIV_RELEASE):$$file > $(call release_dir,$*)/release_rtl/$$file; \
	done
	gatesyn tools/synth.tcl $* constraints/$*_func.sdc $(call release_dir,$*)/netlist $(THREADS) $($*_eco_RTL) \
	  > $(call release_dir,$*)/netlist/synth/synth.log 2>&1 || { tail -n 30 $(call release_dir,$*)/netlist/synth/synth.log; exit 1; }
	@echo "$*: the netlist of the tree's RTL against the tree's RTL"
	@$(call release_check,$*,tree,$($*_eco_RTL))
	@echo "$*: the netlist of the tree's RTL against release $(EQUIV_RELEASE)'s RTL"
	@$(call release_check,$*,release,$$(tclsh tools/bench.tcl --rtl $(call release_dir,$*)/release_rtl/$(release_design_$*) | sed 's#^#$(call release_dir,$*)/release_rtl/#'))
	touch $@
