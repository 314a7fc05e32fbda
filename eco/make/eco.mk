# ----------------------------------------------------------------------------
# eco.mk : ECO 1 on release 1.1.1, build and sign-off steps
# ----------------------------------------------------------------------------

# Release 1.3 carries ECO 1's logic in rtl/ and tb/, so these steps and the
# patches in eco/ no longer apply to this tree and no make target includes
# them. They build and sign off release 1.2.1 at commit 5612f6c.

# ECO 1 builds in a folder of its own from patched copies of rtl/ and tb/
ECO_CONFIG     := eco/pamba_fbc_eco1.toml
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_PATCHES    := eco/rtl.patch eco/tb.patch


# The ECO's bench on its copy of the RTL; its coverage and mutants run in
# make signoff
.PHONY: eco-bench

eco-bench: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# ----------------------------------------------------------------------------
# ECO 1 sources
# ----------------------------------------------------------------------------

# The patches in eco/ apply to a copy of rtl/ and tb/ in build/eco/src, and
# the copy's design file names it. The copy is replaced only when its content
# changes.

.PHONY: eco-source

eco-source:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC).new < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	    rm -rf $(ECO_SRC).new; echo "eco-source: up to date"; \
	else \
	    rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "eco-source: $(ECO_PATCHES) applied in $(ECO_SRC)"; \
	fi
	@python3 -c 'import json, sys; \
	d = json.load(open("design.json")); \
	d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
	print(json.dumps(d, indent=2))' > $(ECO_DESIGN).new
	@if cmp -s $(ECO_DESIGN).new $(ECO_DESIGN); then rm $(ECO_DESIGN).new; else mv $(ECO_DESIGN).new $(ECO_DESIGN); fi


# The induction proofs of the registers that stand for decodes in the gate
# enables, the clock gate checks of the synthesized netlist, the flow through
# detailed routing with its gate, the early sign-off, the floorplan check and
# the routed netlist's equivalence, each with its bad inputs, the rows of
# signoff/pending and the corner rule of the written constraints. The depth
# step reads the gate check's log, so it follows it. ECO 1 follows with the
# lock, design and bench checks of its configuration, its layout on the
# base's with the flow gate, the splice cases, the equivalence of its routed
# netlist, the patched bench on the base RTL and on a wrong stray condition,
# and the port-arc comparison's bad inputs. The clock check, the hand-off
# views and their port-arc comparison, the layout simulations and the timed
# switch runs of both layouts belong to make signoff.

# ECO steps of CI
ECO_CI_STEPS := eco-bench eco-layout eco-flow-gate test-eco-splice test-eco-route-markers eco-equiv-layout test-eco-equiv-layout \
                eco-bench-base test-eco-bench-base test-eco-arc-compare

# The views go first, since the sign-off compares them with the committed
# ones. Each configuration's sign-off runs in the background while the
# checks that do not need its report run one at a time on its layout: the
# base's first, then ECO 1's, since one sign-off at a time fits in memory.
# The figure steps follow the run that prints their figure. The constraints
# check compares each mode with the report afterwards, and the power report
# takes the sign-off's activity.
SIGNOFF_ARGS   ?=
SIGNOFF_CHECKS := check-models model-arc-excess test-model-arc-excess test-model-check test-model-check-async \
                  check-abstract test-abstract-check \
                  check-clock \
                  clock-sink-phase clock-root-phase test-clock-check test-clock-sink-phase \
                  sim-layout switch-sim-slow switch-pulse-slow switch-sim-fast switch-pulse-fast sim-bad \
                  report-sram-corners
SIGNOFF_AFTER  := check-constraints test-constraints-check test-constraints-check-exception report-power

# $(1) configuration, $(2) output folder, $(3) make target of its checks
define signoff_run
	@mkdir -p $(2)
	@echo "signoff: $(1) running in the background, log $(2).log"
	@( $(SIGNOFF) run $(1) --out $(2) $(SIGNOFF_ARGS) > $(2).log 2>&1; \
	   echo $$? > $(2).status ) & \
	status=0; \
	$(MAKE) --no-print-directory $(3) || status=1; \
	wait; \
	tail -40 $(2).log; \
	[ "$$(cat $(2).status)" = 0 ] && grep -q '^SIGNOFF PASS' $(2).log || \
	    { echo "signoff: the sign-off run of $(1) did not pass"; status=1; }; \
	exit $$status
