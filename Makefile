# Centaury-SF build. The tool commands are in tools/flow.mk; outputs go to build/.

include tools/flow.mk

.PHONY: synth-bank synth-top place-bank place-top place-repair-bank place-repair-top views-placed-bank pictures routed-pictures spare-pictures \
        route-bank route-top views-bank handoff update-views flat-timing clock-figures target-checks outline-check lef-release-check bench bench-512 four-state scan-shift equiv-bank equiv-release early model ci signoff clean

# synthesis
synth-bank: $(BUILD)/sf_bank/synth.v
synth-top: $(BUILD)/sf_top/synth.v

# flow, through global placement
place-bank: $(BUILD)/sf_bank/placed.def
place-top: $(BUILD)/sf_top/placed.def

# flow, through detailed placement and timing repair, with placed timing; the
# top takes the views of the placed bank
place-repair-bank: $(BUILD)/sf_bank/repaired.def
place-repair-top: $(BUILD)/sf_top/repaired.def
views-placed-bank: $(BUILD)/sf_bank/placed_views/sf_bank.lef
pictures: runs/sf_bank_placed.png runs/sf_top_placed.png
routed-pictures: runs/sf_bank_routed.png runs/sf_top_routed.png
spare-pictures: runs/sf_bank_spares.png runs/sf_top_spares.png

# flow, to the final layout, and the bank's views for the top
route-bank: $(BUILD)/sf_bank/final.def
route-top: $(BUILD)/sf_top/final.def
views-bank: $(BUILD)/sf_bank/views/sf_bank.lef

# the 512-set derivative's levels, in the same stages; its top is laid out on
# the views of its own bank
.PHONY: synth-bank-512 synth-top-512 place-bank-512 place-top-512 place-repair-bank-512 place-repair-top-512 \
        views-placed-bank-512 pictures-512 route-bank-512 route-top-512 views-bank-512 routed-pictures-512
synth-bank-512: $(BUILD)/sf_bank_512/synth.v
synth-top-512: $(BUILD)/sf_top_512/synth.v
place-bank-512: $(BUILD)/sf_bank_512/placed.def
place-top-512: $(BUILD)/sf_top_512/placed.def
place-repair-bank-512: $(BUILD)/sf_bank_512/repaired.def
place-repair-top-512: $(BUILD)/sf_top_512/repaired.def
views-placed-bank-512: $(BUILD)/sf_bank_512/placed_views/sf_bank_512.lef
pictures-512: runs/sf_bank_512_placed.png runs/sf_top_512_placed.png
route-bank-512: $(BUILD)/sf_bank_512/final.def
route-top-512: $(BUILD)/sf_top_512/final.def
views-bank-512: $(BUILD)/sf_bank_512/views/sf_bank_512.lef
routed-pictures-512: runs/sf_bank_512_routed.png runs/sf_top_512_routed.png

# hand-off views of both final levels (GDS, LEF, Liberty, netlist, SPEF, SDC
# and pin list); update-views copies the LEF, Liberty, SDC and pin lists into
# views/ to be committed
handoff: $(BUILD)/handoff/manifest.txt

# flat timing across both levels, clock insertion delay and skew, and the
# targets that sign-off does not measure, on both final layouts
flat-timing: $(BUILD)/flat/summary.txt
clock-figures: $(BUILD)/clock/summary.txt
target-checks: $(BANK_DIR)/final.def $(BUILD)/sf_top/final.def outline-check
	$(call final_check,sf_bank)
	$(call final_check,sf_top)

# no shape of the bank's view or final layout outside its outline, and the bad
# view in tests/cases refused
PYTHON_EXE ?= python3
outline_check = $(PYTHON_EXE) scripts/check_outline.py
outline-check: $(BANK_DIR)/views/sf_bank.lef
	$(outline_check) $(BANK_DIR)/views/sf_bank.lef
	$(outline_check) $(BANK_DIR)/final.def $(addprefix --lef ,$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef)
	status=0; $(outline_check) tests/cases/outline_bad_block.lef > $(BUILD)/sf_bank/outline_bad.txt || status=$$?; \
	  test $$status -eq 1 || { cat $(BUILD)/sf_bank/outline_bad.txt; echo "the bad view was not refused"; exit 1; }

# the top's hand-off LEF against release 1.2's, whose outline, pins and pin
# order it keeps, supply pins included
# The bank's LEF is not compared, because the bank took the pin
# local_in_stale after release 1.3.
LEF_RELEASE := af01109
.PHONY: lef-release-check
lef-release-check: $(BUILD)/handoff/manifest.txt
	mkdir -p $(BUILD)/lef_release
	$(foreach level,sf_top,git show $(LEF_RELEASE):views/$(level)/$(level).lef > $(BUILD)/lef_release/$(level).lef && \
	  tclsh scripts/compare_lef.tcl $(BUILD)/lef_release/$(level).lef $(BUILD)/handoff/$(level)/$(level).lef &&) true

