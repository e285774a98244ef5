# Centaury-SF build. The tool commands are in tools/flow.mk; outputs go to build/.

include tools/flow.mk

.PHONY: synth-bank synth-top place-bank place-top place-repair-bank place-repair-top views-placed-bank pictures routed-pictures \
        route-bank route-top views-bank handoff update-views flat-timing target-checks bench four-state scan-shift equiv-bank early model ci signoff clean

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

# flow, to the final layout, and the bank's views for the top
route-bank: $(BUILD)/sf_bank/final.def
route-top: $(BUILD)/sf_top/final.def
views-bank: $(BUILD)/sf_bank/views/sf_bank.lef

# hand-off views of both final levels (GDS, LEF, Liberty, netlist, SPEF, SDC
# and pin list); update-views copies the LEF, Liberty, SDC and pin lists into
# views/ to be committed
handoff: $(BUILD)/handoff/manifest.txt

# flat timing across both levels, and the targets that sign-off does not
# measure, on both final layouts
flat-timing: $(BUILD)/flat/summary.txt
target-checks: $(BUILD)/sf_bank/final.def $(BUILD)/sf_top/final.def
	$(call final_check,sf_bank)
	$(call final_check,sf_top)

# simulation
bench: $(BUILD)/bench/summary.txt
four-state: $(BUILD)/four_state/x.log
scan-shift: $(BUILD)/scan_shift/shift.log

# equivalence
equiv-bank: $(BUILD)/sf_bank/equiv/pass

# sign-off before routing, on the placed bank and the synthesized top
early: $(BUILD)/sf_bank/placed.def $(BUILD)/sf_top/synth.v
	$(call signoff_early,sf_bank,$(BUILD)/sf_bank/placed.def)
	$(call signoff_early,sf_top,$(BUILD)/sf_top/synth.v)

# protocol models, outside CI
model:
	$(model_run)

# what CI runs on every landing
CI_STEPS := bench-signoff place-bank equiv-bank early floorplan-check
.PHONY: bench-signoff floorplan-check
bench-signoff:
	$(call signoff_only,sf_top,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
floorplan-check: $(BUILD)/sf_bank/placed.def
	$(call floorplan_check,sf_bank)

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

# Full sign-off, bank first. Each level is rebuilt to its final layout and its
# hand-off views before its run, since sign-off compares the committed views
# with them; the top's run reads the bank's views. The project's own checks
# follow on both final layouts.
signoff: route-bank views-bank
	$(MAKE) --no-print-directory $(BUILD)/sf_bank/handoff/views.done
	$(call signoff_full,sf_bank)
	$(MAKE) --no-print-directory route-top handoff
	$(call signoff_full,sf_top)
	$(MAKE) --no-print-directory flat-timing target-checks scan-shift four-state

clean:
	rm -rf $(BUILD)/sf_bank $(BUILD)/sf_top $(BUILD)/bench $(BUILD)/four_state $(BUILD)/signoff $(BUILD)/flat $(BUILD)/handoff
