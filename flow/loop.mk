# ============================================================================
# loop.mk : transition and hold loop at the end of every block's flow
# ============================================================================
# Included by flow/Makefile, with LOOP_ROUNDS, LOOP_SDC and FINAL_FROM set.

.PHONY: loop slew-count

# ----------------------------------------------------------------------------
# Transition and hold loop
# ----------------------------------------------------------------------------

# The ECO revision's rounds on the repaired database, each on sign-off's
# extraction of the database before it, with the block's own SDC: LOOP_SDC
# where it is set, otherwise the block's eco_sdc. A round that finds
# nothing to mend keeps its wires.
loop: $(call after,repair)
	@$(STAGE) loop_copy $(BUILD)/loop_0.odb \
	  -- $(BUILD)/7_repair.odb \
	  -- cp $(BUILD)/7_repair.odb $(BUILD)/loop_0.odb
	@for round in $(LOOP_ROUNDS); do \
	  start=loop_$$((round - 1)); \
	  $(STAGE) parasitics_$$start $(BUILD)/spef_$$start/slow_1p08V_125C.spef \
	    -- $(BUILD)/$$start.odb $(CONFIG) $(LIB)/route_parasitics.sh \
	    -- $(LIB)/route_parasitics.sh $$start $(BUILD)/spef_$$start || exit 1; \
	  $(if $(LOOP_SDC),ECO_SDC="$(LOOP_SDC)") ECO_THREADS=8 ECO_START=$(BUILD)/$$start.odb ECO_RESULT=$(BUILD)/loop_$$round.odb \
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
