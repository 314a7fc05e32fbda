# ----------------------------------------------------------------------------
# clock.mk : clock latency and skew by mode and corner
# ----------------------------------------------------------------------------

.PHONY: check-clock

CLOCK_DEF ?= $(FLOW_BUILD)/7_final.def

# Each corner takes its own parasitics, CLOCK_DEF's stem with the corner's
# name, as the final stage writes them. A missing file fails the check,
# unless CLOCK_ESTIMATE=1 lets the placement estimate stand in.
CLOCK_ESTIMATE ?= 0

check-clock:
	@mkdir -p $(FLOW_BUILD)/logs
	@for mode in mode_a mode_b; do \
	    for corner in slow fast; do \
	        log=$(FLOW_BUILD)/logs/clock_latency.$$mode.$$corner.log; \
	        spef=$(CLOCK_DEF:.def=).$$corner.spef; \
	        if [ ! -f $$spef ]; then \
	            spef=; \
	            [ "$(CLOCK_ESTIMATE)" = 1 ] || { echo "FAIL: no parasitics $(CLOCK_DEF:.def=).$$corner.spef" > $$log; continue; }; \
	        fi; \
	        FLOW_VIEWS=$(FLOW_VIEWS) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef \
	        MODE_A_SDC=$(MODE_A_SDC) MODE_B_SDC=$(MODE_B_SDC) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        $(OPENROAD) -no_init -exit checks/clock_latency.tcl > $$log 2>&1 & \
	    done; \
	done; \
	wait; \
	status=0; \
	for mode in mode_a mode_b; do \
	    for corner in slow fast; do \
	        log=$(FLOW_BUILD)/logs/clock_latency.$$mode.$$corner.log; \
	        grep -E '^(mode_|core_clk|parasitics|clock latency|FAIL)' $$log; \
	        grep -q '^clock latency: pass' $$log || status=1; \
	    done; \
	done; \
	exit $$status
