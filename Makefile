# ============================================================================
# Makefile : dill_det tests, implementation and sign-off
# ============================================================================

SIGNOFF := signoff run signoff/dill_det.toml
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: test goals synth floorplan gplace place cts grt route final gds checks check-floorplan check-floorplan-fault \
        signoff-early signoff release check-clocks check-clocks-fault scan-shift scan-shift-fault reset-x reset-x-netlist reset-x-fault \
        rtl-equiv rtl-equiv-fault clock-gates clock-gates-fault own-checks sample-reset sample-reset-fault port-skew

test: sample-reset sample-reset-fault
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	python3 model/test_model.py

# Sample resets in traffic at six phases, on the RTL of the production
# revisions and of the speed grade: the FIFO's write side changes only at
# sample_clk edges, and the words from the third edge after each release
# are taken in order.
sample-reset:
	@tests/sample_reset/run.sh --design design.json
	@tests/sample_reset/run.sh --design design_fast.json

# A copy of the RTL whose sample reset clears the input registers and the
# lost mark asynchronously from the pin must fail. Exit 2 is a run that
# could not be made, which does not count as the expected failure.
sample-reset-fault:
	@status=0; tests/sample_reset/run.sh --fault || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "sample-reset-fault: the asynchronous clear did not fail the check (status $$status)" >&2; exit 1; \
	fi
	@echo "sample-reset-fault: the asynchronous clear fails the check, as it must"

# The outline goal needs a placed database, so the goals are judged with
# the bench on 4_place.
goals: place
	$(SIGNOFF) --only bench,placement,goals -D final=4_place --out build/signoff_goals

synth floorplan gplace place cts grt route final gds checks check-floorplan check-floorplan-fault:
	@$(FLOW) $@

# ----------------------------------------------------------------------------
# Own checks on the final layout, each with a run that must fail
# ----------------------------------------------------------------------------

BUILD := build/dill_det

check-clocks: final
	@for corner in slow fast; do \
	  CHECK_DESIGN=$(BUILD)/8_final.odb CHECK_CORNER=$$corner CHECK_SPEF=$(BUILD)/8_final_$$corner.spef \
	    openroad -exit -no_init flow/check_clocks.tcl >$(BUILD)/reports/check_clocks_$$corner.txt 2>&1 \
	    || { grep -E '^(FAIL|clock|sram)' $(BUILD)/reports/check_clocks_$$corner.txt; exit 1; }; \
	  grep -E '^(clock|sram  advance|sram  input|sram  paths|check_clocks)' $(BUILD)/reports/check_clocks_$$corner.txt; \
	done

# The placed design has no clock tree, so the check must fail on it.
check-clocks-fault: place
	@if CHECK_DESIGN=$(BUILD)/4_place.odb CHECK_CORNER=slow \
	    openroad -exit -no_init flow/check_clocks.tcl >$(BUILD)/check_clocks_fault.log 2>&1; then \
	  echo "check-clocks-fault: the check passed a design without a clock tree" >&2; exit 1; \
	fi
	@grep -m 3 '^FAIL' $(BUILD)/check_clocks_fault.log
	@echo "check-clocks-fault: a design without a clock tree fails, as it must"

scan-shift: final
	@tests/scan_shift/run.sh $(BUILD)/8_final.v

# One flop's scan input is tied low in a copy of the netlist, which cuts
# its chain, so the simulation must fail.
scan-shift-fault: final
	@mkdir -p $(BUILD)/scan_shift
	@python3 tests/scan_shift/cut_chain.py $(BUILD)/8_final.v $(BUILD)/scan_shift/cut_chain.v
	@if tests/scan_shift/run.sh $(BUILD)/scan_shift/cut_chain.v; then \
	  echo "scan-shift-fault: a cut chain passed" >&2; exit 1; \
	fi
	@echo "scan-shift-fault: a cut chain fails, as it must"

reset-x:
	@tests/reset_x/run.sh

reset-x-netlist: final
	@tests/reset_x/run.sh --netlist $(BUILD)/8_final.v

# Without a reset the control outputs stay unknown, so the run must fail.
reset-x-fault:
	@if tests/reset_x/run.sh --fault; then \
	  echo "reset-x-fault: the run without a reset passed" >&2; exit 1; \
	fi
	@echo "reset-x-fault: the run without a reset fails, as it must"

# Unit netlists against their RTL in Yosys, for the four units whose
# registers synthesis merged. Sign-off's rtl check pairs those units only
# with the [[retimed]] table of the configurations; this proof needs none.
rtl-equiv:
	@tests/rtl_equiv/run.sh

