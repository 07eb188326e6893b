# ============================================================================
# fast.mk : dill_det_fast implementation stages
# ============================================================================
# Run from the project root: make -f flow/fast.mk STAGE (the top
# Makefile's fast-* targets). The stages are the base's, with the grade's
# design file, settings, SDC, sign-off configuration and build folder, and
# the grade's own synthesis at 7.692 ns.

BUILD       := build/dill_det_fast
BLOCK       := flow/dill_det_fast
DESIGN      := design_fast.json
CONFIG      := signoff/dill_det_fast.toml signoff/dill_det_fast.limits.toml
SDC         := $(wildcard constraints/*.sdc) $(wildcard constraints/fast/*.sdc)
SETUP       := flow/dill_det/setup.tcl $(BLOCK)/setup.tcl
PLAN        := flow/dill_det/floorplan.tcl $(BLOCK)/floorplan.tcl
# The loop's rounds read the block's eco_sdc, not the base's LOOP_SDC.
LOOP_SDC    :=

include flow/Makefile
