# ============================================================================
# backend.mk : clock tree, routing, GDS and hand-off rules of ats_tracer
# ============================================================================

MODES             := live replay shift
MODE_SDC_FILES    := $(sort $(foreach mode,$(MODES),$(call sdc_with_sources,constraints/$(mode).sdc)))
BACKEND_SETTINGS  := $(wildcard $(PNR_OPTIONS))

# Each stage hashes the shared sections of flow/settings_backend.tcl and the
# ones it reads, so that a new setting of a later stage leaves it alone.
backend_settings_of = awk -v wanted="|$(1)|Options of the team's router|Steps shared by the stages|Reports|" \
    '/^\# -+$$/ { if (closing) closing = 0; else opening = 1; next } \
     opening && /^\# / { title = substr($$0, 3); opening = 0; closing = 1; next } \
     title != "" && index(wanted, "|" title "|")' flow/settings_backend.tcl

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS   := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
                   $(HANDOFF)/header_pins.csv \
                   $(foreach mode,$(MODES),$(HANDOFF)/$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)

.PHONY: cts route eco finish gds handoff

cts:     $(BUILD)/cts.odb $(BUILD)/cts.def
route:   $(BUILD)/route.odb $(BUILD)/route.def
eco:     $(BUILD)/eco.odb $(BUILD)/eco.def
finish:  $(BUILD)/finish.odb $(BUILD)/finish.def
gds:     $(BUILD)/$(TOP).gds
handoff: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Every stage after the tree times all three modes, so each reads their SDCs.
$(BUILD)/cts.sum:    $(BUILD)/place.sum flow/cts.tcl    $(BACKEND_SETTINGS) $(MODE_SDC_FILES) FORCE
$(BUILD)/route.sum:  $(BUILD)/cts.sum   flow/route.tcl flow/route_repair.tcl $(BACKEND_SETTINGS) $(MODE_SDC_FILES) FORCE
$(BUILD)/eco.sum:    $(BUILD)/route.sum flow/eco.tcl    $(BACKEND_SETTINGS) $(MODE_SDC_FILES) FORCE
$(BUILD)/finish.sum: $(BUILD)/eco.sum   flow/finish.tcl $(BACKEND_SETTINGS) $(MODE_SDC_FILES) FORCE

$(BUILD)/cts.sum:    SECTIONS := Clock tree|Timing repair
$(BUILD)/route.sum:  SECTIONS := Timing repair|Global route|Detailed route
$(BUILD)/eco.sum:    SECTIONS := ECO on the routed design|Timing repair|Detailed route
$(BUILD)/finish.sum: SECTIONS := Finishing
$(BUILD)/cts.sum $(BUILD)/route.sum $(BUILD)/eco.sum $(BUILD)/finish.sum: \
    MORE_SETTINGS = backend $$($(call backend_settings_of,$(SECTIONS)) | sha256sum)

$(BUILD)/cts.odb:    $(BUILD)/place.odb
$(BUILD)/route.odb:  $(BUILD)/cts.odb
$(BUILD)/eco.odb:    $(BUILD)/route.odb
$(BUILD)/finish.odb: $(BUILD)/eco.odb

$(BUILD)/finish.v $(BUILD)/finish.spef: $(BUILD)/finish.odb
	@test -f $@ && touch $@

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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
$(HANDOFF)/$(TOP).gds: $(BUILD)/$(TOP).gds
$(HANDOFF)/$(TOP).v:   $(BUILD)/finish.v
$(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v:
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner's SPEF is the
# one extraction of the finish stage.
$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/finish.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/header_pins.csv &: $(BUILD)/finish.odb flow/handoff.tcl
	$(call timed,handoff_lef,HANDOFF_VIEW=lef HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff.tcl)

$(HANDOFF)/%.sdc: $(BUILD)/finish.odb $(BUILD)/finish.spef flow/handoff.tcl $(MODE_SDC_FILES)
	$(call timed,handoff_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF) \
	    $(PNR_RUN) flow/handoff.tcl)

# The timing views are read at the top with its own drivers on the ports,
# so their SDC has none. Each corner is written in a session of its own,
# because with several corners loaded a view took the slow corner's delays.
LIBERTY_SDC := $(BUILD)/liberty_sdc

$(LIBERTY_SDC)/environment.sdc: constraints/environment.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(LIBERTY_SDC)/%.sdc: constraints/%.sdc $(LIBERTY_SDC)/environment.sdc
	sed 's:constraints/environment.sdc:$(LIBERTY_SDC)/environment.sdc:' $< > $@

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/finish.odb $(BUILD)/finish.spef flow/handoff.tcl \
                         $(LIBERTY_SDC)/live.sdc
	$(call timed,handoff_$*,HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_SDC=$(LIBERTY_SDC)/live.sdc $(PNR_RUN) flow/handoff.tcl)

# ----------------------------------------------------------------------------
# Bump sites for sign-off
# ----------------------------------------------------------------------------
# The file is committed, and rewritten whenever the grid may have moved.
POWER_SOURCES := signoff/$(TOP).sources.toml

.PHONY: sources
sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(BUILD)/finish.def scripts/power_sources.py
	$(PYTHON_EXE) scripts/power_sources.py $< $@
