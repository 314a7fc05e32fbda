# ----------------------------------------------------------------------------
# figures.mk : measured figures held to their rules and rows
# ----------------------------------------------------------------------------

.PHONY: check-figure-rows test-figure-rows test-figure-bars test-figure-floors switch-pulse-slow switch-pulse-fast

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
# above its row and stay open when it equals it. A root phase at exactly its
# rule is within the resolution, so it must fail the step when the rows hold
# none for it. A missing bars file, a bar that does not read and a key of a
# barred family without a bar must fail too.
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
	@rule=$(patsubst typical:%,%,$(filter typical:%,$(CLOCK_ROOT_PHASE))); out=$(FIGURE_WORK)/test/at_rule; \
	[ -n "$$rule" ] || { echo "$@: clock-root-phase has no rule at typical"; exit 1; }; \
	mkdir -p $$out; touch -d '1 minute ago' $$out/input; \
	awk '$$1 != "clock-root-phase-typical"' $(FIGURE_ROWS) > $$out/rows; \
	echo "mode_a typical: shortest phase at the root's output $${rule}0 ns, figure of a test" > $$out/clock_latency.mode_a.typical.log; \
	if FIGURE_OPEN_MARKS= $(MAKE) --no-print-directory clock-root-phase FIGURE_ROWS=$$out/rows CLOCK_LOGS=$$out \
	        CLOCK_DEF=$$out/input CLOCK_ROOT_PHASE=typical:$$rule > $$out.out 2>&1; then \
	    cat $$out.out; echo "$@: a figure at its rule passed without a row"; exit 1; \
	fi; \
	grep -q "^clock-root-phase-typical: $${rule}0 ns .*, rule at least $$rule ns, .*: not shown to meet it, since 0\.0* ns over it is within the resolution, no row in $$out/rows: FAIL$$" $$out.out || \
	    { cat $$out.out; echo "$@: the figure at its rule failed for another reason"; exit 1; }
	@test=$(FIGURE_WORK)/test; status=0; \
	sed 's/^\(switch-pulse-fast[[:space:]]*\)[0-9.]*/\14.62.40/' checks/figure_bars.tsv > $$test/bars.unread.tsv; \
	grep -v '^clock-sink-phase-fast[[:space:]]' checks/figure_bars.tsv > $$test/bars.missing.tsv; \
	python3 checks/figure.py --pending $(FIGURE_ROWS) --bars $$test/bars.none.tsv > $$test/bars.none.out 2>&1 && status=1; \
	python3 checks/figure.py --pending $(FIGURE_ROWS) --bars $$test/bars.unread.tsv > $$test/bars.unread.out 2>&1 && status=1; \
	python3 checks/figure.py clock-sink-phase-fast --log $$test/figure.log --pattern '^clock-sink-phase-fast: figure of a step ([0-9.]+) ns' \
	    --at-least 4.5708 --pending $$test/upper_rows --bars $$test/bars.missing.tsv > $$test/bars.missing.out 2>&1 && status=1; \
	grep -q "^rows: no bars file $$test/bars.none.tsv: FAIL$$" $$test/bars.none.out || status=1; \
	grep -q "^rows: $$test/bars.unread.tsv line [0-9]*: bar of switch-pulse-fast does not read (4.62.40 ns .*): FAIL$$" $$test/bars.unread.out || status=1; \
	grep -q "^clock-sink-phase-fast: no bar for clock-sink-phase-fast in $$test/bars.missing.tsv: FAIL$$" $$test/bars.missing.out || status=1; \
	[ $$status = 0 ] || { cat $$test/bars.none.out $$test/bars.unread.out $$test/bars.missing.out; echo "$@: a bad bars file did not fail as expected"; exit 1; }
	@cat $(FIGURE_WORK)/test/rows.log $(FIGURE_WORK)/test/step.log $(FIGURE_WORK)/test/upper.6.out $(FIGURE_WORK)/test/upper.5.out \
	    $(FIGURE_WORK)/test/bars.none.out $(FIGURE_WORK)/test/bars.unread.out $(FIGURE_WORK)/test/bars.missing.out
	@grep -h '^clock-root-phase-typical: ' $(FIGURE_WORK)/test/at_rule.out
	@echo "$@: pass, a row without a readable figure fails the reader and a step, and a figure above its row fails the upper bound"

# The slow-corner figures of the release 1.1 layout (tests/cases/release_1_1)
# must fail the root, register and pulse steps against the rows
FIGURE_BARS_CASE := tests/cases/release_1_1

test-figure-bars: test-figure-floors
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

# ----------------------------------------------------------------------------
# Rows held to their bars
# ----------------------------------------------------------------------------

# Each row of a phase or pulse step is tried with a figure 0.1 ps under it,
# which must fail as worse than the row, and with the row moved 0.1 ps
# under the bar of its key, which must fail the rows and the step with a
# figure that meets the rule. The row's own figure must stay open. The
# figures come from the rows as they stand, so a new row is tried too. The
# runs take no open mark, because the open case reads the project's rows and
# would count this test as open.
FIGURE_FLOORS := $(FIGURE_WORK)/floors

# $(1) step, $(2) folder of the log, $(3) rule entry of the corner, $(4) rows
FLOOR_STEP = $(MAKE) --no-print-directory $(1) FIGURE_ROWS=$(4) \
             CLOCK_LOGS=$(2) CLOCK_DEF=$(FIGURE_FLOORS)/input CLOCK_ROOT_PHASE=$(3) CLOCK_SINK_PHASE=$(3) \
             SWITCH_PULSE_LOG=$(2)/run.log SWITCH_TIMED_NETLIST=$(FIGURE_FLOORS)/input

