# ----------------------------------------------------------------------------
# clock.mk : clock latency and skew by mode and corner
# ----------------------------------------------------------------------------

.PHONY: check-clock test-clock-check report-clock-root test-clock-root
.PHONY: clock-sink-phase clock-root-phase test-clock-sink-phase

CLOCK_DEF     ?= $(FLOW_BUILD)/7_final.def
SHIFT_SDC     ?= constraints/shift.sdc
CLOCK_MODES   ?= mode_a mode_b shift
CLOCK_CORNERS ?= slow typical fast
CLOCK_LOGS    ?= $(FLOW_BUILD)/logs

# Each session loads the whole routed design with its parasitics, about
# 2 GB and 2 minutes, so only a few run side by side.
CLOCK_JOBS ?= 3

# Each corner takes its own parasitics, CLOCK_DEF's stem with the corner's
# name, as the final stage writes them. A missing file fails the check,
# unless CLOCK_ESTIMATE=1 lets the placement estimate stand in.
CLOCK_ESTIMATE ?= 0

CLOCK_ENV = FLOW_VIEWS=$(FLOW_VIEWS) CLOCK_DEF=$(CLOCK_DEF) CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) \
            MODE_A_SDC=$(MODE_A_SDC) MODE_B_SDC=$(MODE_B_SDC) SHIFT_SDC=$(SHIFT_SDC)

check-clock:
	@mkdir -p $(CLOCK_LOGS)
	@for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        while [ $$(jobs -rp | wc -l) -ge $(CLOCK_JOBS) ]; do wait -n; done; \
	        spef=$(CLOCK_DEF:.def=).$$corner.spef; \
	        if [ ! -f $$spef ] && [ "$(CLOCK_ESTIMATE)" = 1 ]; then spef=; fi; \
	        $(CLOCK_ENV) CLOCK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        timeout 1800 $(OPENROAD) -no_init -exit checks/clock_latency.tcl \
	            > $(CLOCK_LOGS)/clock_latency.$$mode.$$corner.log 2>&1 & \
	    done; \
	done; \
	wait; \
	sessions=0; failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CLOCK_LOGS)/clock_latency.$$mode.$$corner.log; \
	        sessions=$$((sessions + 1)); \
	        grep -E "^($$mode $$corner: (arrival|steady phases|shortest phase|clock gates)|FAIL|clock latency)" $$log; \
	        if ! grep -q '^clock latency: pass$$' $$log; then \
	            failed=$$((failed + 1)); \
	            grep -q '^clock latency: FAIL$$' $$log || { echo "FAIL: $$mode $$corner: no verdict in $$log"; tail -5 $$log; }; \
	        fi; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "check-clock: pass, $$sessions of $$sessions sessions"; \
	else \
	    echo "check-clock: FAIL, $$failed of $$sessions sessions"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock root variants
# ----------------------------------------------------------------------------

# Each variant puts sys_clk on one NAND3 input and one cell in each input
# stage ahead of the combiner, on the routed layout and its parasitics. Mode
# A gives the steady core_clk phases at the combiner's output and the
# shortest at the registers, one session a corner; mode B at ss gives the
# latest register with the late derate, which rejects a variant over the
# insertion limit. The table fails unless every variant has every figure.
CLOCK_ROOT_OUT       ?= build/clock/root_sweep
CLOCK_ROOT_CORNERS   ?= slow typical fast
CLOCK_ROOT_PINS      ?= A B C
CLOCK_ROOT_STAGES    ?= clkinv_2 clkinv_4 nand3_2 nand3_4
CLOCK_ROOT_SESSIONS   = $(CLOCK_ROOT_CORNERS:%=mode_a:%) mode_b:slow
CLOCK_ROOT_INSERTION := 4.0

