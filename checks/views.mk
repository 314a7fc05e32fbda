# ----------------------------------------------------------------------------
# views.mk : hand-off abstract and constraints held to the layout
# ----------------------------------------------------------------------------

.PHONY: check-abstract test-abstract-check check-constraints test-constraints-check \
        test-constraints-check-exception test-handoff-corner

OPENROAD       ?= openroad
FLOW_BUILD     ?= build/flow
FLOW_VIEWS     ?= $(FLOW_BUILD)/views
HANDOFF_DIR    ?= build/handoff
VIEWS_BUILD    ?= build/views
SIGNOFF_REPORT ?= build/signoff/full/report.json

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

ABSTRACT_LEF    ?= $(HANDOFF_DIR)/pamba_fbc.lef
ABSTRACT_DEF    ?= $(FLOW_BUILD)/7_final.def
ABSTRACT_CONFIG ?= signoff/pamba_fbc.toml

# The abstract is copied first, because the hand-off can be rewritten
# while the check runs.
check-abstract:
	@mkdir -p $(VIEWS_BUILD)/abstract
	@cp $(ABSTRACT_LEF) $(VIEWS_BUILD)/abstract/pamba_fbc.lef || { echo "FAIL input: no abstract $(ABSTRACT_LEF)"; exit 1; }
	python3 checks/abstract_check.py --lef $(VIEWS_BUILD)/abstract/pamba_fbc.lef --def $(ABSTRACT_DEF) \
	    --config $(ABSTRACT_CONFIG) --work $(VIEWS_BUILD)/abstract --openroad $(OPENROAD)

test-abstract-check:
	@mkdir -p $(VIEWS_BUILD)/tests/abstract
	@cp $(ABSTRACT_LEF) $(VIEWS_BUILD)/tests/abstract/pamba_fbc.lef || { echo "FAIL input: no abstract $(ABSTRACT_LEF)"; exit 1; }
	python3 tests/cases/abstract_bad_lef.py --lef $(VIEWS_BUILD)/tests/abstract/pamba_fbc.lef --def $(ABSTRACT_DEF) \
	    --config $(ABSTRACT_CONFIG) --work $(VIEWS_BUILD)/tests/abstract

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

CONSTRAINTS_MODES     ?= mode_a mode_b shift
CONSTRAINTS_SDC_DIR   ?= $(HANDOFF_DIR)
CONSTRAINTS_NETLIST   ?= $(HANDOFF_DIR)/pamba_fbc.v
CONSTRAINTS_SPEF_SLOW ?= $(HANDOFF_DIR)/pamba_fbc.slow.spef
CONSTRAINTS_SPEF_FAST ?= $(HANDOFF_DIR)/pamba_fbc.fast.spef
CONSTRAINTS_WORK      ?= $(VIEWS_BUILD)/constraints
CONSTRAINTS_TOLERANCE ?= 0.002
CONSTRAINTS_SECONDS   ?= 1800
SIGNOFF_TIMING        ?= $(dir $(SIGNOFF_REPORT))timing

