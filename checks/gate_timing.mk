# ----------------------------------------------------------------------------
# gate_timing.mk : clock gate enable timing by mode and corner
# ----------------------------------------------------------------------------

.PHONY: check-gate-timing test-gate-timing

GATE_TIMING_MODES   ?= mode_a mode_b shift
GATE_TIMING_CORNERS ?= slow fast
GATE_TIMING_LOGS    ?= $(FLOW_BUILD)/logs
GATE_TIMING_TEST    ?= build/gate_timing/test

# Each session loads the whole routed design with its parasitics, about
# 2 GB and a minute and a half, so only a few run side by side. An empty
# thread count takes the layout settings' own.
GATE_TIMING_JOBS    ?= 3
GATE_TIMING_THREADS ?=

GATE_TIMING_ENV = FLOW_VIEWS=$(FLOW_VIEWS) CLOCK_DEF=$(CLOCK_DEF) GATE_TIMING_THREADS=$(GATE_TIMING_THREADS) \
                  MODE_A_SDC=$(MODE_A_SDC) MODE_B_SDC=$(MODE_B_SDC) SHIFT_SDC=$(SHIFT_SDC)

# A session passes only with its summary line and its closing line both
# saying pass, so that a crash or a timeout fails it
check-gate-timing:
	@mkdir -p $(GATE_TIMING_LOGS)
	@for mode in $(GATE_TIMING_MODES); do \
	    for corner in $(GATE_TIMING_CORNERS); do \
	        while [ $$(jobs -rp | wc -l) -ge $(GATE_TIMING_JOBS) ]; do wait -n; done; \
	        $(GATE_TIMING_ENV) GATE_TIMING_SPEF=$(CLOCK_DEF:.def=).$$corner.spef \
	        GATE_TIMING_MODE=$$mode GATE_TIMING_CORNER=$$corner \
	        timeout 1800 $(OPENROAD) -no_init -exit checks/gate_timing.tcl \
	            > $(GATE_TIMING_LOGS)/gate_timing.$$mode.$$corner.log 2>&1 & \
	    done; \
	done; \
	wait; \
	sessions=0; failed=0; \
	for mode in $(GATE_TIMING_MODES); do \
	    for corner in $(GATE_TIMING_CORNERS); do \
	        log=$(GATE_TIMING_LOGS)/gate_timing.$$mode.$$corner.log; \
	        sessions=$$((sessions + 1)); \
	        grep -E "^($$mode $$corner: (gate|test) enables|FAIL)" $$log; \
	        if ! grep -q "^$$mode $$corner: gate enables: .*: pass$$" $$log || ! grep -q '^gate timing: pass$$' $$log; then \
	            failed=$$((failed + 1)); \
	            grep -q '^gate timing: FAIL$$' $$log || { echo "FAIL: $$mode $$corner: no verdict in $$log"; tail -5 $$log; }; \
	        fi; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "check-gate-timing: pass, $$sessions of $$sessions sessions"; \
	else \
	    echo "check-gate-timing: FAIL, $$failed of $$sessions sessions"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Failing input
# ----------------------------------------------------------------------------

# Mode A with sys_clk cut to 2 ns must fail on negative setup slack at an
# enable and on nothing else, at the slow corner
test-gate-timing:
	@out=$(GATE_TIMING_TEST); rm -rf $$out; mkdir -p $$out/constraints; \
	cp $(dir $(MODE_A_SDC))*.sdc $$out/constraints/; \
	sed -i 's/^set sys_period .*/set sys_period 2.0/' $$out/constraints/clocks.sdc; \
	grep -q '^set sys_period 2.0$$' $$out/constraints/clocks.sdc || \
	    { echo "$@: FAIL, no sys_clk period to cut in $(dir $(MODE_A_SDC))clocks.sdc"; exit 1; }; \
	if $(MAKE) --no-print-directory check-gate-timing GATE_TIMING_MODES=mode_a GATE_TIMING_CORNERS=slow \
	        MODE_A_SDC=$$out/constraints/$(notdir $(MODE_A_SDC)) GATE_TIMING_LOGS=$$out > $$out/check.log 2>&1; then \
	    cat $$out/check.log; echo "$@: FAIL, the check passed a 2 ns sys_clk"; exit 1; \
	fi; \
	cat $$out/check.log; \
	log=$$out/gate_timing.mode_a.slow.log; \
	grep -Eq '^FAIL: mode_a slow: setup slack -[0-9.]+ ns at .*, [0-9]+ enable pins negative$$' $$log && \
	grep -q '^mode_a slow: gate enables: .*: FAIL$$' $$log && \
	[ $$(grep -c '^FAIL: ' $$log) -eq 1 ] || \
	    { echo "$@: FAIL, the check failed for another reason"; exit 1; }; \
	echo "$@: pass, a 2 ns sys_clk fails the enable setup check"