test-figure-floors:
	@out=$(FIGURE_FLOORS); rm -rf $$out; mkdir -p $$out; touch -d '1 minute ago' $$out/input; \
	add () { python3 -c 'import sys; from decimal import Decimal; print(Decimal(sys.argv[1]) + Decimal(sys.argv[2]))' $$1 $$2; }; \
	python3 checks/figure.py --pending $(FIGURE_ROWS) > $$out/rows.log || { cat $$out/rows.log; echo "$@: FAIL, the rows do not read"; exit 1; }; \
	sed -n 's/^rows: \([^ ]*\) \([0-9.]*\), bar \([0-9.]*\)$$/\1 \2 \3/p' $$out/rows.log > $$out/barred; \
	status=0; tried=0; \
	for key in $$(sed -n 's/^rows: \(clock-root-phase-[^ ]*\|clock-sink-phase-[^ ]*\|switch-pulse-[^ ]*\) .*/\1/p' $$out/rows.log); do \
	    grep -q "^$$key " $$out/barred || { echo "$@: row $$key has no bar"; status=1; }; \
	done; \
	while read key figure bar; do \
	    corner=$${key##*-}; \
	    case $$key in \
	        clock-root-phase-*) step=clock-root-phase; rule=$$(printf '%s\n' $(CLOCK_ROOT_PHASE) | grep "^$$corner:"); \
	            line="mode_a $$corner: shortest phase at the root's output %s ns, figure of a test";; \
	        clock-sink-phase-*) step=clock-sink-phase; rule=$$(printf '%s\n' $(CLOCK_SINK_PHASE) | grep "^$$corner:"); \
	            line="mode_a $$corner: shortest phase at a sink %s ns (high) at test/CLK, figure of a test";; \
	        switch-pulse-*) step=$$key; rule=$$corner:$(SWITCH_PULSE_LIMIT); \
	            line="SWITCH PASS: 12 switches, 8 of 8 close edge pairs, 6 frames, shortest pulse %s ns, figure of a test";; \
	        *) echo "$@: no step for the row $$key"; status=1; continue;; \
	    esac; \
	    [ -n "$$rule" ] || { echo "$@: $$step has no rule at $$corner"; status=1; continue; }; \
	    tried=$$((tried + 1)); \
	    for case in under floor row; do \
	        mkdir -p $$out/$$key/$$case; \
	        log=$$out/$$key/$$case/clock_latency.mode_a.$$corner.log; \
	        [ $$step = $$key ] && log=$$out/$$key/$$case/run.log; \
	        rows=$(FIGURE_ROWS); \
	        case $$case in \
	            under) value=$$(add $$figure -0.0001);; \
	            floor) value=$$(add $${rule#*:} 0.001); rows=$$out/$$key/$$case/rows; \
	                   awk -v key=$$key -v low=$$(add $$bar -0.0001) '$$1 == key { $$2 = low } 1' $(FIGURE_ROWS) > $$rows;; \
	            row) value=$$figure;; \
	        esac; \
	        printf "$$line\n" $$value > $$log; \
	        FIGURE_OPEN_MARKS= $(call FLOOR_STEP,$$step,$$out/$$key/$$case,$$rule,$$rows) > $$out/$$key/$$case.log 2>&1; \
	        echo $$? > $$out/$$key/$$case.status; \
	    done; \
	    python3 checks/figure.py --pending $$out/$$key/floor/rows > $$out/$$key/floor_rows.log 2>&1 && \
	        { echo "$@: the rows passed $$key under its bar"; status=1; }; \
	    under=$$(add $$figure -0.0001); low=$$(add $$bar -0.0001); \
	    { [ "$$(cat $$out/$$key/under.status)" != 0 ] && \
	      grep -q "^$$key: $$under ns .* worse than the row's $$figure ns: FAIL$$" $$out/$$key/under.log; } || \
	        { sed 's/^/    /' $$out/$$key/under.log; echo "$@: $$key at $$under ns did not fail as worse than its row"; status=1; }; \
	    { [ "$$(cat $$out/$$key/floor.status)" != 0 ] && \
	      grep -q "^$$key: .* row $$key holds $$low, under its bar $$bar: FAIL$$" $$out/$$key/floor.log && \
	      grep -q "^rows: .* row $$key holds $$low, under its bar $$bar: FAIL$$" $$out/$$key/floor_rows.log; } || \
	        { sed 's/^/    /' $$out/$$key/floor.log $$out/$$key/floor_rows.log; echo "$@: a $$key row at $$low ns did not fail under its bar"; status=1; }; \
	    { [ "$$(cat $$out/$$key/row.status)" = 0 ] && grep -q "^$$key: $$figure ns .*: open$$" $$out/$$key/row.log; } || \
	        { sed 's/^/    /' $$out/$$key/row.log; echo "$@: $$key at its row's $$figure ns did not stay open"; status=1; }; \
	    grep -h "^$$key: .*: \(FAIL\|open\)$$" $$out/$$key/under.log $$out/$$key/floor.log $$out/$$key/row.log | sed 's/^/    /'; \
	done < $$out/barred; \
	[ $$tried -gt 0 ] || { echo "$@: no row with a bar in $(FIGURE_ROWS)"; status=1; }; \
	[ $$status = 0 ] || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: pass, $$tried rows, each failed 0.1 ps under its figure and under its bar, and open at its figure"
