# ----------------------------------------------------------------------------
# clock.mk : clock latency and skew by mode and corner
# ----------------------------------------------------------------------------

.PHONY: check-clock test-clock-check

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
	        grep -E "^($$mode $$corner: (arrival|steady phases|shortest phase)|FAIL|clock latency)" $$log; \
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
# Failing input
# ----------------------------------------------------------------------------

# A chain of delay cells in front of one leaf register must fail the skew
CLOCK_TEST_DIR ?= build/clock/bad_layout

test-clock-check:
	python3 tests/cases/clock_bad_layout.py --def $(CLOCK_DEF) --views $(FLOW_VIEWS) \
	    --sdc $(MODE_A_SDC) --spef $(CLOCK_DEF:.def=).fast.spef --openroad $(OPENROAD) \
	    --work $(CLOCK_TEST_DIR)