# One register input of llr_exchange is tied low, so the proof must fail.
rtl-equiv-fault:
	@if tests/rtl_equiv/run.sh --fault; then \
	  echo "rtl-equiv-fault: the faulty netlist passed" >&2; exit 1; \
	fi
	@echo "rtl-equiv-fault: the faulty netlist fails, as it must"

# Clock-gate idle rules on the RTL, with the gate cells watched from outside
# the testbench.
clock-gates:
	@tests/clock_gates/run.sh

# The extrinsic gate enable of the engines is inverted in reset in a copy of
# engine.sv, as mutant 102 of sign-off's draw does, so a gate rule must break. Exit 2 is a check
# that could not run, which does not count as the expected failure.
clock-gates-fault:
	@status=0; tests/clock_gates/run.sh --fault || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "clock-gates-fault: the inverted gate enable did not break a gate rule (status $$status)" >&2; exit 1; \
	fi
	@echo "clock-gates-fault: the inverted gate enable breaks a gate rule, as it must"

own-checks: reset-x reset-x-netlist reset-x-fault check-floorplan check-floorplan-fault check-clocks check-clocks-fault \
            scan-shift scan-shift-fault rtl-equiv rtl-equiv-fault clock-gates clock-gates-fault

# Clock arrival of the clk registers on port paths on the global route's
# estimate: a report for judging a clock tree before detailed routing.
# Sign-off's port skew item is the check.
port-skew: grt
	@PORT_DESIGN=build/dill_det/6_grt.odb openroad -exit -no_init flow/lib/port_skew.tcl >build/dill_det/reports/port_skew.txt 2>&1 \
	  || { tail -n 5 build/dill_det/reports/port_skew.txt; exit 1; }
	@grep '^port_skew' build/dill_det/reports/port_skew.txt

signoff-early: place
	$(SIGNOFF) --early build/dill_det/4_place.odb

# Release 1.0's two revisions to GDS, both sign-off runs, the own checks
# and the hand-off views, all of which run even when one fails. The base
# revision's sign-off runs beside the ECO and the ECO's sign-off
# (SIGNOFF_JOBS cores each), with its lines in build/signoff_base.log.
SIGNOFF_JOBS ?= 6

signoff-release1: final
	@status=0; \
	( $(SIGNOFF) -j $(SIGNOFF_JOBS) >build/signoff_base.log 2>&1 ) & base=$$!; \
	{ $(MAKE) --no-print-directory eco && signoff run signoff/dill_det_eco.toml -j $(SIGNOFF_JOBS); } || status=1; \
	wait $$base || status=1; \
	echo "--- base revision sign-off (build/signoff_base.log)"; cat build/signoff_base.log; \
	$(MAKE) --no-print-directory -k own-checks eco-checks eco-checks-fault || status=1; \
	$(MAKE) --no-print-directory -k handoff handoff-check handoff-check-fault REVISION="base eco" || status=1; \
	exit $$status

# Everything, one part after the other: about ten hours on this machine's
# 15 cores, from the parts' own times. Each part also runs alone from a
# clean checkout.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-release1 || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	$(MAKE) --no-print-directory signoff-fast || status=1; \
	exit $$status

# Release 1.0's configurations with the release bars (nothing may be
# open), on the databases that make signoff built.
release:
	@status=0; \
	( $(SIGNOFF) --release -j $(SIGNOFF_JOBS) --out build/release/dill_det >build/release_base.log 2>&1 ) & base=$$!; \
	signoff run signoff/dill_det_eco.toml --release -j $(SIGNOFF_JOBS) --out build/release/dill_det_eco || status=1; \
	wait $$base || status=1; \
	echo "--- base revision release run (build/release_base.log)"; cat build/release_base.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------

# The derivative dill_det_compact takes the base's synthesized netlist and
# runs the same stages with its own settings (flow/compact.mk).
COMPACT         := $(MAKE) --no-print-directory -f flow/compact.mk
COMPACT_BUILD   := build/dill_det_compact
COMPACT_SIGNOFF := signoff run signoff/dill_det_compact.toml
COMPACT_ENV     := FLOW_BUILD=$(COMPACT_BUILD) FLOW_BLOCK=flow/dill_det_compact
COMPACT_STAGES  := floorplan gplace place cts grt route repair loop final gds checks check-floorplan check-floorplan-fault congestion \
                   slew-count

.PHONY: compact-synth $(addprefix compact-,$(COMPACT_STAGES)) compact-signoff-early compact-check-clocks-fault \
        compact-hold-share compact-hold-share-fault compact-check-clocks compact-scan-shift compact-scan-shift-fault \
        compact-reset-x-netlist compact-own-checks release-compact signoff-release1 signoff-compact

