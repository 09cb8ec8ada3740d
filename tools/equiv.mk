# ============================================================================
# equiv.mk : equivalence of the last CI netlist against the RTL
# ============================================================================

EQUIV_STAGE  ?= scan_stitch
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_LIBS   := $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
EQUIV_WALL   ?= 900

.PHONY: equiv-ci

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
equiv-ci: $(BUILD)/$(EQUIV_STAGE).odb $(RTL_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	NETLIST_DB=$(BUILD)/$(EQUIV_STAGE).odb NETLIST_OUT=$(EQUIV_DIR)/in/layout_full.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 scripts/drop_output.py scan_out $(EQUIV_DIR)/in/layout_full.v $(EQUIV_DIR)/in/layout.v
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(BUILD)/synth_hints $(EQUIV_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/layout.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_link', 'clk_mem', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_mem_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -3 equiv.log; exit $$status

comma := ,
space := $(empty) $(empty)