report-clock-root:
	@out=$(CLOCK_ROOT_OUT); mkdir -p $$out; rm -f $$out/*.log $$out/*.spef $$out/table.txt; \
	for session in $(CLOCK_ROOT_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; sdc=$(MODE_A_SDC); [ $$mode = mode_b ] && sdc=$(MODE_B_SDC); \
	    mkdir -p $$out/$$mode; \
	    SWEEP_MODE=$$mode SWEEP_SDC=$$sdc SWEEP_CORNER=$$corner SWEEP_SPEF=$(CLOCK_DEF:.def=).$$corner.spef SWEEP_WORK=$$out/$$mode \
	    SWEEP_PINS="$(CLOCK_ROOT_PINS)" SWEEP_STAGES="$(CLOCK_ROOT_STAGES)" \
	    CLOCK_DEF=$(CLOCK_DEF) FLOW_VIEWS=$(FLOW_VIEWS) \
	    timeout 1800 $(OPENROAD) -no_init -exit checks/clock_root_sweep.tcl > $$out/$$mode.$$corner.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for session in $(CLOCK_ROOT_SESSIONS); do \
	    log=$(CLOCK_ROOT_OUT)/$${session%%:*}.$${session#*:}.log; \
	    grep -E '^(FAIL|[a-z]+: as built)' $$log; \
	    if ! grep -q '^clock root sweep: pass$$' $$log; then \
	        failed=$$((failed + 1)); \
	        grep -q '^clock root sweep: FAIL$$' $$log || { echo "FAIL: $$session: no verdict in $$log"; tail -5 $$log; }; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "report-clock-root: FAIL, $$failed sessions"; exit 1; }; \
	variants=$$(( $(words $(CLOCK_ROOT_PINS)) * $(words $(CLOCK_ROOT_STAGES)) )); \
	cat $$out/*.log | awk -v corners="$(CLOCK_ROOT_CORNERS)" -v variants=$$variants -v limit=$(CLOCK_ROOT_INSERTION) ' \
	    $$1 == "variant" { \
	        key = $$4 " " substr($$5, 1, length($$5) - 1); \
	        if ($$2 == "mode_b") { insertion[key] = $$(NF - 1); next } \
	        if (!(key in seen)) { seen[key] = 1; order[++keys] = key } \
	        root[key, $$3] = $$13; sink[key, $$3] = $$(NF - 4); \
	    } \
	    END { \
	        count = split(corners, corner, " "); \
	        printf "%-4s %-9s", "pin", "stage"; \
	        for (c = 1; c <= count; c++) printf "  %-17s", corner[c] " root/registers"; \
	        printf "  %-14s %s\n", "B ss latest", "verdict"; \
	        base = "A clkinv_2"; \
	        for (k = 1; k <= keys; k++) { \
	            key = order[k]; split(key, part, " "); \
	            printf "%-4s %-9s", part[1], part[2]; \
	            good = 1; \
	            for (c = 1; c <= count; c++) { \
	                if (!((key, corner[c]) in root)) { print ""; print "FAIL: " key " has no " corner[c] " row"; exit 1 } \
	                printf "  %.4f / %.4f  ", root[key, corner[c]], sink[key, corner[c]]; \
	                if (sink[key, corner[c]] + 0 < sink[base, corner[c]] + 0 || root[key, corner[c]] + 0 < root[base, corner[c]] + 0) good = 0; \
	            } \
	            if (!(key in insertion)) { print ""; print "FAIL: " key " has no mode B insertion"; exit 1 } \
	            verdict = (insertion[key] + 0 > limit) ? "rejected, over " limit " ns" : (key == base ? "as planned" : (good ? "at least as good at every corner" : "worse at some corner")); \
	            printf "  %-14s %s\n", insertion[key] " ns", verdict; \
	        } \
	        if (keys != variants) { print "FAIL: " keys " of " variants " variants timed"; exit 1 } \
	    }' > $$out/table.txt || { cat $$out/table.txt; echo "report-clock-root: FAIL"; exit 1; }; \
	cat $$out/table.txt; \
	echo "report-clock-root: pass, table in $$out/table.txt"

# ----------------------------------------------------------------------------
# Steady core_clk phases from sys_clk
# ----------------------------------------------------------------------------

# Each corner's figure is read from the mode A session of the last clock
# check, printed to 0.01 ps. The combiner's output and the register clock
# pins are both held to half a sys_clk period. A figure under it, or over it
# by less than the resolution, needs a row, which holds the figure of the
# best built layout that met every bar. The bars are in checks/figure.py.
CLOCK_SINK_PHASE := slow:4.6295 typical:4.6295 fast:4.6295
CLOCK_ROOT_PHASE := slow:4.6295 typical:4.6295 fast:4.6295

# $(1) step, $(2) corners with their bounds, $(3) place in the log line
define clock_phase_step
	@status=0; \
	for entry in $(2); do \
	    corner=$${entry%%:*}; \
	    $(call judge_figure,$(1)-$$corner,$(CLOCK_LOGS)/clock_latency.mode_a.$$corner.log,^mode_a $$corner: shortest phase $(3) ([0-9.]+) ns,$${entry#*:},$(CLOCK_DEF)) || status=1; \
	done; \
	exit $$status
endef

clock-sink-phase:
	$(call clock_phase_step,clock-sink-phase,$(CLOCK_SINK_PHASE),at a sink)

clock-root-phase:
	$(call clock_phase_step,clock-root-phase,$(CLOCK_ROOT_PHASE),at the root's output)

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

# A chain of delay cells in front of one leaf register must fail the skew
CLOCK_TEST_DIR ?= build/clock/bad_layout

test-clock-check:
	python3 tests/cases/clock_bad_layout.py --def $(CLOCK_DEF) --views $(FLOW_VIEWS) \
	    --sdc $(MODE_A_SDC) --spef $(CLOCK_DEF:.def=).fast.spef --openroad $(OPENROAD) \
	    --work $(CLOCK_TEST_DIR)

# A stage cell that the kit lacks leaves a variant untimed, which must fail
test-clock-root:
	@out=$(CLOCK_ROOT_OUT)/test; mkdir -p $$out; \
	if $(MAKE) --no-print-directory report-clock-root CLOCK_ROOT_OUT=$$out CLOCK_ROOT_CORNERS=fast \
	        CLOCK_ROOT_PINS=C CLOCK_ROOT_STAGES="clkinv_2 clkinv_3" > $$out.log 2>&1; then \
	    echo "test-clock-root: FAIL, the report passed with a missing cell"; exit 1; \
	fi; \
	grep -q '^FAIL: fast: sys_clk on C, clkinv_3' $$out.log || \
	    { echo "test-clock-root: FAIL, the report failed for another reason"; tail -5 $$out.log; exit 1; }; \
	grep '^FAIL' $$out.log | head -3; \
	echo "test-clock-root: pass, an untimed variant fails the report"

# The delayed register of the layout above must fail the fast sink-phase
# figure without a row and with a row at the key's bar, which is better than
# its figure, while the unchanged layout under the same estimate passes with
# that row, open or meeting the test's rule. No lower row reads, since a row
# under its bar fails every step.
CLOCK_PHASE_TEST = $(MAKE) --no-print-directory clock-sink-phase CLOCK_SINK_PHASE=fast:4.5708 \
                   FIGURE_ROWS=$(CLOCK_TEST_DIR)/phase/$(1) CLOCK_LOGS=$(CLOCK_TEST_DIR)/phase/$(2) \
                   CLOCK_DEF=$(3) > $(CLOCK_TEST_DIR)/phase/$(2).$(1).log 2>&1

test-clock-sink-phase:
	@out=$(CLOCK_TEST_DIR)/phase; mkdir -p $$out/clean $$out/delayed; \
	for layout in clean delayed; do \
	    test -f $(CLOCK_TEST_DIR)/$${layout}_estimate.log || { echo "$@: no $${layout}_estimate.log, run test-clock-check first"; exit 1; }; \
	    cp $(CLOCK_TEST_DIR)/$${layout}_estimate.log $$out/$$layout/clock_latency.mode_a.fast.log; \
	done; \
	: > $$out/no_row; \
	bar=$$(python3 checks/figure.py clock-sink-phase-fast --bar) || { echo "$@: FAIL, $$bar"; exit 1; }; \
	echo "clock-sink-phase-fast  $$bar  row at the bar, better than the delayed register" > $$out/row; \
	status=0; \
	$(call CLOCK_PHASE_TEST,no_row,delayed,$(CLOCK_TEST_DIR)/delayed_register.def) && status=1; \
	$(call CLOCK_PHASE_TEST,row,delayed,$(CLOCK_TEST_DIR)/delayed_register.def) && status=1; \
	$(call CLOCK_PHASE_TEST,row,clean,$(CLOCK_DEF)) || status=1; \
	cat $$out/delayed.no_row.log $$out/delayed.row.log $$out/clean.row.log; \
	grep -q '^clock-sink-phase-fast: .* no row in .*: FAIL' $$out/delayed.no_row.log || status=1; \
	grep -q "^clock-sink-phase-fast: .* worse than the row's $$bar ns: FAIL" $$out/delayed.row.log || status=1; \
	grep -Eq "^clock-sink-phase-fast: .* (no worse than the row's $$bar ns: open|meets the rule, remove the row .*: pass)" $$out/clean.row.log || status=1; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, the sink-phase step did not tell the delayed register apart"; exit 1; fi; \
	echo "$@: pass, the delayed register fails the sink-phase figure with and without a row"
