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
# command decided, and either failing fails the target. The sign-off line
# holds no $(MAKE), so that make -n only prints it.
signoff: gds handoff sources
	@mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > build/signoff/full.status
	$(MAKE) own-checks; echo $$? > build/signoff/own.status
	@test "$$(cat build/signoff/full.status)" -eq 0 && test "$$(cat build/signoff/own.status)" -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, coverage and mutant checks need only the sources, so they run
# beside the flow, and the job fails if either side fails.
ci:
	mkdir -p build/ci
	( $(MAKE) bench && $(MAKE) mutants ) > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) flow-ci check-floorplan early; layout=$$?; \
	$(MAKE) equiv-ci || layout=1; \
	wait $$function; status=$$?; \
	tail -n 40 build/ci/function.log; \
	test $$layout -eq 0 && test $$status -eq 0

clean:
	rm -rf build/*