compact-synth: synth
	@$(COMPACT) synth

$(addprefix compact-,$(COMPACT_STAGES)): compact-synth
	@$(COMPACT) $(@:compact-%=%)

compact-signoff-early: compact-place
	$(COMPACT_SIGNOFF) --early $(COMPACT_BUILD)/4_place.odb

# ----------------------------------------------------------------------------
# Own checks of the production-target blocks, each with a run that must fail
# ----------------------------------------------------------------------------

# The derivative's and the grade's sign-off, release run and checks,
# named signoff-PREFIX, release-PREFIX and PREFIX-CHECK, on the block of
# build folder BUILD, settings folder BLOCK and sign-off command SIGNOFF:
# $(call production_checks,PREFIX,BUILD,BLOCK,SIGNOFF)
define production_checks
# The block to GDS, its sign-off run, its own checks and its hand-off
# views, all of which run even when one fails
signoff-$(1): $(1)-final
	@status=0; \
	$(4) -j $$(SIGNOFF_JOBS) || status=1; \
	$$(MAKE) --no-print-directory -k $(1)-own-checks || status=1; \
	$$(MAKE) --no-print-directory -k handoff handoff-check handoff-check-fault REVISION=$(1) || status=1; \
	exit $$$$status

# The block's configuration with the release bars
release-$(1):
	$(4) --release -j $$(SIGNOFF_JOBS) --out build/release/dill_det_$(1)

# The placed design has no clock tree, so the check must fail on it.
$(1)-check-clocks-fault: $(1)-place
	@if FLOW_BUILD=$(2) FLOW_BLOCK=$(3) CHECK_DESIGN=$(2)/4_place.odb CHECK_CORNER=slow \
	    openroad -exit -no_init flow/check_clocks.tcl >$(2)/check_clocks_fault.log 2>&1; then \
	  echo "$(1)-check-clocks-fault: the check passed a design without a clock tree" >&2; exit 1; \
	fi
	@grep -m 3 '^FAIL' $(2)/check_clocks_fault.log
	@echo "$(1)-check-clocks-fault: a design without a clock tree fails, as it must"

# SRAM advance window and clock arrivals at both corners, on the final
# stage's extraction
$(1)-check-clocks: $(1)-final
	@for corner in slow fast; do \
	  FLOW_BUILD=$(2) FLOW_BLOCK=$(3) CHECK_DESIGN=$(2)/8_final.odb CHECK_CORNER=$$$$corner \
	    CHECK_SPEF=$(2)/8_final_$$$$corner.spef openroad -exit -no_init flow/check_clocks.tcl \
	    >$(2)/reports/check_clocks_$$$$corner.txt 2>&1 \
	    || { grep -E '^(FAIL|clock|sram)' $(2)/reports/check_clocks_$$$$corner.txt; exit 1; }; \
	  grep -E '^(clock|sram  advance|sram  input|sram  paths|check_clocks)' $(2)/reports/check_clocks_$$$$corner.txt; \
	done

$(1)-scan-shift: $(1)-final
	@FLOW_BUILD=$(2) tests/scan_shift/run.sh $(2)/8_final.v

# One flop's scan input is tied low in a copy of the netlist.
$(1)-scan-shift-fault: $(1)-final
	@mkdir -p $(2)/scan_shift
	@python3 tests/scan_shift/cut_chain.py $(2)/8_final.v $(2)/scan_shift/cut_chain.v
	@if FLOW_BUILD=$(2) tests/scan_shift/run.sh $(2)/scan_shift/cut_chain.v; then \
	  echo "$(1)-scan-shift-fault: a cut chain passed" >&2; exit 1; \
	fi
	@echo "$(1)-scan-shift-fault: a cut chain fails, as it must"

$(1)-reset-x-netlist: $(1)-final
	@tests/reset_x/run.sh --netlist $(2)/8_final.v

$(1)-own-checks: $(1)-check-floorplan $(1)-check-floorplan-fault $(1)-check-clocks $(1)-check-clocks-fault \
                    $(1)-scan-shift $(1)-scan-shift-fault $(1)-reset-x-netlist reset-x-fault \
                    $(1)-hold-share $(1)-hold-share-fault

# Hold-buffer share of the final layout, by the ECO revision's own check
$(1)-hold-share: $(1)-final
	@mkdir -p $(2)/hold_check
	@FACTS_DB=$(2)/8_final.odb FACTS_OUT=$(2)/hold_check/final.facts \
	  openroad -exit -no_init flow/lib/eco_facts.tcl >$(2)/hold_check/facts.log 2>&1 \
	  || { tail -n 20 $(2)/hold_check/facts.log; exit 1; }
	@python3 flow/check_eco.py --hold-only $(2)/hold_check/final.facts

