# ----------------------------------------------------------------------------
# figures.mk : measured figures held to their rules and rows
# ----------------------------------------------------------------------------

.PHONY: check-figure-rows test-figure-rows test-figure-bars switch-pulse-slow switch-pulse-fast

FIGURE_ROWS ?= signoff/pending
FIGURE_WORK ?= build/figures

# $(1) key, $(2) log, $(3) pattern with the figure as its one group, $(4)
# bound, $(5) inputs that the log must be newer than, $(6) side of the bound
# and $(7) unit, at-least and ns when left out
define judge_figure
python3 checks/figure.py $(1) --log $(2) --pattern "$(3)" --$(or $(6),at-least) $(4) --unit $(or $(7),ns) --pending $(FIGURE_ROWS) --newer $(5)
endef

check-figure-rows:
	@python3 checks/figure.py --pending $(FIGURE_ROWS)

# ----------------------------------------------------------------------------
# Shortest core_clk phase of the timed switch runs
# ----------------------------------------------------------------------------

# Half a sys_clk period. The figure is read from the PASS line, so that a
# run that failed for another reason gives no figure.
SWITCH_PULSE_LIMIT   := 4.6295
SWITCH_PULSE_PATTERN := ^SWITCH PASS: .*, shortest pulse ([0-9.]+) ns
SWITCH_PULSE_LOG     ?= $(SIM_BUILD)/switch-$*/run.log

switch-pulse-slow switch-pulse-fast: switch-pulse-%:
	@$(call judge_figure,switch-pulse-$*,$(SWITCH_PULSE_LOG),$(SWITCH_PULSE_PATTERN),$(SWITCH_PULSE_LIMIT),$(SWITCH_TIMED_NETLIST))

# ----------------------------------------------------------------------------
# Failing input
# ----------------------------------------------------------------------------

# A row whose figure does not read must fail the row reader and every step
# that reads the rows. A figure held to an upper bound must fail when it is
# above its row and stay open when it equals it.
FIGURE_UPPER = python3 checks/figure.py gate-enable-depth --log $(FIGURE_WORK)/test/upper.$(1).log \
               --pattern '^gate-enable-depth: figure of a step ([0-9]+) levels' --at-most 2 --unit levels \
               --pending $(FIGURE_WORK)/test/upper_rows > $(FIGURE_WORK)/test/upper.$(1).out 2>&1

test-figure-rows:
	@mkdir -p $(FIGURE_WORK)/test
	@printf '%s\n' 'pamba_fbc:goals:core_area_um2  sign-off row, left alone' \
	    'switch-pulse-slow  4.62.90  figure with two points' > $(FIGURE_WORK)/test/pending
	@if python3 checks/figure.py --pending $(FIGURE_WORK)/test/pending > $(FIGURE_WORK)/test/rows.log 2>&1; then \
	    cat $(FIGURE_WORK)/test/rows.log; echo "$@: the row reader passed a bad row"; exit 1; \
	fi
	@grep -q '^rows: .* line 2: row switch-pulse-slow has no readable figure (4.62.90): FAIL' $(FIGURE_WORK)/test/rows.log || \
	    { cat $(FIGURE_WORK)/test/rows.log; echo "$@: the row reader failed for another reason"; exit 1; }
	@echo 'clock-sink-phase-fast: figure of a step 4.6000 ns' > $(FIGURE_WORK)/test/figure.log
	@if python3 checks/figure.py clock-sink-phase-fast --log $(FIGURE_WORK)/test/figure.log \
	        --pattern '^clock-sink-phase-fast: figure of a step ([0-9.]+) ns' --at-least 4.5708 \
	        --pending $(FIGURE_WORK)/test/pending > $(FIGURE_WORK)/test/step.log 2>&1; then \
	    cat $(FIGURE_WORK)/test/step.log; echo "$@: a step passed with a bad row beside its own"; exit 1; \
	fi
	@grep -q '^clock-sink-phase-fast: .* has no readable figure (4.62.90): FAIL' $(FIGURE_WORK)/test/step.log || \
	    { cat $(FIGURE_WORK)/test/step.log; echo "$@: the step failed for another reason"; exit 1; }
	@echo 'gate-enable-depth  5  row of a step with an upper bound' > $(FIGURE_WORK)/test/upper_rows
	@for figure in 5 6; do echo "gate-enable-depth: figure of a step $$figure levels" > $(FIGURE_WORK)/test/upper.$$figure.log; done
	@if $(call FIGURE_UPPER,6); then \
	    cat $(FIGURE_WORK)/test/upper.6.out; echo "$@: a figure above its row passed the upper bound"; exit 1; \
	fi
	@grep -q "^gate-enable-depth: 6 levels, rule at most 2 levels: misses it by 4 levels, worse than the row's 5 levels: FAIL" \
	    $(FIGURE_WORK)/test/upper.6.out || { cat $(FIGURE_WORK)/test/upper.6.out; echo "$@: the upper bound failed for another reason"; exit 1; }
	@$(call FIGURE_UPPER,5) && grep -q "^gate-enable-depth: .* no worse than the row's 5 levels: open" $(FIGURE_WORK)/test/upper.5.out || \
	    { cat $(FIGURE_WORK)/test/upper.5.out; echo "$@: a figure equal to its row did not stay open"; exit 1; }
	@cat $(FIGURE_WORK)/test/rows.log $(FIGURE_WORK)/test/step.log $(FIGURE_WORK)/test/upper.6.out $(FIGURE_WORK)/test/upper.5.out
	@echo "$@: pass, a row without a readable figure fails the reader and a step, and a figure above its row fails the upper bound"

# The slow-corner figures of the release 1.1 layout (tests/cases/release_1_1)
# must fail the root, register and pulse steps against the rows
FIGURE_BARS_CASE := tests/cases/release_1_1

test-figure-bars:
	@mkdir -p $(FIGURE_WORK)/bars
	@status=0; \
	for step in clock-root-phase clock-sink-phase switch-pulse-slow; do \
	    if $(MAKE) --no-print-directory $$step CLOCK_LOGS=$(FIGURE_BARS_CASE) CLOCK_DEF=$(FIGURE_BARS_CASE)/clock_latency.mode_a.slow.log \
	            CLOCK_ROOT_PHASE=slow:4.6295 CLOCK_SINK_PHASE=slow:4.6295 \
	            SWITCH_PULSE_LOG=$(FIGURE_BARS_CASE)/switch-slow.log SWITCH_TIMED_NETLIST=$(FIGURE_BARS_CASE)/switch-slow.log \
	            > $(FIGURE_WORK)/bars/$$step.log 2>&1; then \
	        echo "$@: $$step passed the release 1.1 figure"; status=1; \
	    fi; \
	    grep -h "worse than the row's" $(FIGURE_WORK)/bars/$$step.log || \
	        { cat $(FIGURE_WORK)/bars/$$step.log; echo "$@: $$step failed for another reason"; status=1; }; \
	done; \
	[ $$status = 0 ] || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: pass, the release 1.1 figures fail the slow-corner steps"
