# ============================================================================
# Makefile : builds, checks and signs off ats_tracer
# ============================================================================

SHELL     := /bin/bash
TOP       := ats_tracer
BUILD     := build/$(TOP)
SIGNOFF   := signoff
CONFIG    := signoff/$(TOP).toml
# --record on the command line writes a whole run's figures to runs/
SIGNOFF_FLAGS ?=
# Release 1.0 and its change are signed off side by side.
SIGNOFF_CORES ?= 7

.DEFAULT_GOAL := all

include tools/tools.mk
include flow.mk
include backend.mk
include tools/equiv.mk
include tools/checks.mk
include checks.mk
include eco.mk

.PHONY: all ci bench mutants early model signoff clean

all: gds handoff

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Early constraint check on the placed design
# ----------------------------------------------------------------------------
early: $(BUILD)/stitch.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/stitch.def

# ----------------------------------------------------------------------------
# Sign-off of the whole design
# ----------------------------------------------------------------------------
# Release 1.0 and its change (eco.mk) are signed off side by side, and the
# project's own measurements (checks.mk) run on both layouts whatever the
# sign-off command decided. Any of the four failing fails the target.
signoff: gds handoff sources eco-frozen-check eco-gds eco-handoff
	@mkdir -p build/signoff
	( $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/full \
	    > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status ) & \
	( $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/eco1 \
	    > build/signoff/eco1.log 2>&1; echo $$? > build/signoff/eco1.status ) & \
	wait
	tail -n 5 build/signoff/full.log build/signoff/eco1.log
	( $(MAKE) own-checks > build/signoff/own.log 2>&1; echo $$? > build/signoff/own.status ) & \
	( $(MAKE) eco-own-checks > build/signoff/eco1_own.log 2>&1; echo $$? > build/signoff/eco1_own.status ) & \
	wait
	tail -n 12 build/signoff/own.log build/signoff/eco1_own.log
	@for part in full eco1 own eco1_own; do \
	    echo "$$part: exit $$(cat build/signoff/$$part.status)"; \
	done
	@for part in full eco1 own eco1_own; do \
	    test "$$(cat build/signoff/$$part.status)" -eq 0 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, coverage and mutant checks need only the sources, so they run
# beside the flow for release 1.0 and for its change, and the job fails if
# any side fails. Each release's bench and mutants run side by side in one
# make, which brings the patched copy up to date once for both.
ci:
	mkdir -p build/ci
	$(MAKE) -j2 -Otarget bench mutants > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) -j2 -Otarget eco-bench eco-mutants > build/ci/eco1_function.log 2>&1 & change=$$!; \
	$(MAKE) flow-ci check-floorplan early; layout=$$?; \
	$(MAKE) equiv-ci || layout=1; \
	wait $$function; status=$$?; \
	wait $$change; change_status=$$?; \
	tail -n 40 build/ci/function.log; \
	tail -n 40 build/ci/eco1_function.log; \
	test $$layout -eq 0 && test $$status -eq 0 && test $$change_status -eq 0

clean:
	rm -rf build/*
