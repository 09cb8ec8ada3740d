# ============================================================================
# backend.mk : clock tree, routing, finishing and GDS rules of ats_tracer
# ============================================================================

BACKEND_SETTINGS := flow/settings.tcl flow/settings_backend.tcl $(wildcard $(PNR_OPTIONS))

.PHONY: cts route finish gds

cts:    $(BUILD)/cts.odb $(BUILD)/cts.def
route:  $(BUILD)/route.odb $(BUILD)/route.def
finish: $(BUILD)/finish.odb $(BUILD)/finish.def
gds:    $(BUILD)/$(TOP).gds

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(BUILD)/cts.sum:    $(BUILD)/place.sum flow/cts.tcl    $(BACKEND_SETTINGS) $(SDC_FILES) FORCE
$(BUILD)/route.sum:  $(BUILD)/cts.sum   flow/route.tcl  $(BACKEND_SETTINGS) $(SDC_FILES) FORCE
$(BUILD)/finish.sum: $(BUILD)/route.sum flow/finish.tcl $(BACKEND_SETTINGS) $(SDC_FILES) FORCE

$(BUILD)/cts.odb:    $(BUILD)/place.odb
$(BUILD)/route.odb:  $(BUILD)/cts.odb
$(BUILD)/finish.odb: $(BUILD)/route.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
PYTHON_EXE      ?= python3
GDS_MERGE       := scripts/gds_merge.py
GDS_TECHNOLOGY  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS       := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The kit has no layout of either macro, so both stay empty cells in the
# GDS and are checked as black boxes.
GDS_ALLOW_EMPTY ?= fake.*

$(BUILD)/$(TOP).gds: $(BUILD)/finish.def $(GDS_MERGE)
	$(call timed,gds,$(PYTHON_EXE) $(GDS_MERGE) --top $(TOP) --def $< \
	    --technology $(GDS_TECHNOLOGY) $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@)
