# ============================================================================
# eco.mk : release 1.1 change on the routed release 1.0 layout
# ============================================================================

# The Makefile no longer includes this file. The change that it applies is
# part of rtl/ and tb/ now, so it runs only at commit d4c26bb, where rtl/
# holds release 1.0 and the Makefile includes it.

ECO_NAME    := $(TOP)_eco1
ECO         := build/$(ECO_NAME)
ECO_SRC     := $(ECO)/src
ECO_PATCH   := eco/eco1.patch
ECO_CONFIG  := signoff/$(ECO_NAME).toml
ECO_HANDOFF := $(ECO)/handoff

ECO_SOURCES := $(shell git ls-files rtl tb tests design.json 2>/dev/null)
ECO_LIBERTY := $(SYNTH_LIBS)

.PHONY: eco-src eco-synth eco-changes eco-layout eco-gds eco-handoff eco-bench eco-mutants \
        eco-own-checks eco-frozen eco-frozen-check

eco-src:      $(ECO)/src.sum
eco-synth:    $(ECO)/synth.v
eco-changes:  $(ECO)/changes.tcl
eco-layout:   $(ECO)/finish.odb
eco-gds:      $(ECO)/$(TOP).gds
eco-handoff:  $(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(HANDOFF_VIEWS))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The released sources stay as they are. The patch is applied to a copy,
# whose file list and design description name the copy's files.
$(ECO)/src.sum: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call content_stamp,patch)

$(ECO_SRC)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f > $(ECO)/files.f
	$(PYTHON_EXE) scripts/eco_design.py $(ECO_SRC) < $(ECO_SRC)/design.json > $(ECO)/design.json
	touch $@

$(ECO)/files.f $(ECO)/design.json: $(ECO_SRC)/design.json
	@test -f $@ && touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------------
ECO_SYNTH_ENV = $(subst $(BUILD)/,$(ECO)/,$(subst SYNTH_FILE_LIST=$(SYNTH_FILE_LIST),SYNTH_FILE_LIST=$(ECO)/files.f,$(SYNTH_ENV)))

$(ECO)/synth.sum: $(ECO)/src.sum $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call content_stamp,$(ECO_SYNTH_ENV))

$(ECO)/synth.v: $(ECO)/synth.sum $(ECO)/files.f
	$(call timed,eco_synth,$(ECO_SYNTH_ENV) $(SYNTH_RUN))

# ----------------------------------------------------------------------------
# Change list and layout
# ----------------------------------------------------------------------------
$(ECO)/changes.sum: $(BUILD)/finish.sum $(ECO)/synth.sum scripts/eco_netlist.py FORCE
	$(call content_stamp,changes)

$(ECO)/changes.tcl: $(ECO)/changes.sum $(BUILD)/finish.v $(ECO)/synth.v
	$(call timed,eco_changes,$(PYTHON_EXE) scripts/eco_netlist.py --routed $(BUILD)/finish.v \
	    --new $(ECO)/synth.v --liberty $(ECO_LIBERTY) $(SYNTH_MACRO_LIBS) \
	    --hold scan_en=0 --hold scan_mode=0 --prefix eco1 --output $@)

# The frozen-layout exceptions of the sign-off follow from the change list.
# make eco-frozen writes the committed copy, and the sign-off target fails
# while it differs from the one just built.
$(ECO)/frozen.toml: $(ECO)/changes.tcl scripts/eco_frozen.py
	$(PYTHON_EXE) scripts/eco_frozen.py --changes $< --output $@

eco-frozen: $(ECO)/frozen.toml
	cp $< signoff/$(ECO_NAME).frozen.toml

eco-frozen-check: $(ECO)/frozen.toml
	@cmp $< signoff/$(ECO_NAME).frozen.toml || \
	    { echo "signoff/$(ECO_NAME).frozen.toml differs from the change list: make eco-frozen"; exit 1; }

$(ECO)/eco.sum: $(ECO)/changes.sum flow/eco1.tcl $(BACKEND_SETTINGS) $(MODE_SDC_FILES) FORCE
	$(call content_stamp,$(PNR_THREADS) eco1 $$($(call backend_settings_of,ECO on the routed design|Timing repair|Detailed route) | sha256sum))

