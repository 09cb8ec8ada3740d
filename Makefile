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
SIGNOFF_CORES ?= 12

.DEFAULT_GOAL := all

include tools/tools.mk
include flow.mk
include backend.mk
include tools/equiv.mk
include tools/checks.mk
include checks.mk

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
# The project's own measurements (checks.mk) run whatever the sign-off
# command decided, and either failing fails the target.
signoff: gds handoff sources
	@mkdir -p build/signoff
	( $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/full \
	    > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status )
	tail -n 5 build/signoff/full.log
	( $(MAKE) own-checks > build/signoff/own.log 2>&1; echo $$? > build/signoff/own.status )
	tail -n 12 build/signoff/own.log
	@for part in full own; do \
	    echo "$$part: exit $$(cat build/signoff/$$part.status)"; \
	done
	@for part in full own; do \
	    test "$$(cat build/signoff/$$part.status)" -eq 0 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, coverage and mutant checks need only the sources, so they run
# beside the flow, and the job fails if either side fails.
ci:
	mkdir -p build/ci
	$(MAKE) -j2 -Otarget bench mutants > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) flow-ci check-floorplan early; layout=$$?; \
	$(MAKE) equiv-ci || layout=1; \
	wait $$function; status=$$?; \
	tail -n 40 build/ci/function.log; \
	test $$layout -eq 0 && test $$status -eq 0

clean:
	rm -rf build/*
