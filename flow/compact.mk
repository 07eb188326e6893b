# ============================================================================
# compact.mk : dill_det_compact implementation stages
# ============================================================================
# Run from the project root: make -f flow/compact.mk STAGE, once the base
# revision's synthesis has run (the top Makefile's compact-* targets see to
# that). The stages are the base's, with the derivative's settings, SDC,
# sign-off configuration and build folder.

BUILD       := build/dill_det_compact
BLOCK       := flow/dill_det_compact
CONFIG      := signoff/dill_det_compact.toml signoff/dill_det_compact.limits.toml
SDC         := $(wildcard constraints/*.sdc) $(wildcard constraints/compact/*.sdc)
SETUP       := flow/dill_det/setup.tcl $(BLOCK)/setup.tcl
PLAN        := flow/dill_det/floorplan.tcl $(BLOCK)/floorplan.tcl
SYNTH_FROM  := build/dill_det/1_synth.v
LOOP_ROUNDS := 1 2 3
FINAL_AFTER := loop
FINAL_FROM  := loop_$(lastword $(LOOP_ROUNDS))

include flow/Makefile

.PHONY: loop slew-count

# ----------------------------------------------------------------------------
# Transition and hold loop
# ----------------------------------------------------------------------------

# The ECO revision's rounds on the repaired database, each on sign-off's
# extraction of the database before it, with the derivative's SDC. A round
# that finds nothing to mend keeps its wires.
loop: $(call after,repair)
	@$(STAGE) loop_copy $(BUILD)/loop_0.odb \
	  -- $(BUILD)/7_repair.odb \
	  -- cp $(BUILD)/7_repair.odb $(BUILD)/loop_0.odb
	@for round in $(LOOP_ROUNDS); do \
	  start=loop_$$((round - 1)); \
	  $(STAGE) parasitics_$$start $(BUILD)/spef_$$start/slow_1p08V_125C.spef \
	    -- $(BUILD)/$$start.odb $(CONFIG) $(LIB)/route_parasitics.sh \
	    -- $(LIB)/route_parasitics.sh $$start $(BUILD)/spef_$$start || exit 1; \
	  ECO_THREADS=8 ECO_START=$(BUILD)/$$start.odb ECO_RESULT=$(BUILD)/loop_$$round.odb \
	    ECO_SPEF_DIR=$(BUILD)/spef_$$start \
	    $(STAGE) loop_$$round $(BUILD)/loop_$$round.odb \
	    -- $(BUILD)/$$start.odb $(BUILD)/spef_$$start/slow_1p08V_125C.spef $(COMMON) \
	       $(LIB)/net_wires.tcl $(LIB)/eco_round.tcl flow/dill_det/eco.tcl $(LIB)/loops.tcl \
	    -- $(OPENROAD) $(LIB)/eco_round.tcl || exit 1; \
	done
	@$(STAGE) parasitics_$(FINAL_FROM) $(BUILD)/spef_$(FINAL_FROM)/slow_1p08V_125C.spef \
	  -- $(BUILD)/$(FINAL_FROM).odb $(CONFIG) $(LIB)/route_parasitics.sh \
	  -- $(LIB)/route_parasitics.sh $(FINAL_FROM) $(BUILD)/spef_$(FINAL_FROM)
	@grep -h '^eco: \(start\|edited\|.*cells added\|.*nets routed\)' $(foreach round,$(LOOP_ROUNDS),$(BUILD)/loop_$(round).log)
	@$(MAKE) --no-print-directory -f $(SELF) slew-count

# Core pins over 0.8 to 1.2 ns on sign-off's extraction, before the loop
# and after it
slew-count:
	@for stage in loop_0 $(FINAL_FROM); do \
	  COUNT_DESIGN=$(BUILD)/$$stage.odb COUNT_SPEF=$(BUILD)/spef_$$stage/slow_1p08V_125C.spef \
	    $(OPENROAD) $(LIB)/slew_count.tcl >$(BUILD)/reports/slew_count_$$stage.log 2>&1 \
	    || { tail -n 5 $(BUILD)/reports/slew_count_$$stage.log; exit 1; }; \
	  grep '^slew_count' $(BUILD)/reports/slew_count_$$stage.log || exit 1; \
	done
