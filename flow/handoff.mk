# ============================================================================
# handoff.mk : hand-off views of the revisions and the derivative
# ============================================================================
# Run from the project root: make handoff [REVISION=base|eco|compact|fast]

REVISION        ?= base eco compact fast
HANDOFF_OUT     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_THREADS ?= 4
export HANDOFF_THREADS

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Each revision's final database, its GDS beside it, the sign-off
# configuration that extracts it and names its modes, and the [vars] that
# point that configuration at the database. A SPEF folder of an earlier
# sign-off run of the same database may stand in for the extraction.
HANDOFF_BASE_DIR     ?= build/dill_det
HANDOFF_BASE_FINAL   ?= 8_final
HANDOFF_BASE_SIGNOFF ?= signoff/dill_det.toml
HANDOFF_BASE_VARS    ?= final=$(HANDOFF_BASE_FINAL)
HANDOFF_BASE_SPEF    ?=

HANDOFF_ECO_DIR      ?= build/dill_det_eco
HANDOFF_ECO_FINAL    ?= 8_final
HANDOFF_ECO_SIGNOFF  ?= signoff/dill_det_eco.toml
HANDOFF_ECO_VARS     ?= build=$(HANDOFF_ECO_DIR) final=$(HANDOFF_ECO_FINAL)
HANDOFF_ECO_SPEF     ?=

HANDOFF_COMPACT_DIR     ?= build/dill_det_compact
HANDOFF_COMPACT_FINAL   ?= 8_final
HANDOFF_COMPACT_SIGNOFF ?= signoff/dill_det_compact.toml
HANDOFF_COMPACT_VARS    ?= final=$(HANDOFF_COMPACT_FINAL)
HANDOFF_COMPACT_SPEF    ?=

HANDOFF_FAST_DIR     ?= build/dill_det_fast
HANDOFF_FAST_FINAL   ?= 8_final
HANDOFF_FAST_SIGNOFF ?= signoff/dill_det_fast.toml
HANDOFF_FAST_VARS    ?= final=$(HANDOFF_FAST_FINAL)
HANDOFF_FAST_SPEF    ?=

.PHONY: handoff handoff-base handoff-eco handoff-compact handoff-fast handoff-check handoff-check-fault

handoff: $(addprefix handoff-,$(REVISION))

handoff-base:
	@flow/lib/handoff_views.sh base $(HANDOFF_BASE_DIR)/$(HANDOFF_BASE_FINAL).odb $(HANDOFF_BASE_SIGNOFF) \
	  "$(HANDOFF_BASE_VARS)" "$(HANDOFF_BASE_SPEF)" $(HANDOFF_OUT)/base $(HANDOFF_WORK)/base
	@tests/handoff/check_ports.py $(HANDOFF_OUT)/base

handoff-eco:
	@if [ ! -e $(HANDOFF_ECO_DIR)/$(HANDOFF_ECO_FINAL).odb ]; then \
	  echo "handoff-eco: no ECO database $(HANDOFF_ECO_DIR)/$(HANDOFF_ECO_FINAL).odb; run the ECO first" >&2; exit 1; \
	fi
	@flow/lib/handoff_views.sh eco $(HANDOFF_ECO_DIR)/$(HANDOFF_ECO_FINAL).odb $(HANDOFF_ECO_SIGNOFF) \
	  "$(HANDOFF_ECO_VARS)" "$(HANDOFF_ECO_SPEF)" $(HANDOFF_OUT)/eco $(HANDOFF_WORK)/eco
	@tests/handoff/check_ports.py $(HANDOFF_OUT)/eco

handoff-compact:
	@if [ ! -e $(HANDOFF_COMPACT_DIR)/$(HANDOFF_COMPACT_FINAL).odb ]; then \
	  echo "handoff-compact: no database $(HANDOFF_COMPACT_DIR)/$(HANDOFF_COMPACT_FINAL).odb; run make compact-final first" >&2; exit 1; \
	fi
	@flow/lib/handoff_views.sh compact $(HANDOFF_COMPACT_DIR)/$(HANDOFF_COMPACT_FINAL).odb $(HANDOFF_COMPACT_SIGNOFF) \
	  "$(HANDOFF_COMPACT_VARS)" "$(HANDOFF_COMPACT_SPEF)" $(HANDOFF_OUT)/compact $(HANDOFF_WORK)/compact
	@tests/handoff/check_ports.py $(HANDOFF_OUT)/compact

handoff-fast:
	@if [ ! -e $(HANDOFF_FAST_DIR)/$(HANDOFF_FAST_FINAL).odb ]; then \
	  echo "handoff-fast: no database $(HANDOFF_FAST_DIR)/$(HANDOFF_FAST_FINAL).odb; run make fast-final first" >&2; exit 1; \
	fi
	@flow/lib/handoff_views.sh fast $(HANDOFF_FAST_DIR)/$(HANDOFF_FAST_FINAL).odb $(HANDOFF_FAST_SIGNOFF) \
	  "$(HANDOFF_FAST_VARS)" "$(HANDOFF_FAST_SPEF)" $(HANDOFF_OUT)/fast $(HANDOFF_WORK)/fast
	@tests/handoff/check_ports.py $(HANDOFF_OUT)/fast

# ----------------------------------------------------------------------------
# Port check of views already written, and its run that must fail
# ----------------------------------------------------------------------------

handoff-check:
	@for revision in $(REVISION); do \
	  tests/handoff/check_ports.py $(HANDOFF_OUT)/$$revision || exit 1; \
	done

# Copies of the first revision's views with one port renamed, flipped,
# moved or given the wrong corner must each fail the check.
handoff-check-fault:
	@tests/handoff/fault.sh $(HANDOFF_OUT)/$(firstword $(REVISION)) $(HANDOFF_WORK)/fault
