# ============================================================================
# flow.mk : synthesis and layout rules of ats_tracer
# ============================================================================

TOP          ?= ats_tracer
BUILD        ?= build/$(TOP)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

FLOW_SDC        ?= constraints/live.sdc
SYNTH_SDC       ?= $(FLOW_SDC)
SYNTH_SDC_DIR   ?= /opt/signoff
SYNTH_FILE_LIST ?= rtl/files.f

# Constraint files that the flow's SDC sources count as its content too.
sdc_with_sources = $(1) $(shell sed -n 's:^source  *\(constraints/[^ ]*\).*:\1:p' $(1) 2>/dev/null)
SYNTH_SDC_FILES := $(call sdc_with_sources,$(SYNTH_SDC))
FLOW_SDC_FILES  := $(call sdc_with_sources,$(FLOW_SDC))

RTL_FILES := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(SYNTH_FILE_LIST) 2>/dev/null \
                     | tr -s ' \t' '\n\n' | grep -v -e '^[-+]' -e '^$$')

export TOP BUILD PLATFORM_DIR FLOW_SDC

.PHONY: synth floorplan pdn scan gplace stitch place picture readme-picture flow-ci check-floorplan gate FORCE
.DELETE_ON_ERROR:

synth:           $(BUILD)/synth.v
floorplan:       $(BUILD)/floorplan.odb
pdn:             $(BUILD)/pdn.odb
scan:            $(BUILD)/scan_swap.odb
gplace:          $(BUILD)/global_place.odb
stitch:          $(BUILD)/scan_stitch.odb $(BUILD)/stitch.def
place:           $(BUILD)/place.odb
picture:         $(BUILD)/place.png
flow-ci:         stitch gate

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage runs again only on new content.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define timed
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/logs/$(1).time; \
	cat $(BUILD)/logs/$(1).time; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/logs/$(1).log; exit $$status; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
KIT_LIBS     := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS   := $(foreach flavour,RVT LVT SLVT, \
                    $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeregfile_128x64.lib

# Flops without a scan twin and the kit's scan flops stay out of synthesis.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

SYNTH_ENV = SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
            SYNTH_NETLIST=$(BUILD)/synth.v SYNTH_STAGES=$(BUILD)/synth_stages \
            SYNTH_HINTS=$(BUILD)/synth_hints SYNTH_REPORTS=$(BUILD)/reports/synth \
            SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
            SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) $(if $(SYNTH_PARAMETERS),SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)")

$(BUILD)/synth.sum: $(SYNTH_FILE_LIST) $(RTL_FILES) $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call content_stamp,$(SYNTH_ENV))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call timed,synth,$(SYNTH_ENV) $(SYNTH_RUN))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage hashes the shared sections of flow/settings.tcl and its own.
settings_of = awk -v stage="$(1)" \
    '/^\# -+$$/ { if (closing) closing = 0; else opening = 1; next } \
     opening && /^\# / { title = substr($$0, 3); opening = 0; closing = 1; next } \
     title == "Design and folders" || title == "Kit" || title == stage' flow/settings.tcl

$(BUILD)/floorplan.sum:    $(BUILD)/synth.sum        flow/floorplan.tcl    FORCE
$(BUILD)/pdn.sum:          $(BUILD)/floorplan.sum    flow/pdn.tcl          FORCE
$(BUILD)/scan_swap.sum:    $(BUILD)/pdn.sum          flow/scan_swap.tcl    FORCE
$(BUILD)/global_place.sum: $(BUILD)/scan_swap.sum    flow/global_place.tcl $(FLOW_SDC_FILES) FORCE
$(BUILD)/scan_stitch.sum:  $(BUILD)/global_place.sum flow/scan_stitch.tcl  FORCE
$(BUILD)/place.sum:        $(BUILD)/scan_stitch.sum  flow/place.tcl        $(FLOW_SDC_FILES) FORCE

$(BUILD)/floorplan.sum:    SECTION := Floorplan
$(BUILD)/pdn.sum:          SECTION := Power grid
$(BUILD)/scan_swap.sum:    SECTION := Scan
$(BUILD)/global_place.sum: SECTION := Placement
$(BUILD)/scan_stitch.sum:  SECTION := Scan
$(BUILD)/place.sum:        SECTION := Placement

# A stage's stamp must not depend on the goal that reaches it. Without this
# the front stages inherit a later stage's MORE_SETTINGS, so a check of the
# stitched design after routing rebuilt every stage from the floorplan.
$(BUILD)/floorplan.sum $(BUILD)/pdn.sum $(BUILD)/scan_swap.sum $(BUILD)/global_place.sum \
$(BUILD)/scan_stitch.sum $(BUILD)/place.sum: MORE_SETTINGS :=

$(BUILD)/%.sum:
	$(call content_stamp,$(PNR_THREADS) $(FLOW_SDC) settings $$($(call settings_of,$(SECTION)) | sha256sum) $(MORE_SETTINGS))

$(BUILD)/floorplan.odb:    $(BUILD)/synth.v
$(BUILD)/pdn.odb:          $(BUILD)/floorplan.odb
$(BUILD)/scan_swap.odb:    $(BUILD)/pdn.odb
$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb
$(BUILD)/scan_stitch.odb:  $(BUILD)/global_place.odb
$(BUILD)/place.odb:        $(BUILD)/scan_stitch.odb

$(BUILD)/%.odb: $(BUILD)/%.sum
	$(call timed,$*,$(PNR_RUN) flow/$*.tcl)

$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@ && touch $@

# The sign-off command's early check reads the stitched design as DEF.
$(BUILD)/stitch.def: $(BUILD)/scan_stitch.def
	cp $< $@

# ----------------------------------------------------------------------------
# CI gate on the stitched design, once for each mode
# ----------------------------------------------------------------------------
GATE_MODES := live replay shift

gate: $(BUILD)/scan_stitch.odb
	@for mode in $(GATE_MODES); do \
	    FLOW_SDC=constraints/$$mode.sdc $(PNR_RUN) flow/gate.tcl > $(BUILD)/logs/gate_$$mode.log 2>&1; \
	    status=$$?; grep -h "GATE" $(BUILD)/logs/gate_$$mode.log; \
	    test $$status -eq 0 || exit $$status; \
	done

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------
$(BUILD)/place.png: $(BUILD)/place.def flow/picture.tcl
	$(call timed,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl)

# The README's picture is committed as doc/layout.png from this rule. It
# shows the finished placement by kind of cell, with fill dimmed, and no
# routing.
README_PICTURE_DEF ?= $(BUILD)/finish.def
README_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                      $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

readme-picture: $(README_PICTURE_DEF) scripts/layout_picture.py
	$${PYTHON_EXE:-python3} scripts/layout_picture.py --def $(README_PICTURE_DEF) \
	    $(addprefix --lef ,$(README_PICTURE_LEFS)) --output doc/layout.png

CHECK_LAYOUT ?= $(BUILD)/scan_stitch.odb

check-floorplan: $(CHECK_LAYOUT)
	CHECK_LAYOUT=$(CHECK_LAYOUT) $(PNR_RUN) scripts/check_floorplan.tcl