# 20,000 delay cells added to a copy of the facts must break the share.
$(1)-hold-share-fault: $(1)-hold-share
	@awk -v count=20000 'BEGIN { FS = OFS = "\t" } { print } \
	  $$$$1 == "inst" && $$$$3 == "sg13g2_dlygate4sd3_1" && !width { width = $$$$9; height = $$$$10 } \
	  END { if (!width) exit 2; for (number = 0; number < count; number++) \
	    print "inst", "fault_hold_" number, "sg13g2_dlygate4sd3_1", "CORE", 0, 0, "R0", "PLACED", width, height }' \
	  $(2)/hold_check/final.facts >$(2)/hold_check/fault.facts \
	  || { echo "$(1)-hold-share-fault: no delay cell in the facts to copy" >&2; exit 1; }
	@if python3 flow/check_eco.py --hold-only $(2)/hold_check/fault.facts >$(2)/hold_check/fault.txt; then \
	  echo "$(1)-hold-share-fault: 20,000 added delay cells passed" >&2; exit 1; \
	fi
	@grep '^FAIL hold:' $(2)/hold_check/fault.txt \
	  || { echo "$(1)-hold-share-fault: the check failed for another reason" >&2; cat $(2)/hold_check/fault.txt; exit 1; }
	@echo "$(1)-hold-share-fault: 20,000 added delay cells break the hold share, as it must"
endef

$(eval $(call production_checks,compact,$(COMPACT_BUILD),flow/dill_det_compact,$(COMPACT_SIGNOFF)))

# ----------------------------------------------------------------------------
# 130 MHz speed grade
# ----------------------------------------------------------------------------

# The grade dill_det_fast has its own design file, synthesis at 7.692 ns
# and settings, in the production revision's die (flow/fast.mk).
FAST         := $(MAKE) --no-print-directory -f flow/fast.mk
FAST_BUILD   := build/dill_det_fast
FAST_SIGNOFF := signoff run signoff/dill_det_fast.toml
FAST_STAGES  := synth floorplan gplace place cts grt route repair loop final gds checks check-floorplan check-floorplan-fault \
                congestion slew-count

.PHONY: $(addprefix fast-,$(FAST_STAGES)) fast-test fast-signoff-early fast-check-clocks-fault fast-check-clocks \
        fast-scan-shift fast-scan-shift-fault fast-reset-x-netlist fast-hold-share fast-hold-share-fault fast-own-checks \
        synth-digest synth-digest-fault signoff-fast release-fast

$(addprefix fast-,$(FAST_STAGES)):
	@$(FAST) $(@:fast-%=%)

# The grade's bench, coverage and mutants on its own RTL
fast-test:
	$(FAST_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_fast_test

fast-signoff-early: fast-place
	$(FAST_SIGNOFF) --early $(FAST_BUILD)/4_place.odb

$(eval $(call production_checks,fast,$(FAST_BUILD),flow/dill_det_fast,$(FAST_SIGNOFF)))

# The production revisions' synthesized netlist (the RTL with the sample
# FIFO's synchronous clear), which the grade's design file and synthesis
# setting must leave as it was
PRODUCTION_SYNTH_MD5 := e28b79829b0a434796d364fb6aea5046

SYNTH_DIGEST_FILE  ?= build/dill_det/1_synth.v

synth-digest: synth
	@digest=$$(md5sum <$(SYNTH_DIGEST_FILE) | cut -d' ' -f1); \
	if [ "$$digest" != "$(PRODUCTION_SYNTH_MD5)" ]; then \
	  echo "synth-digest: $(SYNTH_DIGEST_FILE) has MD5 $$digest, the production revisions' is $(PRODUCTION_SYNTH_MD5)" >&2; exit 1; \
	fi; \
	echo "synth-digest: $(SYNTH_DIGEST_FILE) equals the production revisions' netlist (MD5 $$digest)"

# A copy of the netlist with one cell renamed must fail the comparison.
synth-digest-fault: synth
	@mkdir -p build/synth_digest
	@sed '0,/sg13g2_inv_1 /s//sg13g2_inv_2 /' build/dill_det/1_synth.v >build/synth_digest/changed.v
	@if $(MAKE) --no-print-directory synth-digest SYNTH_DIGEST_FILE=build/synth_digest/changed.v 2>/dev/null; then \
	  echo "synth-digest-fault: a changed netlist passed" >&2; exit 1; \
	fi
	@echo "synth-digest-fault: a changed netlist fails, as it must"

include flow/picture.mk

include flow/handoff.mk

include flow/eco.mk
