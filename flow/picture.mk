# ============================================================================
# picture.mk : placement picture coloured by unit
# ============================================================================

UNIT_DATABASE ?= build/dill_det/4_place.odb
UNIT_PICTURE  ?= build/dill_det/reports/place_units.png
PYTHON_EXE    ?= python3

# The title names the database by its path in the project, also when it
# lies in another checkout's build folder.
UNIT_TITLE    = $(if $(findstring /build/,$(UNIT_DATABASE)),build/$(lastword $(subst /build/, ,$(UNIT_DATABASE))),$(UNIT_DATABASE))
UNIT_TABLE    := $(UNIT_PICTURE:.png=.txt)
UNIT_DEF      := $(UNIT_PICTURE:.png=.def)
UNIT_LEFS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach master,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

.PHONY: unit-picture

unit-picture: $(UNIT_PICTURE)

# The picture reads the database only, so it never starts a flow stage.
$(UNIT_PICTURE): $(UNIT_DATABASE) flow/lib/unit_picture.py flow/lib/picture_frame.py flow/lib/write_def.tcl
	@mkdir -p $(dir $@)
	@DEF_FROM=$(UNIT_DATABASE) DEF_TO=$(UNIT_DEF) openroad -exit -no_init flow/lib/write_def.tcl >$(UNIT_DEF).log 2>&1 \
	  || { tail -n 20 $(UNIT_DEF).log; exit 1; }
	@$(PYTHON_EXE) flow/lib/unit_picture.py --def $(UNIT_DEF) --lef $(UNIT_LEFS) \
	  --png $@ --table $(UNIT_TABLE) --title $(UNIT_TITLE)
	@rm -f $(UNIT_DEF) $(UNIT_DEF).log
	@echo "unit-picture: $@ and $(UNIT_TABLE) from $(UNIT_DATABASE)"
