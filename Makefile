# ============================================================================
# Makefile : dill_det tests, implementation and sign-off
# ============================================================================

SIGNOFF := signoff run signoff/dill_det.toml
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: test synth floorplan gplace place checks check-floorplan check-floorplan-fault signoff-early signoff

test:
	$(SIGNOFF) --only lock,design,bench,mutants
	python3 model/test_model.py

synth floorplan gplace place checks check-floorplan check-floorplan-fault:
	@$(FLOW) $@

signoff-early: place
	$(SIGNOFF) --early build/dill_det/4_place.odb

signoff:
	$(SIGNOFF)