endef

signoff: flow-parasitics eco-parasitics
	$(MAKE) handoff HANDOFF_CHECKS=
	$(MAKE) eco-handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-after || status=1; \
	$(MAKE) --no-print-directory eco-signoff-after || status=1; \
	exit $$status

.PHONY: signoff-base signoff-eco eco-handoff eco-signoff-checks eco-signoff-after

signoff-base:
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT)/full,signoff-checks)

signoff-eco:
	$(call signoff_run,$(ECO_CONFIG),$(SIGNOFF_OUT)/eco1,eco-signoff-checks)

# ----------------------------------------------------------------------------
# ECO 1 hand-off and checks
# ----------------------------------------------------------------------------

# The same steps as the base's, on the ECO's layout, views and bench copy,
# with the ECO's own steps after them: the equivalence of its routed
# netlist, the patched bench on the base RTL, and its clock figures against
# the base's.
ECO_HANDOFF     := $(ECO_DIR)/handoff
ECO_CHECK_WORDS  = FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) HANDOFF_DIR=$(ECO_HANDOFF) \
                   SIM_BUILD=$(ECO_DIR)/sim NETLIST=$(ECO_FLOW)/7_final.v XPROP_NETLIST=$(ECO_FLOW)/7_final.v \
                   SCAN_NETLIST=$(ECO_FLOW)/7_final.v SCAN_CHAINS=$(ECO_FLOW)/7_final.chains.txt \
                   SWITCH_TIMED_NETLIST=$(ECO_FLOW)/7_final.v SWITCH_TIMED_VIEWS=$(FLOW_VIEWS) \
                   BENCH_MODELS="$(BENCH_MODELS:tb/%=$(ECO_SRC)/tb/%)" \
                   MODEL_CHECK_WORK=$(ECO_DIR)/models/check MODEL_LOG=$(ECO_DIR)/models/check.log \
                   MODEL_TEST_WORK=$(ECO_DIR)/models CLOCK_TEST_DIR=$(ECO_DIR)/clock/bad_layout \
                   FIGURE_WORK=$(ECO_DIR)/figures POWER_OUT=$(ECO_DIR)/power VIEWS_BUILD=$(ECO_DIR)/views \
                   SRAM_REPORT=$(ECO_DIR)/analysis/sram
ECO_SIGNOFF_CHECKS := $(subst sim-layout,sim,$(SIGNOFF_CHECKS))

# The ECO's own steps name both layouts themselves, so they run without the
# words above, under which the base's stages would be built in the ECO's
# folder
ECO_OWN_CHECKS := eco-equiv-layout test-eco-equiv-layout eco-bench-base test-eco-bench-base \
                  test-eco-equiv-bypass eco-clock-delta test-eco-clock-delta eco-arc-compare test-eco-arc-compare

eco-handoff: eco-parasitics
	$(MAKE) -o flow-parasitics handoff HANDOFF_CHECKS= FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) HANDOFF_DIR=$(ECO_HANDOFF)

eco-signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-layout-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

.PHONY: eco-layout-checks eco-own-checks

eco-layout-checks:
	$(call run_steps,$(ECO_SIGNOFF_CHECKS),$(ECO_CHECK_WORDS),eco)

eco-own-checks:
	$(call run_steps,$(ECO_OWN_CHECKS),,eco)

eco-signoff-after:
	$(call run_steps,$(SIGNOFF_AFTER),$(ECO_CHECK_WORDS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/eco1/report.json \
	    POWER_ACTIVITY=$(SIGNOFF_OUT)/eco1/activity/activity.tcl,eco)

.PHONY: signoff-checks signoff-after

signoff-checks:
	$(call run_steps,$(SIGNOFF_CHECKS),,signoff)

signoff-after:
	$(call run_steps,$(SIGNOFF_AFTER),SIGNOFF_REPORT=$(SIGNOFF_OUT)/full/report.json \
	    POWER_ACTIVITY=$(SIGNOFF_OUT)/full/activity/activity.tcl,signoff)

