# ----------------------------------------------------------------------------
# power.mk : workload power by group per mode and corner
# ----------------------------------------------------------------------------

.PHONY: report-power signoff-power test-power test-power-fast test-power-gates test-power-line

POWER_OUT        ?= build/power
POWER_DEF        ?= $(FLOW_BUILD)/7_final.def
POWER_PARASITICS ?= $(POWER_DEF:.def=)
POWER_MODES      ?= mode_a mode_b
POWER_CORNERS     = typical fast
POWER_ACTIVITY   ?= build/signoff/power/activity/activity.tcl
POWER_LIMITS     ?= signoff/pamba_fbc.limits.toml
POWER_TIMEOUT    ?= 900
POWER_BASELINE   ?= checks/power_baseline.tsv

# The layout must hold clock gates once the RTL instantiates them. Give
# POWER_GATES=optional to report a layout made before them.
POWER_GATES      ?= $(if $(shell grep -rlw fbc_clock_gate rtl 2>/dev/null),required,optional)

# The activity is the sign-off's count of the workload run on the final
# netlist: make it with "signoff run signoff/pamba_fbc.toml --only power
# --out build/signoff/power". The typical corner is that of sign-off. Each
# corner reads its own parasitics (POWER_PARASITICS.CORNER.spef), and every
# input is looked for before the first session starts, so that a missing
# fast corner fails at once. The corners run one after the other to bound
# memory, the two modes of a corner side by side.
report-power:
	@set -o pipefail; \
	out=$(POWER_OUT); mkdir -p $$out; \
	rm -f $$out/tables.txt; rm -rf $(POWER_CORNERS:%=$$out/%); \
	for file in $(POWER_DEF) $(POWER_ACTIVITY) $(POWER_CORNERS:%=$(POWER_PARASITICS).%.spef); do \
	    [ -r $$file ] || { echo "FAIL: cannot read $$file"; exit 1; }; \
	done; \
	for corner in $(POWER_CORNERS); do \
	    mkdir -p $$out/$$corner; \
	    for mode in $(POWER_MODES); do \
	        FLOW_VIEWS=$(FLOW_VIEWS) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_PARASITICS).$$corner.spef \
	        POWER_SDC=constraints/$$mode.sdc POWER_MODE=$$mode POWER_CORNER=$$corner \
	        POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$$out/$$corner \
	        timeout $(POWER_TIMEOUT) $(OPENROAD) -no_init -threads 4 -exit checks/power_groups.tcl \
	            > $$out/$$corner/$$mode.log 2>&1 & \
	    done; \
	    wait; \
	done; \
	python3 checks/power_tables.py --dir $$out --corners $(POWER_CORNERS) --modes $(POWER_MODES) \
	    --limits $(POWER_LIMITS) --activity $(POWER_ACTIVITY) --baseline $(POWER_BASELINE) \
	    --gates $(POWER_GATES) | tee $$out/tables.txt

# The report as a step of make signoff, on the activity of its whole run
signoff-power:
	@$(MAKE) --no-print-directory report-power POWER_ACTIVITY=$(SIGNOFF_OUT)/full/activity/activity.tcl

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

# The report must fail when the activity file is missing
test-power:
	@mkdir -p $(POWER_OUT); \
	if $(MAKE) --no-print-directory report-power POWER_MODES=mode_a POWER_OUT=$(POWER_OUT)/test \
	        POWER_ACTIVITY=$(POWER_OUT)/test/missing/activity.tcl > $(POWER_OUT)/test.log 2>&1; then \
	    echo "test-power: FAIL, the report passed without an activity file"; exit 1; \
	fi; \
	grep -q '^FAIL: .*missing/activity.tcl' $(POWER_OUT)/test.log || \
	    { echo "test-power: FAIL, the report failed for another reason"; tail -5 $(POWER_OUT)/test.log; exit 1; }; \
	grep '^FAIL' $(POWER_OUT)/test.log | head -3; \
	echo "test-power: pass, a missing activity file fails the report"