# the product's hand-off files against release 1.3's table of sizes and
# SHA-256 sums, read from the README of its records commit, and the manifest
# in tests/cases with one moved sum refused
# The mends of the stale marks and the register port after release 1.3 move
# every sum, so make signoff no longer runs this check; it passes at 5cfe98e.
SUMS_RELEASE := 3421b27
.PHONY: sums-release-check
sums-release-check: $(BUILD)/handoff/manifest.txt scripts/compare_sums.py
	mkdir -p $(BUILD)/sums
	git show $(SUMS_RELEASE):README.rst > $(BUILD)/sums/release_readme.rst
	$(PYTHON_EXE) scripts/compare_sums.py $(BUILD)/sums/release_readme.rst $(BUILD)/handoff/manifest.txt | tee $(BUILD)/sums/compared.txt
	status=0; $(PYTHON_EXE) scripts/compare_sums.py $(BUILD)/sums/release_readme.rst tests/cases/manifest_moved_sum.txt \
	  > $(BUILD)/sums/moved.txt || status=$$?; \
	  test $$status -eq 1 && grep -q "^moved sf_bank/sf_bank.gds" $(BUILD)/sums/moved.txt || { cat $(BUILD)/sums/moved.txt; echo "the moved sum was not refused"; exit 1; }

# spare cells of both final layouts: their share of the placed cells, their
# groups and their distance to the logic, and the check refusing the layout in
# tests/cases whose eastern cells have no group near them, and whose spare
# cells are 20% of the placed cells (refused again with the distance limit
# lifted, for the count alone)
# A group must stand within about 20 um of every logic cell. The groups are
# placed for 16 to 18 um, and the limit of 22 um takes in the slew buffers
# that repair adds later where no logic stood (21.4 um at the top's east edge
# in run spare-k).
SPARE_REACH_LIMIT := 22
.PHONY: spare-checks
spare_check = $(PYTHON_EXE) scripts/check_spares.py $(addprefix --lef ,$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef)
spare-checks: $(BANK_DIR)/final.def $(TOP_DIR)/final.def
	$(spare_check) $(BANK_DIR)/final.def --max-distance $(SPARE_REACH_LIMIT)
	$(spare_check) --lef $(BANK_DIR)/views/sf_bank.lef $(TOP_DIR)/final.def --max-distance $(SPARE_REACH_LIMIT) --region north
	mkdir -p $(BUILD)/tests
	status=0; $(spare_check) tests/cases/spares_far.def --max-distance $(SPARE_REACH_LIMIT) --max-percent 100 > $(BUILD)/tests/spares_bad.txt || status=$$?; \
	  cat $(BUILD)/tests/spares_bad.txt; \
	  test $$status -eq 1 && grep -q "um of every group" $(BUILD)/tests/spares_bad.txt || { echo "the bad layout was not refused"; exit 1; }
	status=0; $(spare_check) tests/cases/spares_far.def --max-distance 100 > $(BUILD)/tests/spares_bad_count.txt || status=$$?; \
	  cat $(BUILD)/tests/spares_bad_count.txt; \
	  test $$status -eq 1 && grep -q "outside 1.5 to 3.0%" $(BUILD)/tests/spares_bad_count.txt || { echo "the bad count was not refused"; exit 1; }

# simulation
bench: $(BUILD)/bench/summary.txt
bench-512: $(BUILD)/bench512/summary.txt
four-state: $(BUILD)/four_state/x.log
scan-shift: $(BUILD)/scan_shift/shift.log
four-state-512: $(BUILD)/four_state_512/x.log
scan-shift-512: $(BUILD)/scan_shift_512/shift.log

# equivalence
equiv-bank: $(BUILD)/sf_bank/equiv/pass
equiv-bank-512: $(BUILD)/sf_bank_512/equiv/pass
# the product's RTL of both levels against release 1.3's, which passes at
# 5cfe98e and not since the mends of the stale marks and the register port
equiv-release: equiv-release-bank equiv-release-top

# the checks above on the 512-set derivative's final layouts; the refusals of
# bad inputs run with the product's
.PHONY: flat-timing-512 clock-figures-512 target-checks-512 outline-check-512 spare-checks-512 four-state-512 scan-shift-512 \
        equiv-bank-512 early-512 floorplan-check-512 bench-signoff-512
flat-timing-512: $(BUILD)/flat_512/summary.txt
clock-figures-512: $(BUILD)/clock_512/summary.txt
target-checks-512: $(BUILD)/sf_bank_512/final.def $(BUILD)/sf_top_512/final.def outline-check-512
	$(call final_check,sf_bank_512)
	$(call final_check,sf_top_512)
