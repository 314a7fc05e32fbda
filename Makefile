# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of the Pamba-FBC block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/pamba_fbc.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all test ci model-test cases-check bench early signoff signoff-slack
.PHONY: layout clean sim-layout flow-parasitics handoff-ci

all: layout

# ----------------------------------------------------------------------------
# Tool steps
# ----------------------------------------------------------------------------

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include $(sort $(wildcard checks/*.mk))

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest model/test_model.py

# The committed cases must equal a fresh run of their generator; the
# scripts beside them make the layout checks' bad inputs
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py build/cases > /dev/null
	diff -r -q build/cases tests/cases --exclude='*.py' --exclude=__pycache__

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout: flow-parasitics

# Parasitics of the final layout at each corner, rebuilt when the final DEF,
# the script or the settings change
EXTRACT_CORNERS ?= slow typical fast

flow-parasitics: flow-final
	@stamp=$$(cat $(FLOW_BUILD)/7_final.def flow/extract.tcl flow/settings.tcl $(SRAM_VIEWS) | sha256sum | cut -d' ' -f1); \
	if [ "$$stamp" = "$$(cat $(FLOW_BUILD)/7_final.parasitics.stamp 2>/dev/null)" ] && \
	   ls $(EXTRACT_CORNERS:%=$(FLOW_BUILD)/7_final.%.spef) > /dev/null 2>&1; then \
	    echo "parasitics: up to date"; exit 0; \
	fi; \
	rm -f $(FLOW_BUILD)/7_final.parasitics.stamp; \
	pids=; \
	for corner in $(EXTRACT_CORNERS); do \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(FLOW_VIEWS) EXTRACT_CORNER=$$corner \
	    $(OPENROAD) -no_init -threads 4 -exit flow/extract.tcl > $(FLOW_BUILD)/logs/extract.$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(EXTRACT_CORNERS); do \
	    grep -q "^flow: $$corner parasitics" $(FLOW_BUILD)/logs/extract.$$corner.log || \
	        { echo "parasitics: $$corner failed, log $(FLOW_BUILD)/logs/extract.$$corner.log"; status=1; }; \
	done; \
	[ $$status = 0 ] || exit 1; \
	echo $$stamp > $(FLOW_BUILD)/7_final.parasitics.stamp; \
	echo "parasitics: $(EXTRACT_CORNERS) written"

# Constraints and taps of the placed design, before routing
early: flow-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(SIGNOFF_OUT)/early

# Slack and electrical checks of the routed design, between layouts
signoff-slack: flow-final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/slack

# Switch, scan and four-state simulations of the routed netlist
sim-layout: flow-final
	$(MAKE) sim NETLIST=$(FLOW_BUILD)/7_final.v XPROP_NETLIST=$(FLOW_BUILD)/7_final.v

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

test: ci

# Every step runs, and the closing line counts the steps that passed and failed
CI_STEPS := tools-present model-test cases-check bench synth flow-final flow-parasitics early check-floorplan \
            test-floorplan-check flow-gate test-flow-gate check-clock test-clock-check handoff-ci test-model-check equiv-layout test-equiv-layout sim-layout sim-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The views go first, since the sign-off compares them with the committed
# ones; the constraints check then compares each mode with the report.
SIGNOFF_ARGS ?=

signoff: flow-parasitics
	$(MAKE) handoff HANDOFF_CHECKS="check-models check-abstract"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS)
	$(MAKE) check-constraints SIGNOFF_REPORT=$(SIGNOFF_OUT)/full/report.json
	$(MAKE) check-clock sim-layout

# Views of CI's own layout with their checks; the constraints check needs a
# sign-off report and runs in the sign-off target
handoff-ci: flow-parasitics
	$(MAKE) handoff HANDOFF_CHECKS="check-models check-abstract test-abstract-check"

clean:
	rm -rf build/*