$(ECO)/eco.odb: $(ECO)/eco.sum $(ECO)/changes.tcl $(BUILD)/finish.odb $(BUILD)/finish.spef
	$(call timed,eco1,BUILD=$(ECO) ECO_START=$(BUILD)/finish.odb ECO_START_SPEF=$(BUILD)/finish.spef \
	    ECO_CHANGES=$(ECO)/changes.tcl $(PNR_RUN) flow/eco1.tcl)

$(ECO)/finish.sum: $(ECO)/eco.sum flow/finish.tcl FORCE
	$(call content_stamp,$(PNR_THREADS) finish $$($(call backend_settings_of,Finishing) | sha256sum))

$(ECO)/finish.odb: $(ECO)/finish.sum $(ECO)/eco.odb
	$(call timed,eco_finish,BUILD=$(ECO) $(PNR_RUN) flow/finish.tcl)

$(ECO)/finish.v $(ECO)/finish.def $(ECO)/finish.spef: $(ECO)/finish.odb
	@test -f $@ && touch $@

$(ECO)/$(TOP).gds: $(ECO)/finish.def $(GDS_MERGE)
	$(call timed,eco_gds,$(PYTHON_EXE) $(GDS_MERGE) --top $(TOP) --def $< \
	    --technology $(GDS_TECHNOLOGY) $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@)

# ----------------------------------------------------------------------------
# Hand-off views of the changed layout
# ----------------------------------------------------------------------------
$(ECO_HANDOFF)/$(TOP).gds: $(ECO)/$(TOP).gds
$(ECO_HANDOFF)/$(TOP).v:   $(ECO)/finish.v
$(ECO_HANDOFF)/$(TOP).gds $(ECO_HANDOFF)/$(TOP).v:
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(TOP)_%.spef: $(ECO)/finish.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(TOP).lef $(ECO_HANDOFF)/header_pins.csv &: $(ECO)/finish.odb flow/handoff.tcl
	$(call timed,eco_handoff_lef,BUILD=$(ECO) HANDOFF_VIEW=lef HANDOFF_DIR=$(ECO_HANDOFF) \
	    $(PNR_RUN) flow/handoff.tcl)

$(ECO_HANDOFF)/%.sdc: $(ECO)/finish.odb $(ECO)/finish.spef flow/handoff.tcl $(MODE_SDC_FILES)
	$(call timed,eco_handoff_$*,BUILD=$(ECO) HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	    HANDOFF_DIR=$(ECO_HANDOFF) $(PNR_RUN) flow/handoff.tcl)

$(ECO_HANDOFF)/$(TOP)_%.lib: $(ECO)/finish.odb $(ECO)/finish.spef flow/handoff.tcl \
                             $(LIBERTY_SDC)/live.sdc
	$(call timed,eco_handoff_$*,BUILD=$(ECO) HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
	    HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SDC=$(LIBERTY_SDC)/live.sdc $(PNR_RUN) flow/handoff.tcl)

# ----------------------------------------------------------------------------
# Function and own checks of the change
# ----------------------------------------------------------------------------
# Coverage of the patched sources is left to the whole sign-off, to keep CI
# near its 20 minutes: it took 2,608 s alone in a local CI run of the
# checks side by side.
eco-bench: $(ECO)/src.sum $(ECO)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

eco-mutants: $(ECO)/src.sum $(ECO)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out build/signoff/eco1_mutants

# The own checks read the changed layout, and the netlist runs take the
# patched bench.
ECO_CHECK_VARS = CHECK_DB=$(ECO)/finish.odb CHECK_NETLIST=$(ECO)/finish.v \
                 CHECK_SPEF=$(ECO)/finish.spef CHECK_SYNTH=$(ECO)/synth.v CHECK_DIR=$(ECO)/checks \
                 BENCH_FILES="$(ECO_SRC)/rtl/ats_pkg.sv $(addprefix $(ECO_SRC)/,$(shell cat tb/bench.f 2>/dev/null))"

eco-own-checks: $(ECO)/finish.odb $(ECO)/finish.v $(ECO)/finish.spef $(ECO)/synth.v
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