outline-check-512: $(BUILD)/sf_bank_512/views/sf_bank_512.lef
	$(outline_check) $(BUILD)/sf_bank_512/views/sf_bank_512.lef
	$(outline_check) $(BUILD)/sf_bank_512/final.def $(addprefix --lef ,$(TECH_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef)
spare-checks-512: $(BUILD)/sf_bank_512/final.def $(BUILD)/sf_top_512/final.def $(BUILD)/sf_bank_512/views/sf_bank_512.lef
	$(spare_check) $(BUILD)/sf_bank_512/final.def --max-distance $(SPARE_REACH_LIMIT)
	$(spare_check) --lef $(BUILD)/sf_bank_512/views/sf_bank_512.lef $(BUILD)/sf_top_512/final.def --max-distance $(SPARE_REACH_LIMIT) --region north

# sign-off before routing, on the placed bank and the synthesized top
early: $(BUILD)/sf_bank/placed.def $(BUILD)/sf_top/synth.v
	$(call signoff_early,sf_bank,$(BUILD)/sf_bank/placed.def)
	$(call signoff_early,sf_top,$(BUILD)/sf_top/synth.v)
early-512: $(BUILD)/sf_bank_512/placed.def $(BUILD)/sf_top_512/synth.v
	$(call signoff_early,sf_bank_512,$(BUILD)/sf_bank_512/placed.def)
	$(call signoff_early,sf_top_512,$(BUILD)/sf_top_512/synth.v)

# protocol models, outside CI
model:
	$(model_run)

# what CI runs on every landing
CI_STEPS := bench-signoff place-bank equiv-bank early floorplan-check \
  bench-signoff-512 place-bank-512 equiv-bank-512 early-512 floorplan-check-512
.PHONY: bench-signoff floorplan-check
bench-signoff:
	$(call signoff_only,$(TOP_CONFIG),lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
floorplan-check: $(BUILD)/sf_bank/placed.def
	$(call floorplan_check,sf_bank)
bench-signoff-512:
	$(call signoff_only,sf_top_512,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
floorplan-check-512: $(BUILD)/sf_bank_512/placed.def
	$(call floorplan_check,sf_bank_512)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	mkdir -p $(BUILD)/ci; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# Full sign-off of the product and the 512-set derivative, banks first. Each
# level is rebuilt to its final layout from the RTL. A patch in eco/<level>/
# would make the level's layout the base of an ECO stage and sign the level
# off by its ECO configuration; eco/release_1.3/ keeps release 1.3's patches
# outside that search, since every level is laid out anew. Each top is laid out
# on the views of the bank that it holds. The hand-off views are built before
# the sign-off runs, which compare the committed views with them. The
# project's own checks follow on every final layout, each run even where one
# before it fails, and the target fails if any of them does.
signoff:
	@echo "signoff: bank layouts from $$(date -u +%T)"
	$(MAKE) --no-print-directory route-bank views-bank $(if $(BANK_PATCHES),eco) route-bank-512 views-bank-512
	@echo "signoff: top layouts from $$(date -u +%T)"
	$(MAKE) --no-print-directory route-top $(if $(TOP_PATCHES),top-eco) handoff route-top-512
	@echo "signoff: bank sign-offs from $$(date -u +%T)"
	$(call signoff_full,$(BANK_CONFIG))
	$(call signoff_full,sf_bank_512)
	@echo "signoff: top sign-offs from $$(date -u +%T)"
	$(call signoff_full,$(TOP_CONFIG))
	$(call signoff_full,sf_top_512)
	@echo "signoff: project checks from $$(date -u +%T)"
	$(MAKE) -k --no-print-directory flat-timing flat-timing-900 clock-figures target-checks spare-checks lef-release-check scan-shift four-state \
	  flat-timing-512 clock-figures-512 target-checks-512 spare-checks-512 scan-shift-512 four-state-512
	@echo "signoff: done at $$(date -u +%T)"

clean:
	rm -rf $(BUILD)/sf_bank $(BUILD)/sf_bank_eco $(BUILD)/base $(BUILD)/sf_top $(BUILD)/sf_top_eco $(BUILD)/bench $(BUILD)/bench512 $(BUILD)/four_state $(BUILD)/signoff $(BUILD)/flat $(BUILD)/clock $(BUILD)/handoff $(BUILD)/equiv_release \
	  $(BUILD)/sf_bank_512 $(BUILD)/sf_top_512 $(BUILD)/bench512 $(BUILD)/four_state_512 $(BUILD)/scan_shift_512 $(BUILD)/flat_512 $(BUILD)/clock_512
