# Centaury-SF build. The tool commands are in tools/flow.mk; outputs go to build/.

include tools/flow.mk

.PHONY: synth-bank synth-top place-bank place-top route-bank route-top views-bank bench four-state equiv-bank \
        early model ci signoff clean

# synthesis
synth-bank: build/sf_bank/synth.v
synth-top: build/sf_top/synth.v

# flow, through global placement
place-bank: build/sf_bank/placed.def
place-top: build/sf_bank/views/sf_bank.lef build/sf_top/placed.def

# flow, to the final layout, and the bank's views for the top
route-bank: build/sf_bank/final.def
route-top: build/sf_top/final.def
views-bank: build/sf_bank/views/sf_bank.lef

# simulation
bench: build/bench/summary.txt
four-state: build/four_state/x.log

# equivalence
equiv-bank: build/sf_bank/equiv/pass

# sign-off before routing, on the placed bank and the synthesized top
early: build/sf_bank/placed.def build/sf_top/synth.v
	$(call signoff_early,sf_bank,build/sf_bank/placed.def)
	$(call signoff_early,sf_top,build/sf_top/synth.v)

# protocol models, outside CI
model:
	$(model_run)

# what CI runs on every landing
CI_STEPS := bench-signoff place-bank equiv-bank early floorplan-check
.PHONY: bench-signoff floorplan-check
bench-signoff:
	$(call signoff_only,sf_top,lock$(comma)design$(comma)bench)
floorplan-check: build/sf_bank/placed.def
	$(call floorplan_check,sf_bank)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	mkdir -p build/ci; \
	echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	test $$failed -eq 0

# Full sign-off, bank first. Each level is rebuilt to its final layout before
# its run; the top's run reads the bank's views.
signoff: route-bank views-bank
	$(call signoff_full,sf_bank)
	$(MAKE) --no-print-directory route-top
	$(call signoff_full,sf_top)

clean:
	rm -rf build/sf_bank build/sf_top build/bench build/four_state build/signoff