# Each mode is timed under the written and under the original constraints,
# one corner a session, slow for setup and fast for hold, and the four
# sessions of one mode run side by side. Besides each mode's worst slack,
# every port's worst slack and the endpoints that the path exceptions reach
# are compared with sign-off's per-endpoint tables and exception audit.
check-constraints:
	@rm -rf $(CONSTRAINTS_WORK)
	@mkdir -p $(CONSTRAINTS_WORK)/inputs
	@missing=; \
	for file in $(CONSTRAINTS_MODES:%=$(CONSTRAINTS_SDC_DIR)/pamba_fbc.%.sdc) $(CONSTRAINTS_NETLIST) \
	            $(CONSTRAINTS_SPEF_SLOW) $(CONSTRAINTS_SPEF_FAST); do \
	    [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	[ -z "$$missing" ] || { echo "FAIL input: no$$missing"; exit 1; }
	@cp $(CONSTRAINTS_MODES:%=$(CONSTRAINTS_SDC_DIR)/pamba_fbc.%.sdc) $(CONSTRAINTS_WORK)/inputs/
	@cp $(CONSTRAINTS_NETLIST) $(CONSTRAINTS_WORK)/inputs/pamba_fbc.v
	@cp $(CONSTRAINTS_SPEF_SLOW) $(CONSTRAINTS_WORK)/inputs/slow.spef
	@cp $(CONSTRAINTS_SPEF_FAST) $(CONSTRAINTS_WORK)/inputs/fast.spef
	@for mode in $(CONSTRAINTS_MODES); do \
	    for kind in original written; do \
	        sdc=constraints/$$mode.sdc; \
	        [ $$kind = written ] && sdc=$(CONSTRAINTS_WORK)/inputs/pamba_fbc.$$mode.sdc; \
	        for corner in slow fast; do \
	            log=$(CONSTRAINTS_WORK)/$$kind.$$mode.$$corner.log; \
	            ( CHECK_STEP=time CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	              CHECK_NETLIST=$(CONSTRAINTS_WORK)/inputs/pamba_fbc.v CHECK_SPEF=$(CONSTRAINTS_WORK)/inputs/$$corner.spef \
	              CHECK_VIEWS=$(FLOW_VIEWS) timeout $(CONSTRAINTS_SECONDS) \
	              $(OPENROAD) -no_init -threads 4 -exit checks/constraints_check.tcl > $$log 2>&1; \
	              echo "exit $$?" >> $$log ) & \
	        done; \
	    done; \
	    wait; \
	    echo "constraints: $$mode timed under the original and the written constraints"; \
	done
	@CHECK_STEP=compare CHECK_LOGS=$(CONSTRAINTS_WORK) CHECK_MODES="$(CONSTRAINTS_MODES)" \
	    CHECK_REPORT=$(SIGNOFF_REPORT) CHECK_SIGNOFF_TIMING=$(SIGNOFF_TIMING) CHECK_TOLERANCE=$(CONSTRAINTS_TOLERANCE) \
	    tclsh checks/constraints_check.tcl | tee $(CONSTRAINTS_WORK)/result.txt; \
	exit $${PIPESTATUS[0]}

# Mode A's written constraints without their derates must fail against the
# originals.
test-constraints-check:
	@rm -rf $(VIEWS_BUILD)/tests/constraints
	@mkdir -p $(VIEWS_BUILD)/tests/constraints/sdc
	@sed '/^set_timing_derate/d' $(CONSTRAINTS_SDC_DIR)/pamba_fbc.mode_a.sdc \
	    > $(VIEWS_BUILD)/tests/constraints/sdc/pamba_fbc.mode_a.sdc
	@! grep -q set_timing_derate $(VIEWS_BUILD)/tests/constraints/sdc/pamba_fbc.mode_a.sdc
	@$(MAKE) --no-print-directory check-constraints CONSTRAINTS_MODES=mode_a \
	    CONSTRAINTS_SDC_DIR=$(VIEWS_BUILD)/tests/constraints/sdc CONSTRAINTS_WORK=$(VIEWS_BUILD)/tests/constraints/run \
	    > $(VIEWS_BUILD)/tests/constraints/check.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|constraints check)' $(VIEWS_BUILD)/tests/constraints/check.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL mode_a: setup [-+][0-9.]+ ps from the original constraints' \
	        $(VIEWS_BUILD)/tests/constraints/check.log; then \
	    echo "pass: the constraints check rejects mode A's constraints without their derates"; \
	else \
	    echo "FAIL: the constraints check did not reject mode A's constraints without their derates (exit $$status)"; \
	    exit 1; \
	fi

# Mode A's written constraints without the hold false path from clk_sel and
# rst_n must fail, because the endpoints under false paths drop from 16 to 6.
test-constraints-check-exception:
	@rm -rf $(VIEWS_BUILD)/tests/constraints_exception
	@mkdir -p $(VIEWS_BUILD)/tests/constraints_exception/sdc
	@python3 tests/cases/constraints_drop_exception.py $(CONSTRAINTS_SDC_DIR)/pamba_fbc.mode_a.sdc \
	    $(VIEWS_BUILD)/tests/constraints_exception/sdc/pamba_fbc.mode_a.sdc
	@$(MAKE) --no-print-directory check-constraints CONSTRAINTS_MODES=mode_a \
	    CONSTRAINTS_SDC_DIR=$(VIEWS_BUILD)/tests/constraints_exception/sdc \
	    CONSTRAINTS_WORK=$(VIEWS_BUILD)/tests/constraints_exception/run \
	    > $(VIEWS_BUILD)/tests/constraints_exception/check.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|constraints check)' $(VIEWS_BUILD)/tests/constraints_exception/check.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL mode_a: exceptions: set_false_path reaches [0-9]+ endpoints under the written constraints' \
	        $(VIEWS_BUILD)/tests/constraints_exception/check.log; then \
	    echo "pass: the constraints check rejects mode A's constraints without the false path from clk_sel and rst_n"; \
	else \
	    echo "FAIL: the constraints check did not reject mode A's constraints without the false path from clk_sel and rst_n (exit $$status)"; \
	    exit 1; \
	fi

# Written constraints merged from three corners must stop a reader that
# names no corner or an unknown one, and a file without a corner in its name
# must not be merged.
test-handoff-corner:
	python3 tests/cases/handoff_no_corner.py --work $(VIEWS_BUILD)/tests/handoff_corner
