# ----------------------------------------------------------------------------
# power.mk : workload power by group in modes A and B
# ----------------------------------------------------------------------------

.PHONY: report-power test-power

POWER_OUT      ?= build/power
POWER_DEF      ?= $(FLOW_BUILD)/7_final.def
POWER_MODES    ?= mode_a mode_b
POWER_ACTIVITY ?= build/signoff/power/activity/activity.tcl
POWER_LIMITS   ?= signoff/pamba_fbc.limits.toml
POWER_TIMEOUT  ?= 900

# The activity is the sign-off's count of the workload run on the final
# netlist: make it with "signoff run signoff/pamba_fbc.toml --only power
# --out build/signoff/power". Power is taken at the typical corner, as in
# sign-off, and the two modes run side by side.
report-power:
	@set -o pipefail; \
	out=$(POWER_OUT); mkdir -p $$out; rm -f $$out/*.log $$out/*.tsv $$out/tables.txt; \
	for mode in $(POWER_MODES); do \
	    FLOW_VIEWS=$(FLOW_VIEWS) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_DEF:.def=).typical.spef \
	    POWER_SDC=constraints/$$mode.sdc POWER_MODE=$$mode POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$$out \
	    timeout $(POWER_TIMEOUT) $(OPENROAD) -no_init -threads 4 -exit checks/power_groups.tcl \
	        > $$out/$$mode.log 2>&1 & \
	done; \
	wait; \
	python3 checks/power_tables.py --dir $$out --modes $(POWER_MODES) --limits $(POWER_LIMITS) \
	    --activity $(POWER_ACTIVITY) | tee $$out/tables.txt

# ----------------------------------------------------------------------------
# Failing input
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