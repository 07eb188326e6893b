# ============================================================================
# eco.mk : hold and transition ECO on the signed-off routed database
# ============================================================================
# Run from the project root. The ECO works on a copy of ECO_BASE's final
# database and writes only to ECO_BUILD.

ECO_BASE     ?= build/dill_det
ECO_BUILD    ?= build/dill_det_eco
ECO_THREADS  ?= 4
ECO_STAGE    := flow/lib/stage.sh
ECO_OPENROAD := openroad -exit -no_init
ECO_CONFIG   := signoff/dill_det_eco.toml signoff/dill_det.limits.toml
ECO_SDC      := constraints/eco/dill_det_func.sdc constraints/eco/dill_det_shift.sdc \
                constraints/dill_det_func.sdc constraints/dill_det_shift.sdc constraints/dill_det_crossings.sdc
ECO_ROUND    := flow/dill_det/setup.tcl flow/lib/common.tcl flow/lib/net_wires.tcl flow/lib/eco_round.tcl flow/dill_det/eco.tcl flow/lib/loops.tcl $(ECO_SDC)
ECO_ENV      := ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO_BUILD) ECO_THREADS=$(ECO_THREADS)
ECO_CORNERS  := slow:slow_1p08V_125C fast:fast_1p32V_m40C
ECO_ROUNDS   := 1 2 3

# On the base revision's own folder the base flow runs first.
ECO_AFTER ?= $(if $(filter build/dill_det,$(ECO_BASE)),final)

.PHONY: eco eco-reports eco-checks eco-checks-fault

# ----------------------------------------------------------------------------
# ECO stage, fill and GDS
# ----------------------------------------------------------------------------

# Up to three rounds, each on sign-off's extraction of the database before
# it. A later round mends what the one before left on the wires that it
# added, and keeps the wires when it finds nothing to mend.
eco: $(ECO_AFTER)
	@mkdir -p $(ECO_BUILD)/reports
	@$(ECO_STAGE) eco_copy $(ECO_BUILD)/eco_0.odb \
	  -- $(ECO_BASE)/8_final.odb \
	  -- cp $(ECO_BASE)/8_final.odb $(ECO_BUILD)/eco_0.odb
	@for round in $(ECO_ROUNDS); do \
	  start=eco_$$((round - 1)); \
	  $(ECO_ENV) $(ECO_STAGE) parasitics_$$start $(ECO_BUILD)/spef_$$start/slow_1p08V_125C.spef \
	    -- $(ECO_BUILD)/$$start.odb $(ECO_CONFIG) flow/lib/eco_parasitics.sh \
	    -- flow/lib/eco_parasitics.sh $$start $(ECO_BUILD)/spef_$$start || exit 1; \
	  $(ECO_ENV) ECO_START=$(ECO_BUILD)/$$start.odb ECO_RESULT=$(ECO_BUILD)/eco_$$round.odb \
	    ECO_SPEF_DIR=$(ECO_BUILD)/spef_$$start \
	    $(ECO_STAGE) eco_$$round $(ECO_BUILD)/eco_$$round.odb \
	    -- $(ECO_BUILD)/$$start.odb $(ECO_BUILD)/spef_$$start/slow_1p08V_125C.spef $(ECO_ROUND) \
	    -- $(ECO_OPENROAD) flow/lib/eco_round.tcl || exit 1; \
	done
	@$(ECO_ENV) ECO_START=$(ECO_BUILD)/eco_$(lastword $(ECO_ROUNDS)).odb FLOW_BUILD=$(ECO_BUILD) \
	  $(ECO_STAGE) eco_final $(ECO_BUILD)/8_final.odb \
	  -- $(ECO_BUILD)/eco_$(lastword $(ECO_ROUNDS)).odb flow/dill_det/setup.tcl flow/lib/common.tcl flow/lib/eco_final.tcl flow/lib/lone_fill.tcl \
	  -- $(ECO_OPENROAD) flow/lib/eco_final.tcl
	@FLOW_BUILD=$(ECO_BUILD) $(ECO_STAGE) eco_gds $(ECO_BUILD)/8_final.gds \
	  -- $(ECO_BUILD)/8_final.odb flow/lib/gds.sh \
	  -- flow/lib/gds.sh
	@grep -h '^eco: \(start\|edited\|.*cells added\|.*nets routed\)' $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/eco_$(round).log)

# Timing, slew and the loops' slack of the base and the ECO, on sign-off's
# extraction of each, at both corners and in both modes
eco-reports: eco
	@$(ECO_ENV) $(ECO_STAGE) parasitics_8_final $(ECO_BUILD)/spef_8_final/slow_1p08V_125C.spef \
	  -- $(ECO_BUILD)/8_final.odb $(ECO_CONFIG) flow/lib/eco_parasitics.sh \
	  -- flow/lib/eco_parasitics.sh 8_final $(ECO_BUILD)/spef_8_final
	@for database in eco_0:spef_eco_0 8_final:spef_8_final; do \
	  for mode in func shift; do \
	    for corner in $(ECO_CORNERS); do \
	      $(ECO_ENV) ECO_REPORT_DB=$(ECO_BUILD)/$${database%%:*}.odb ECO_REPORT_MODE=$$mode \
	        ECO_REPORT_CORNER=$${corner%%:*} ECO_REPORT_SPEF=$(ECO_BUILD)/$${database#*:}/$${corner#*:}.spef \
	        ECO_REPORT_OUT=$(ECO_BUILD)/reports/$${database%%:*}_$${mode}_$${corner%%:*}.txt \
	        $(ECO_STAGE) report_$${database%%:*}_$${mode}_$${corner%%:*} \
	          $(ECO_BUILD)/reports/$${database%%:*}_$${mode}_$${corner%%:*}.txt \
	          -- $(ECO_BUILD)/$${database%%:*}.odb $(ECO_BUILD)/$${database#*:}/$${corner#*:}.spef \
	             $(ECO_SDC) flow/lib/common.tcl flow/lib/eco_report.tcl \
	          -- $(ECO_OPENROAD) flow/lib/eco_report.tcl || exit 1; \
	      grep -h '^eco_report' $(ECO_BUILD)/reports/$${database%%:*}_$${mode}_$${corner%%:*}.txt; \
	    done; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Own checks: touched cells, hold-buffer share, macros and grid wires
# ----------------------------------------------------------------------------

eco-checks: eco
	@$(ECO_ENV) flow/check_eco.sh $(ECO_BASE)/8_final.odb $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/eco_checks

# A copy of the ECO database with a moved macro, an extra grid wire on
# Metal1 and on Metal5, 4,000 resized cells and 12,000 added delay cells
# must fail every one of the checks.
eco-checks-fault: eco
	@$(ECO_ENV) flow/check_eco_fault.sh
