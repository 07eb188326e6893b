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
# The loop's rounds read the block's eco_sdc, not the base's LOOP_SDC.
LOOP_SDC    :=

include flow/Makefile
