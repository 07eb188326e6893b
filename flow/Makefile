# ============================================================================
# flow/Makefile : dill_det implementation stages
# ============================================================================
# Run from the project root: make -f flow/Makefile STAGE

BUILD    ?= build/dill_det
export FLOW_BUILD := $(BUILD)
BLOCK    := flow/dill_det
LIB      := flow/lib
STAGE    := $(LIB)/stage.sh
OPENROAD := openroad -exit -no_init
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := $(wildcard constraints/*.sdc)
COMMON   := $(BLOCK)/setup.tcl $(LIB)/common.tcl $(SDC)

.PHONY: synth floorplan gplace place checks check-floorplan check-floorplan-fault

synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) synth $(BUILD)/1_synth.v \
	  -- design.json $(RTL) $(BLOCK)/setup.tcl $(LIB)/synth.tcl $(LIB)/scan_map.v $(LIB)/abc.script \
	  -- yosys -c $(LIB)/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb \
	  -- $(BUILD)/1_synth.v $(COMMON) $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(LIB)/ties.tcl $(LIB)/pins.tcl $(BLOCK)/floorplan.tcl doc/interface.rst \
	  -- $(OPENROAD) $(LIB)/floorplan.tcl

gplace: floorplan
	@$(STAGE) gplace $(BUILD)/3_gplace.odb \
	  -- $(BUILD)/2_floorplan.odb $(COMMON) $(LIB)/global_place.tcl $(LIB)/scan.tcl $(LIB)/ties.tcl \
	  -- $(OPENROAD) $(LIB)/global_place.tcl

place: gplace
	@$(STAGE) place $(BUILD)/4_place.odb \
	  -- $(BUILD)/3_gplace.odb $(COMMON) $(LIB)/detail_place.tcl \
	  -- $(OPENROAD) $(LIB)/detail_place.tcl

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