# The report must fail when only the typical parasitics are there
test-power-fast:
	@layout=$(POWER_OUT)/test_fast/layout; rm -rf $$layout; mkdir -p $$layout; \
	ln -s $(abspath $(POWER_PARASITICS)).typical.spef $$layout/7_final.typical.spef; \
	if $(MAKE) --no-print-directory report-power POWER_MODES=mode_a POWER_OUT=$(POWER_OUT)/test_fast \
	        POWER_PARASITICS=$$layout/7_final > $(POWER_OUT)/test_fast.log 2>&1; then \
	    echo "test-power-fast: FAIL, the report passed without fast parasitics"; exit 1; \
	fi; \
	grep -q '^FAIL: .*layout/7_final.fast.spef' $(POWER_OUT)/test_fast.log || \
	    { echo "test-power-fast: FAIL, the report failed for another reason"; tail -5 $(POWER_OUT)/test_fast.log; exit 1; }; \
	grep '^FAIL' $(POWER_OUT)/test_fast.log | head -3; \
	echo "test-power-fast: pass, missing fast parasitics fail the report"

# The tables must fail when the RTL has clock gates and the layout none. The
# sessions of the last report are copied with their gates taken out.
test-power-gates:
	@out=$(POWER_OUT)/test_gates; rm -rf $$out; mkdir -p $$out; \
	for corner in $(POWER_CORNERS); do \
	    [ -r $(POWER_OUT)/$$corner/mode_a.log ] || { echo "test-power-gates: FAIL, no report in $(POWER_OUT), run make report-power first"; exit 1; }; \
	    mkdir -p $$out/$$corner; cp $(POWER_OUT)/$$corner/mode_a.registers.tsv $$out/$$corner/; \
	    sed -E -e 's/^(power: mode_a clock gates in the (clock|register) group) [0-9]+ cells .*/\1 0 cells 0 0 0 0/' \
	        -e '/^cells: mode_a /s/ gates [0-9]+/ gates 0/' $(POWER_OUT)/$$corner/mode_a.log > $$out/$$corner/mode_a.log; \
	done; \
	if python3 checks/power_tables.py --dir $$out --corners $(POWER_CORNERS) --modes mode_a --limits $(POWER_LIMITS) \
	        --activity $(POWER_ACTIVITY) --baseline $(POWER_BASELINE) --gates required > $$out/tables.txt 2>&1; then \
	    echo "test-power-gates: FAIL, the tables passed without clock gates"; exit 1; \
	fi; \
	grep -q '^FAIL: .*clock gates' $$out/tables.txt || \
	    { echo "test-power-gates: FAIL, the tables failed for another reason"; tail -3 $$out/tables.txt; exit 1; }; \
	grep '^FAIL' $$out/tables.txt | head -3; \
	echo "test-power-gates: pass, a layout without clock gates fails the report where the RTL has them"

# The tables must fail on a session line they cannot read
test-power-line:
	@out=$(POWER_OUT)/test_line; rm -rf $$out; mkdir -p $$out; \
	for corner in $(POWER_CORNERS); do \
	    [ -r $(POWER_OUT)/$$corner/mode_a.log ] || { echo "test-power-line: FAIL, no report in $(POWER_OUT), run make report-power first"; exit 1; }; \
	    mkdir -p $$out/$$corner; cp $(POWER_OUT)/$$corner/mode_a.registers.tsv $$out/$$corner/; \
	    sed -E 's/^(power: mode_a clock root [0-9]+ cells) .*/\1 n\/a/' $(POWER_OUT)/$$corner/mode_a.log > $$out/$$corner/mode_a.log; \
	done; \
	if python3 checks/power_tables.py --dir $$out --corners $(POWER_CORNERS) --modes mode_a --limits $(POWER_LIMITS) \
	        --activity $(POWER_ACTIVITY) --baseline $(POWER_BASELINE) --gates optional > $$out/tables.txt 2>&1; then \
	    echo "test-power-line: FAIL, the tables passed with an unreadable line"; exit 1; \
	fi; \
	grep -q "^FAIL: .*unparsed line 'power: mode_a clock root" $$out/tables.txt || \
	    { echo "test-power-line: FAIL, the tables failed for another reason"; tail -3 $$out/tables.txt; exit 1; }; \
	grep '^FAIL' $$out/tables.txt | head -3; \
	echo "test-power-line: pass, an unreadable session line fails the report"
