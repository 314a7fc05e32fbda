# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of the Pamba-FBC block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/pamba_fbc.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all test ci model-test cases-check bench early signoff signoff-slack
.PHONY: layout clean sim-layout flow-parasitics flow-leaf-edges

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
# scripts beside them make the layout checks' bad inputs, and release_1_1
# holds the figures of an earlier layout for the figure steps' bad input
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py build/cases > /dev/null
	diff -r -q build/cases tests/cases --exclude='*.py' --exclude='*.patch' --exclude='*.tcl' --exclude=__pycache__ --exclude=release_1_1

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

# Clock gate leaves that lag at tt on the routed layout, for the ECO stage.
# The list follows the routed DEF, the scripts, the settings and the
# constraints by content.
LEAF_EDGES := $(FLOW_BUILD)/5_route.leaf_edges.txt

flow-leaf-edges: flow-route
	@stamp=$$(cat $(FLOW_BUILD)/5_route.def flow/extract.tcl flow/leaf_edges.tcl flow/settings.tcl $(BASE_SDC_DIR)/*.sdc $(SRAM_VIEWS) | sha256sum | cut -d' ' -f1); \
	if [ "$$stamp" = "$$(cat $(LEAF_EDGES).stamp 2>/dev/null)" ] && [ -f $(LEAF_EDGES) ]; then \
	    echo "leaf edges: up to date"; exit 0; \
	fi; \
	rm -f $(LEAF_EDGES).stamp $(LEAF_EDGES); \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(FLOW_VIEWS) EXTRACT_STAGE=5_route EXTRACT_CORNER=typical \
	    $(OPENROAD) -no_init -threads 4 -exit flow/extract.tcl > $(FLOW_BUILD)/logs/leaf_edges.log 2>&1 && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(FLOW_VIEWS) LEAF_STAGE=5_route LEAF_LIST=$(LEAF_EDGES) LEAF_SDC=$(BASE_SDC_DIR)/$(notdir $(MODE_A_SDC)) \
	    $(OPENROAD) -no_init -threads 4 -exit flow/leaf_edges.tcl >> $(FLOW_BUILD)/logs/leaf_edges.log 2>&1 && \
	grep -q '^flow: .* leaves lag by more than' $(FLOW_BUILD)/logs/leaf_edges.log || \
	    { tail -5 $(FLOW_BUILD)/logs/leaf_edges.log; echo "leaf edges: failed, log $(FLOW_BUILD)/logs/leaf_edges.log"; exit 1; }; \
	grep '^flow: ' $(FLOW_BUILD)/logs/leaf_edges.log | sed 's/^/    /'; \
	echo $$stamp > $(LEAF_EDGES).stamp

# Constraints and taps of the placed design with ideal clocks, on the ECO
# stage's database, the first that holds the design of rtl/
early: flow-eco
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_eco.def --out $(SIGNOFF_OUT)/early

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

# Every step runs, and the closing line counts the steps that passed, stayed
# open and failed. A step whose miss is a figure reads its own row in
# signoff/pending itself, so a row can excuse that figure and nothing else of
# the step. A step that passed with such a figure is open. figure.py marks
# each excused figure, with the rows file it read, in the file that
# FIGURE_OPEN_MARKS names, and only marks of $(FIGURE_ROWS) count, because
# the bad-input tests excuse their own figures with rows of their own.
define run_steps
	@passed=0; open=0; failed=0; marks=$$(mktemp); rows=$$(realpath -m $(FIGURE_ROWS)); \
	for step in $(1); do \
	    start=$$(date +%s); : > $$marks; \
	    if FIGURE_OPEN_MARKS=$$marks $(MAKE) --no-print-directory $$step $(2); then \
	        excused=$$(awk -F '\t' -v rows="$$rows" '$$2 == rows { print $$1 }' $$marks | sort -u | paste -sd ' '); \
	        if [ -n "$$excused" ]; then \
	            open=$$((open + 1)); echo "$(3): $$step open after $$(( $$(date +%s) - start )) s, rows excuse $$excused"; \
	        else \
	            passed=$$((passed + 1)); echo "$(3): $$step passed in $$(( $$(date +%s) - start )) s"; \
	        fi; \
	    else \
	        failed=$$((failed + 1)); echo "$(3): $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	rm -f $$marks; \
	echo "$(3): $$passed passed, $$failed failed, $$open open"; \
	test $$failed -eq 0
endef

# The induction proofs of the registers that stand for decodes in the gate
# enables, the clock gate checks of the synthesized netlist, the flow through
# detailed routing with its gate, the early sign-off, the floorplan check and
# the routed netlist's equivalence, each with its bad inputs, the rows of
# signoff/pending and the corner rule of the written constraints. The depth
# step reads the gate check's log, so it follows it. The clock check, the
# hand-off views, the layout simulations and the timed switch runs belong to
# make signoff.
CI_STEPS := tools-present model-test cases-check check-figure-rows test-figure-rows test-figure-bars test-handoff-corner bench \
            check-invariants test-invariants synth \
            check-gate-enables gate-enable-depth test-gate-enables \
            flow-final flow-parasitics early check-floorplan test-floorplan-check flow-gate test-flow-gate \
            test-fold-clock-gates equiv-layout test-equiv-layout

ci:
	$(call run_steps,$(CI_STEPS),,ci)

# The views go first, since the sign-off compares them with the committed
# ones. The sign-off runs in the background while the checks that do not
# need its report run one at a time on the layout. The figure steps follow
# the run that prints their figure. The constraints check compares each mode
# with the report afterwards, and the power report takes the sign-off's
# activity.
SIGNOFF_ARGS   ?=
SIGNOFF_CHECKS := check-models model-arc-excess test-model-arc-excess test-model-check test-model-check-async \
                  check-abstract test-abstract-check \
                  check-clock \
                  clock-sink-phase clock-root-phase test-clock-check test-clock-sink-phase \
                  sim-layout switch-sim-slow switch-pulse-slow switch-sim-fast switch-pulse-fast sim-bad \
                  report-sram-corners report-reset-pulse test-reset-pulse
SIGNOFF_AFTER  := check-constraints test-constraints-check test-constraints-check-exception report-power

.PHONY: signoff-base signoff-checks signoff-after

# The layout starts from the base's netlist, so the synthesized netlist of
# rtl/, which the sign-off's equivalence and the switch runs' bad inputs
# read, is made here
signoff: flow-parasitics synth
	$(MAKE) handoff HANDOFF_CHECKS=
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-after || status=1; \
	exit $$status

signoff-base:
	@mkdir -p $(SIGNOFF_OUT)/full
	@echo "signoff: $(SIGNOFF_CONFIG) running in the background, log $(SIGNOFF_OUT)/full.log"
	@( $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/full.log 2>&1; \
	   echo $$? > $(SIGNOFF_OUT)/full.status ) & \
	status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	wait; \
	tail -40 $(SIGNOFF_OUT)/full.log; \
	[ "$$(cat $(SIGNOFF_OUT)/full.status)" = 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/full.log || \
	    { echo "signoff: the sign-off run of $(SIGNOFF_CONFIG) did not pass"; status=1; }; \
	exit $$status

signoff-checks:
	$(call run_steps,$(SIGNOFF_CHECKS),,signoff)

signoff-after:
	$(call run_steps,$(SIGNOFF_AFTER),SIGNOFF_REPORT=$(SIGNOFF_OUT)/full/report.json \
	    POWER_ACTIVITY=$(SIGNOFF_OUT)/full/activity/activity.tcl,signoff)

clean:
	rm -rf build/*
