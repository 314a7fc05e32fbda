# ----------------------------------------------------------------------------
# clock_delta.mk : clock figures of ECO 1 against its base
# ----------------------------------------------------------------------------

.PHONY: eco-clock-delta test-eco-clock-delta

# ----------------------------------------------------------------------------
# Clock figures of the ECO against the base
# ----------------------------------------------------------------------------

# Every figure of the clock check sessions and the timed switch runs is
# paired at its printed resolution. A pair over 1 ps apart, or a missing
# log or figure, fails the step, and every pair that moved at all is listed.
ECO_CLOCK_BASE_LOGS ?= build/flow/logs
ECO_CLOCK_LOGS      ?= build/eco/flow/logs
ECO_CLOCK_BASE_RUNS ?= build/sim
ECO_CLOCK_RUNS      ?= build/eco/sim
ECO_CLOCK_BASE_DEF  ?= build/flow/7_final.def
ECO_CLOCK_DEF       ?= build/eco/flow/7_final.def
ECO_CLOCK_LIMIT     := 1

ECO_CLOCK_DELTA = python3 checks/clock_delta.py --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
                  --switch-corners slow fast --limit-ps $(ECO_CLOCK_LIMIT) \
                  --base-logs $(ECO_CLOCK_BASE_LOGS) --base-runs $(ECO_CLOCK_BASE_RUNS) \
                  --base-inputs $(ECO_CLOCK_BASE_DEF) --base-netlists $(ECO_CLOCK_BASE_DEF:.def=.v)

eco-clock-delta:
	@$(ECO_CLOCK_DELTA) --eco-logs $(ECO_CLOCK_LOGS) --eco-runs $(ECO_CLOCK_RUNS) \
	    --eco-inputs $(ECO_CLOCK_DEF) --eco-netlists $(ECO_CLOCK_DEF:.def=.v)

# Copies of the base's logs stand in for the ECO's. One root phase moved by
# 2 ps must fail, one sink phase moved by 0.01 ps must pass as a finding, and
# a missing session log must fail.
ECO_CLOCK_TEST := $(FIGURE_WORK)/eco_delta

# $(1) case
ECO_CLOCK_CASE = $(ECO_CLOCK_DELTA) --eco-logs $(ECO_CLOCK_TEST)/$(1)/logs --eco-runs $(ECO_CLOCK_TEST)/$(1)/sim \
                 > $(ECO_CLOCK_TEST)/$(1).log 2>&1

test-eco-clock-delta:
	@out=$(ECO_CLOCK_TEST); rm -rf $$out; \
	for case in moved finding missing; do \
	    mkdir -p $$out/$$case/logs; \
	    cp $(ECO_CLOCK_BASE_LOGS)/clock_latency.*.log $$out/$$case/logs/ || exit 1; \
	    for corner in slow fast; do \
	        mkdir -p $$out/$$case/sim/switch-$$corner; \
	        cp $(ECO_CLOCK_BASE_RUNS)/switch-$$corner/run.log $$out/$$case/sim/switch-$$corner/ || exit 1; \
	    done; \
	done; \
	move () { python3 -c 'import re, sys; from decimal import Decimal; \
	    path, pattern, delta = sys.argv[1:]; text = open(path).read(); \
	    moved, count = re.subn(pattern, lambda m: m.group(1) + str(Decimal(m.group(2)) + Decimal(delta)), text, flags=re.M); \
	    count == 1 or sys.exit(f"{count} figures of {pattern} in {path}"); open(path, "w").write(moved)' "$$@"; }; \
	move $$out/moved/logs/clock_latency.mode_a.slow.log "^(mode_a slow: shortest phase at the root's output )([0-9.]+)" 0.002 || exit 1; \
	move $$out/finding/logs/clock_latency.mode_a.fast.log "^(mode_a fast: shortest phase at a sink )([0-9.]+)" 0.00001 || exit 1; \
	rm $$out/missing/logs/clock_latency.shift.typical.log; \
	status=0; \
	$(call ECO_CLOCK_CASE,moved) && status=1; \
	$(call ECO_CLOCK_CASE,finding) || status=1; \
	$(call ECO_CLOCK_CASE,missing) && status=1; \
	grep -q "^FAIL: eco-clock-delta: mode_a slow root phase +2 ps, over $(ECO_CLOCK_LIMIT) ps$$" $$out/moved.log && \
	    grep -q "^eco-clock-delta: FAIL, 1 of [0-9]* figures moved by more than $(ECO_CLOCK_LIMIT) ps, 0 missing, 1 moved at all$$" $$out/moved.log || \
	    { tail -n 5 $$out/moved.log; echo "$@: the 2 ps move did not fail alone"; status=1; }; \
	grep -q "^eco-clock-delta: moved: mode_a fast sink phase +0.01 ps$$" $$out/finding.log && \
	    grep -q "^eco-clock-delta: pass, .* 1 moved at all$$" $$out/finding.log || \
	    { tail -n 5 $$out/finding.log; echo "$@: the 0.01 ps move did not pass as a finding"; status=1; }; \
	grep -q "^FAIL: eco-clock-delta: missing shift typical root phase: ECO: no log .*clock_latency.shift.typical.log$$" $$out/missing.log && \
	    grep -q "^eco-clock-delta: FAIL, 0 of [0-9]* figures .*, 10 missing, 0 moved at all$$" $$out/missing.log || \
	    { tail -n 5 $$out/missing.log; echo "$@: the missing log did not fail"; status=1; }; \
	grep -h "^\(FAIL: \|eco-clock-delta: \(moved: \|pass\|FAIL\)\)" $$out/moved.log $$out/finding.log $$out/missing.log | sed 's/^/    /'; \
	[ $$status = 0 ] || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: pass, a 2 ps move and a missing log fail, a 0.01 ps move passes as a finding"
