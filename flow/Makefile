# ============================================================================
# flow/Makefile : dill_det implementation stages
# ============================================================================
# Run from the project root: make -f flow/Makefile STAGE

# A block's settings folder, build folder, sign-off configuration and SDC
# files. The defaults are the base revision's; flow/compact.mk sets the
# derivative's.
SELF     := $(firstword $(MAKEFILE_LIST))
BUILD    ?= build/dill_det
BLOCK    ?= flow/dill_det
CONFIG   ?= signoff/dill_det.toml signoff/dill_det.limits.toml
export FLOW_BUILD := $(BUILD)
export FLOW_BLOCK := $(BLOCK)
export FLOW_SIGNOFF := $(firstword $(CONFIG))
LIB      := flow/lib
STAGE    := $(LIB)/stage.sh
OPENROAD := openroad -exit -no_init
DESIGN   ?= design.json
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC      ?= $(wildcard constraints/*.sdc)
# A block's settings files: the derivative's setup and floorplan read the
# base's (flow/compact.mk).
SETUP    ?= $(BLOCK)/setup.tcl
PLAN     ?= $(BLOCK)/floorplan.tcl
PLACE_FIX := $(wildcard $(BLOCK)/global_place.tcl)
SRAM_PINS := $(wildcard $(BLOCK)/sram_pins.tcl)
# A block's global_route.tcl and the library files it sources
GRT_FIX   := $(if $(wildcard $(BLOCK)/global_route.tcl),$(BLOCK)/global_route.tcl $(LIB)/port_registers.tcl $(LIB)/clock_procs.tcl)
COMMON   := $(SETUP) $(LIB)/common.tcl $(SDC)

.PHONY: synth floorplan gplace place cts grt route repair final gds reports checks check-floorplan check-floorplan-fault congestion

# ALONE=1 runs a stage from the database already built, without checking
# the stages before it.
after = $(if $(ALONE),,$(1))

# With SYNTH_FROM set, the block takes that synthesized netlist as it is
# (the derivative takes the base's, so that both have one netlist).
ifeq ($(SYNTH_FROM),)
synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) synth $(BUILD)/1_synth.v \
	  -- $(DESIGN) $(RTL) $(SETUP) $(LIB)/synth.tcl $(LIB)/scan_map.v $(LIB)/abc.script \
	  -- yosys -c $(LIB)/synth.tcl
else
synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) synth $(BUILD)/1_synth.v \
	  -- $(SYNTH_FROM) \
	  -- cp $(SYNTH_FROM) $(BUILD)/1_synth.v
endif

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb \
	  -- $(BUILD)/1_synth.v $(COMMON) $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(LIB)/ties.tcl $(LIB)/pins.tcl $(PLAN) doc/interface.rst \
	  -- $(OPENROAD) $(LIB)/floorplan.tcl

gplace: floorplan
	@$(STAGE) gplace $(BUILD)/3_gplace.odb \
	  -- $(BUILD)/2_floorplan.odb $(COMMON) $(LIB)/global_place.tcl $(LIB)/scan.tcl $(LIB)/ties.tcl $(PLACE_FIX) \
	  -- $(OPENROAD) $(LIB)/global_place.tcl

place: gplace
	@$(STAGE) place $(BUILD)/4_place.odb \
	  -- $(BUILD)/3_gplace.odb $(COMMON) $(LIB)/detail_place.tcl \
	  -- $(OPENROAD) $(LIB)/detail_place.tcl

cts: $(call after,place)
	@$(STAGE) cts $(BUILD)/5_cts.odb \
	  -- $(BUILD)/4_place.odb $(COMMON) $(LIB)/cts.tcl $(LIB)/scan.tcl $(BLOCK)/clock.tcl $(LIB)/clock_tree.tcl $(LIB)/clock_procs.tcl $(LIB)/gated_lag.tcl $(LIB)/loops.tcl \
	  -- $(OPENROAD) $(LIB)/cts.tcl
	@$(MAKE) --no-print-directory -f $(SELF) reports ALONE=1 REPORT_STAGE=5_cts REPORT_PARASITICS=placement

grt: $(call after,cts)
	@$(STAGE) grt $(BUILD)/6_grt.odb \
	  -- $(BUILD)/5_cts.odb $(COMMON) $(LIB)/global_route.tcl $(LIB)/loops.tcl $(GRT_FIX) \
	  -- $(OPENROAD) $(LIB)/global_route.tcl
	@$(MAKE) --no-print-directory -f $(SELF) reports ALONE=1 REPORT_STAGE=6_grt REPORT_PARASITICS=global_routing

route: $(call after,grt)
	@$(STAGE) route $(BUILD)/7_route.odb \
	  -- $(BUILD)/6_grt.odb $(COMMON) $(LIB)/detail_route.tcl \
	  -- $(OPENROAD) $(LIB)/detail_route.tcl

# Slew, setup and hold repair on the routed wires, read as sign-off
# extracts them: sign-off's parasitics check runs on the routed database
# alone and leaves its SPEF files for the repair session. A second round
# mends what the first left on the wires that it added.
repair: $(call after,route)
	@$(STAGE) parasitics_1 $(BUILD)/route_spef_1/slow_1p08V_125C.spef \
	  -- $(BUILD)/7_route.odb $(CONFIG) $(LIB)/route_parasitics.sh \
	  -- $(LIB)/route_parasitics.sh 7_route $(BUILD)/route_spef_1
	@REPAIR_START=7_route REPAIR_RESULT=7_repair_1 REPAIR_SPEF_DIR=$(BUILD)/route_spef_1 \
	  $(STAGE) repair_1 $(BUILD)/7_repair_1.odb \
	  -- $(BUILD)/7_route.odb $(BUILD)/route_spef_1/slow_1p08V_125C.spef $(COMMON) $(LIB)/scan.tcl $(LIB)/net_wires.tcl $(LIB)/route_repair.tcl $(SRAM_PINS) $(LIB)/loops.tcl \
	  -- $(OPENROAD) $(LIB)/route_repair.tcl
	@$(STAGE) parasitics_2 $(BUILD)/route_spef_2/slow_1p08V_125C.spef \
	  -- $(BUILD)/7_repair_1.odb $(CONFIG) $(LIB)/route_parasitics.sh \
	  -- $(LIB)/route_parasitics.sh 7_repair_1 $(BUILD)/route_spef_2
	@REPAIR_START=7_repair_1 REPAIR_RESULT=7_repair REPAIR_SPEF_DIR=$(BUILD)/route_spef_2 \
	  $(STAGE) repair $(BUILD)/7_repair.odb \
	  -- $(BUILD)/7_repair_1.odb $(BUILD)/route_spef_2/slow_1p08V_125C.spef $(COMMON) $(LIB)/scan.tcl $(LIB)/net_wires.tcl $(LIB)/route_repair.tcl $(SRAM_PINS) $(LIB)/loops.tcl \
	  -- $(OPENROAD) $(LIB)/route_repair.tcl

# The final stage fills the database of FINAL_FROM, which FINAL_AFTER
# builds: every block ends with the loop stage of flow/loop.mk. The base
# revision's rounds read its own functional SDC (LOOP_SDC), those of the
# derivative and the grade their block's eco_sdc.
LOOP_ROUNDS ?= 1 2 3
LOOP_SDC    ?= constraints/dill_det_func.sdc constraints/dill_det_crossings.sdc
FINAL_AFTER ?= loop
FINAL_FROM  ?= loop_$(lastword $(LOOP_ROUNDS))

final: $(call after,$(FINAL_AFTER))
	@FINAL_FROM=$(FINAL_FROM) $(STAGE) final $(BUILD)/8_final.odb \
	  -- $(BUILD)/$(FINAL_FROM).odb $(COMMON) $(LIB)/final.tcl $(LIB)/lone_fill.tcl \
	  -- $(OPENROAD) $(LIB)/final.tcl
	@$(STAGE) gds $(BUILD)/8_final.gds \
	  -- $(BUILD)/8_final.odb $(LIB)/gds.sh \
	  -- $(LIB)/gds.sh
	@$(MAKE) --no-print-directory -f $(SELF) reports ALONE=1 REPORT_STAGE=8_final REPORT_PARASITICS=extracted

gds: final

# Timing of one stage, one session per corner
reports:
	@for corner in slow fast; do \
	  REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner REPORT_PARASITICS=$(REPORT_PARASITICS) \
	    $(STAGE) report_$(REPORT_STAGE)_$$corner $(BUILD)/reports/$(REPORT_STAGE)_$$corner.txt \
	    -- $(BUILD)/$(REPORT_STAGE).odb $(COMMON) $(LIB)/report.tcl \
	    -- $(OPENROAD) $(LIB)/report.tcl || exit 1; \
	  head -n 1 $(BUILD)/reports/$(REPORT_STAGE)_$$corner.txt; \
	done

# Congestion picture and table of a global-routed database, which is only
# read. A congested route is kept as 6_grt_congested with its report.
PYTHON_EXE       ?= python3
CONGESTION_STAGE ?= 6_grt
CONGESTION_OUT   := $(BUILD)/reports/$(CONGESTION_STAGE)_congestion
CONGESTION_RPT   := $(wildcard $(BUILD)/reports/congestion.rpt)

congestion:
	@mkdir -p $(BUILD)/reports
	@MAP_DB=$(BUILD)/$(CONGESTION_STAGE).odb MAP_OUT=$(CONGESTION_OUT).map \
	  $(OPENROAD) $(LIB)/congestion_map.tcl >$(CONGESTION_OUT).log 2>&1 \
	  || { tail -n 5 $(CONGESTION_OUT).log; exit 1; }
	@$(PYTHON_EXE) $(LIB)/congestion_picture.py $(CONGESTION_OUT).map --png $(CONGESTION_OUT).png \
	  --table $(CONGESTION_OUT).txt $(if $(CONGESTION_RPT),--report $(CONGESTION_RPT)) \
	  --title "$(notdir $(BUILD)) $(CONGESTION_STAGE)"
	@rm -f $(CONGESTION_OUT).map
	@sed -n '/^ratio/,/^$$/p' $(CONGESTION_OUT).txt

# Constraints, macros and supplies, in both modes
checks: place
	@for stage in 3_gplace 4_place; do \
	  for mode in func shift; do \
	    CHECK_STAGE=$$stage CHECK_MODE=$$mode $(OPENROAD) $(LIB)/checks.tcl \
	      >$(BUILD)/checks_$${stage}_$$mode.log 2>&1 \
	      || { grep -E '^FAIL|Error' $(BUILD)/checks_$${stage}_$$mode.log; exit 1; }; \
	    tail -n 1 $(BUILD)/checks_$${stage}_$$mode.log; \
	  done; \
	done

check-floorplan: place
	@CHECK_DESIGN=$(BUILD)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check must fail on a copy of the design with a moved pin.
check-floorplan-fault: place
	@flow/check_floorplan_fault.sh

include flow/loop.mk
