# ============================================================================
# checks.mk : the project's own checks beside the sign-off
# ============================================================================

CHECK_STAGE   ?= finish
CHECK_DB      ?= $(BUILD)/$(CHECK_STAGE).odb
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE).v
CHECK_SPEF    ?= $(if $(filter finish,$(CHECK_STAGE)),$(BUILD)/finish.spef)
CHECK_SYNTH   ?= $(BUILD)/synth.v
CHECK_DIR     ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600

# Tighter clock limits (ps) show the clock checks failing; wider ones fail too.
CLOCK_SKEW_LIMIT      ?= 80.0
CLOCK_INSERTION_LIMIT ?= 350.0
PYTHON_EXE    ?= python3

OWN_CHECK_NAMES := clock_trees_live clock_trees_replay slvt_share outline idle_power \
                   clock_switch reset_unknowns scan_shift
OWN_CHECKS      := $(addprefix check-,$(subst _,-,$(OWN_CHECK_NAMES)))

CELL_MODELS   := $(CHECK_DIR)/cell_models.v
MACRO_MODELS  := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
BENCH_FILES   := rtl/ats_pkg.sv $(shell cat tb/bench.f 2>/dev/null)

export CHECK_DB CHECK_SPEF CHECK_SYNTH

.PHONY: own-checks $(OWN_CHECKS)

# Each stage writes its netlist and the finish stage its SPEF beside the
# database.
$(BUILD)/%.v: $(BUILD)/%.odb
	@test -f $@ && touch $@

$(BUILD)/%.spef: $(BUILD)/%.odb
	@test -f $@ && touch $@

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# Each log must end in the check's verdict. A time-out, a crash or any
# other end fails, whatever the exit status.
define own_check
	@mkdir -p $(CHECK_DIR)
	@echo "check $(1)"
	@timeout $(CHECK_TIMEOUT) $(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	last=$$(tail -n 1 $(CHECK_DIR)/$(1).log); \
	case "$$last" in \
	    "PASS $(1) "*|"FAIL $(1) "*) ;; \
	    *) echo "FAIL $(1) no verdict, exit $$status" >> $(CHECK_DIR)/$(1).log; status=1 ;; \
	esac; \
	tail -n 30 $(CHECK_DIR)/$(1).log; \
	case "$$last" in "PASS $(1) "*) exit $$status ;; *) exit 1 ;; esac
endef

# Every check runs. The run fails on a failing check that signoff/pending
# does not list by its name.
own-checks:
	@rm -f $(CHECK_DIR)/summary.txt; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check; done; \
	status=0; \
	for name in $(OWN_CHECK_NAMES); do \
	    tail -n 1 $(CHECK_DIR)/$$name.log >> $(CHECK_DIR)/summary.txt; \
	    if ! tail -n 1 $(CHECK_DIR)/$$name.log | grep -q "^PASS $$name "; then \
	        grep -q "^$$name " signoff/pending 2>/dev/null || status=1; \
	    fi; \
	done; \
	cat $(CHECK_DIR)/summary.txt; exit $$status

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
check-clock-trees-live check-clock-trees-replay: check-clock-trees-%: $(CHECK_DB) $(CHECK_SPEF)
	$(call own_check,clock_trees_$*,env CHECK_MODE=$* CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) $(PNR_RUN) scripts/clock_trees.tcl)

check-slvt-share: $(CHECK_DB)
	$(call own_check,slvt_share,$(PNR_RUN) scripts/slvt_share.tcl)

check-outline: $(CHECK_DB) $(CHECK_SYNTH)
	$(call own_check,outline,$(PNR_RUN) scripts/outline.tcl)

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

check-idle-power: $(CHECK_DB) $(CHECK_SPEF) $(CHECK_NETLIST) $(CELL_MODELS)
	$(call own_check,idle_power,$(PYTHON_EXE) scripts/idle_power.py --simulator "$(CHECK_SIM)" \
	    --layout-tool "$(PNR_RUN)" --netlist $(CHECK_NETLIST) --folder $(CHECK_DIR)/idle_power \
	    $(addprefix --file ,$(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES)))

# The clock switch runs once for each corner, with the routed delays of that
# corner and the triple value that is the corner's extreme.
SDF_CORNERS := SS:max FF:min
SDF_DIR     := $(CHECK_DIR)/sdf
SDF_FILES   := $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(CHECK_STAGE)_$(firstword $(subst :, ,$(corner))).sdf)

# A corner whose SDF cannot be written, a missing database or SPEF among
# the causes, leaves a failing verdict in the check's log, so that no earlier
# verdict stands.
$(SDF_DIR)/$(CHECK_STAGE)_%.sdf: $(wildcard $(CHECK_DB) $(CHECK_SPEF)) flow/sdf.tcl
	@mkdir -p $(@D) $(CHECK_DIR)
	@echo "sdf $*"
	@env SDF_CORNER=$* SDF_LAYOUT=$(CHECK_DB) SDF_SPEF=$(CHECK_SPEF) SDF_FILE=$@ \
	    $(PNR_RUN) flow/sdf.tcl > $(SDF_DIR)/$(CHECK_STAGE)_$*.log 2>&1 && test -s $@ || \
	    { rm -f $@; tail -n 20 $(SDF_DIR)/$(CHECK_STAGE)_$*.log; \
	      echo "FAIL clock_switch no SDF of corner $*" > $(CHECK_DIR)/clock_switch.log; exit 1; }

check-clock-switch: $(CHECK_NETLIST) $(CELL_MODELS) $(SDF_FILES)
	$(call own_check,clock_switch,$(PYTHON_EXE) scripts/clock_switch.py --simulator "$(CHECK_SIM)" \
	    --netlist $(CHECK_NETLIST) --cells $(CELL_MODELS) --bench tests/clk_switch/clk_switch_tb.sv \
	    $(foreach corner,$(SDF_CORNERS),--sdf $(corner)=$(SDF_DIR)/$(CHECK_STAGE)_$(firstword $(subst :, ,$(corner))).sdf) \
	    --folder $(CHECK_DIR)/clock_switch)

check-reset-unknowns: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call own_check,reset_unknowns,$(PYTHON_EXE) scripts/netlist_bench.py --name reset_unknowns \
	    --simulator "$(CHECK_SIM)" --top reset_unknowns_tb --run "" --run "+replay" \
	    $(addprefix --file ,scripts/reset_unknowns_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS)) \
	    --folder $(CHECK_DIR)/reset_unknowns)

check-scan-shift: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call own_check,scan_shift,$(PYTHON_EXE) scripts/netlist_bench.py --name scan_shift \
	    --simulator "$(CHECK_SIM)" --top scan_shift_tb \
	    --count 'flops=SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+' --netlist $(CHECK_NETLIST) \
	    $(addprefix --file ,scripts/scan_shift_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS)) \
	    --folder $(CHECK_DIR)/scan_shift)
