# ----------------------------------------------------------------------------
# gates.mk : clock gate enables of a netlist
# ----------------------------------------------------------------------------

.PHONY: check-gate-enables gate-enable-depth test-gate-enables

GATE_NETLIST ?= $(SYNTH_NETLIST)
GATE_BUILD   ?= build/gates
GATE_LOG     ?= $(GATE_BUILD)/check.log
GATE_LIBS    := $(KIT_LIB_SLOW) $(SRAM_KIT_LIBS)
GATE_COUNT   ?= 300
GATE_DEPTH   := 2

# The clock root's three gates choose the source clock; they have no test
# pin and no register enable, so they are left out by name
GATE_WORDS    = $(GATE_LIBS:%=--liberty %) --max-depth $(GATE_DEPTH) --clock core_clk --test-enable scan_en \
                --forbid test_mode --skip 'u_clock_root.*' --min-gates $(GATE_COUNT)

# The check fails on every rule but the enable depth, whose figure it writes
# to the log for the depth step
check-gate-enables: $(GATE_NETLIST)
	@mkdir -p $(dir $(GATE_LOG))
	set -o pipefail; python3 checks/gate_enables.py $(GATE_NETLIST) $(GATE_WORDS) | tee $(GATE_LOG)

# ----------------------------------------------------------------------------
# Deepest enable
# ----------------------------------------------------------------------------

# The design plan allows two levels of logic from a register to an enable
GATE_DEPTH_PATTERN := ^gate enables: deepest enable ([0-9]+) levels,

gate-enable-depth:
	@$(call judge_figure,gate-enable-depth,$(GATE_LOG),$(GATE_DEPTH_PATTERN),$(GATE_DEPTH),$(GATE_NETLIST),at-most,levels)

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

# One enable made deeper than the unchanged netlist's deepest, one gate
# clocked by another and one test pin on test_mode. The check must report
# the last two and not the depth, and the depth step must fail the bad
# netlist against a row holding the unchanged netlist's figure, as well as a
# log older than its netlist and a log with two figures.
GATE_TEST := $(GATE_BUILD)/test

GATE_DEPTH_TEST = $(MAKE) --no-print-directory gate-enable-depth GATE_LOG=$(GATE_TEST)/$(1) \
                  GATE_NETLIST=$(2) FIGURE_ROWS=$(GATE_TEST)/row > $(GATE_TEST)/depth.$(3).log 2>&1

test-gate-enables: $(GATE_NETLIST)
	@rm -rf $(GATE_TEST); mkdir -p $(GATE_TEST)
	@python3 checks/gate_enables.py $(GATE_NETLIST) $(GATE_WORDS) > $(GATE_TEST)/good.log 2>&1; \
	figure=$$(sed -n 's/^gate enables: deepest enable \([0-9]*\) levels,.*/\1/p' $(GATE_TEST)/good.log); \
	if [ -z "$$figure" ]; then cat $(GATE_TEST)/good.log; echo "$@: FAIL, no depth figure for the unchanged netlist"; exit 1; fi; \
	python3 tests/cases/gate_enables_bad.py $(GATE_NETLIST) $(GATE_TEST)/bad.v --levels $$((figure + 1)) || exit 1; \
	if python3 checks/gate_enables.py $(GATE_TEST)/bad.v $(GATE_WORDS) > $(GATE_TEST)/bad.log 2>&1; then \
	    cat $(GATE_TEST)/bad.log; echo "$@: FAIL, the check passed the bad netlist"; exit 1; \
	fi; \
	grep -E '^(FAIL|gate enables: ([0-9 ]+ gates|deepest|FAIL|pass))' $(GATE_TEST)/bad.log; \
	status=0; \
	for fault in 'comes from the gate' 'SCE comes from test_mode'; do \
	    grep -q "^FAIL: .*$$fault" $(GATE_TEST)/bad.log || { echo "$@: no failure for '$$fault'"; status=1; }; \
	done; \
	grep -q '^FAIL: .*levels deep' $(GATE_TEST)/bad.log && { echo "$@: the check failed on the depth"; status=1; }; \
	echo "gate-enable-depth  $$figure  depth of the unchanged netlist" > $(GATE_TEST)/row; \
	cat $(GATE_TEST)/good.log $(GATE_TEST)/good.log > $(GATE_TEST)/twice.log; \
	$(call GATE_DEPTH_TEST,bad.log,$(GATE_TEST)/bad.v,bad) && status=1; \
	$(call GATE_DEPTH_TEST,good.log,$(GATE_TEST)/bad.v,older) && status=1; \
	$(call GATE_DEPTH_TEST,twice.log,$(GATE_NETLIST),twice) && status=1; \
	$(call GATE_DEPTH_TEST,good.log,$(GATE_NETLIST),good) || status=1; \
	cat $(GATE_TEST)/depth.bad.log $(GATE_TEST)/depth.older.log $(GATE_TEST)/depth.twice.log $(GATE_TEST)/depth.good.log; \
	grep -q "^gate-enable-depth: .* worse than the row's $$figure levels: FAIL" $(GATE_TEST)/depth.bad.log || status=1; \
	grep -q '^gate-enable-depth: .* is older than .*: FAIL' $(GATE_TEST)/depth.older.log || status=1; \
	grep -q '^gate-enable-depth: 2 figures in .*: FAIL' $(GATE_TEST)/depth.twice.log || status=1; \
	grep -Eq '^gate-enable-depth: .*: (open|pass)$$' $(GATE_TEST)/depth.good.log || status=1; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, a fault was not reported where expected"; exit 1; fi; \
	echo "$@: pass, the check fails the gate and test pin faults and the depth step the deeper enable"

# ----------------------------------------------------------------------------
# Fold of the tree's gates for the equivalence proof
# ----------------------------------------------------------------------------

# Bad inputs: a gate copy on another gate's enable and a leaf on a register
# enable in place of its tie cell, each of which the fold must refuse
test-fold-clock-gates: flow-final
	@mkdir -p $(GATE_BUILD)/fold
	python3 tests/cases/fold_clock_gates_bad.py $(FLOW_BUILD)/7_final.v $(GATE_BUILD)/fold/copy.v $(GATE_BUILD)/fold/leaf.v
	@for case in copy leaf; do \
	    if python3 checks/fold_clock_gates.py $(GATE_BUILD)/fold/$$case.v $(GATE_BUILD)/fold/$$case.folded.v \
	            > $(GATE_BUILD)/fold/$$case.log 2>&1; then \
	        cat $(GATE_BUILD)/fold/$$case.log; echo "$@: the fold took the bad $$case netlist"; exit 1; \
	    fi; \
	    cat $(GATE_BUILD)/fold/$$case.log; \
	done
	@grep -q '^FAIL fold: copy .*: GATE comes from' $(GATE_BUILD)/fold/copy.log && \
	    grep -q '^FAIL fold: leaf .*: GATE is not tied high' $(GATE_BUILD)/fold/leaf.log || \
	    { echo "$@: the fold failed for another reason"; exit 1; }
	@echo "$@: pass, the fold refuses both bad netlists"
