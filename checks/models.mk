# ----------------------------------------------------------------------------
# models.mk : timing models against flat timing, and a bad model
# ----------------------------------------------------------------------------

.PHONY: check-models model-arc-excess test-model-check test-model-check-async test-model-arc-excess

MODEL_DIR        ?= $(or $(HANDOFF_DIR),build/handoff)
MODEL_NETLIST    ?= $(FLOW_BUILD)/7_final.v
MODEL_SPEF_STEM  ?= $(FLOW_BUILD)/7_final
MODEL_CHECK_WORK ?= build/models/check
MODEL_LOG        ?= build/models/check.log
MODEL_JOBS       ?= 3
MODEL_TEST_WORK  ?= build/models
MODEL_LIBS        = $(foreach mode,mode_a mode_b shift,$(foreach corner,slow typical fast,\
                        $(MODEL_DIR)/pamba_fbc_$(mode)_$(corner).lib))

# The check fails on every rule but the tolerance of the arcs, whose
# largest excess it writes to the log for the excess step
check-models:
	@mkdir -p $(dir $(MODEL_LOG))
	set -o pipefail; python3 checks/model_check.py --models $(MODEL_DIR) --netlist $(MODEL_NETLIST) \
	    --spef-stem $(MODEL_SPEF_STEM) --views $(FLOW_VIEWS) --work $(MODEL_CHECK_WORK) --jobs $(MODEL_JOBS) \
	    | tee $(MODEL_LOG)

# ----------------------------------------------------------------------------
# Largest excess over the tolerance
# ----------------------------------------------------------------------------

# The specification's tolerance is the rule, so any excess misses it
MODEL_EXCESS_PATTERN := ^model check: largest excess over the tolerance ([0-9.]+) ps,
MODEL_EXCESS_INPUTS  ?= $(MODEL_LIBS)

model-arc-excess:
	@$(call judge_figure,model-arc-excess,$(MODEL_LOG),$(MODEL_EXCESS_PATTERN),0,$(MODEL_EXCESS_INPUTS),at-most,ps)

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

# The slow model of mode A is written with the fast corner's parasitics.
# Its arcs are beyond the tolerance, so the check must list them and the
# excess step must fail them, with or without a row of the project's.
MODEL_BAD_CORNER := $(MODEL_TEST_WORK)/test

test-model-check:
	python3 tests/cases/model_bad_corner.py --work $(MODEL_BAD_CORNER) --log $(MODEL_BAD_CORNER)/check.log \
	    --session "$(FLOW_ENV) $(PNR) -exit flow/handoff.tcl" \
	    --netlist $(MODEL_NETLIST) --spef-stem $(MODEL_SPEF_STEM) --views $(FLOW_VIEWS)
	@$(MAKE) --no-print-directory model-arc-excess MODEL_LOG=$(MODEL_BAD_CORNER)/check.log \
	    MODEL_EXCESS_INPUTS=$(MODEL_BAD_CORNER)/pamba_fbc_mode_a_slow.lib > $(MODEL_BAD_CORNER)/excess.log 2>&1 && \
	    { cat $(MODEL_BAD_CORNER)/excess.log; echo "$@: the excess step passed the bad model"; exit 1; }; \
	cat $(MODEL_BAD_CORNER)/excess.log; \
	grep -q "^model-arc-excess: .* misses it by .*\(no row in .*\|worse than the row's .*\): FAIL" $(MODEL_BAD_CORNER)/excess.log || \
	    { echo "$@: the excess step failed for another reason"; exit 1; }
	@echo "$@: pass, the check lists the bad model's arcs and the excess step fails them"

# The slow model of mode A is written with the arcs of clk_sel and rst_n
# kept, as release 1.0 had them, and the check must fail on those arcs.
test-model-check-async:
	python3 tests/cases/model_async_arcs.py --work $(MODEL_TEST_WORK)/test_async \
	    --session "$(FLOW_ENV) $(PNR) -exit flow/handoff.tcl" \
	    --netlist $(MODEL_NETLIST) --spef-stem $(MODEL_SPEF_STEM) --views $(FLOW_VIEWS)

# A figure above its row must fail the excess step and one equal to it
# stay open. A run with a session not checked writes no figure and must
# fail the step too.
MODEL_EXCESS_TEST := $(MODEL_TEST_WORK)/test_excess
MODEL_EXCESS_RUN   = $(MAKE) --no-print-directory model-arc-excess MODEL_LOG=$(MODEL_EXCESS_TEST)/$(1).log \
                     MODEL_EXCESS_INPUTS=$(MODEL_EXCESS_TEST)/model.lib FIGURE_ROWS=$(MODEL_EXCESS_TEST)/row \
                     > $(MODEL_EXCESS_TEST)/$(1).out 2>&1

test-model-arc-excess:
	@rm -rf $(MODEL_EXCESS_TEST); mkdir -p $(MODEL_EXCESS_TEST)
	@touch -d '1 minute ago' $(MODEL_EXCESS_TEST)/model.lib
	@echo 'model-arc-excess  0.9  row of a test' > $(MODEL_EXCESS_TEST)/row
	@for figure in 1.0 0.9; do \
	    echo "model check: largest excess over the tolerance $$figure ps, shift slow input scan_en scan_clk rise max" \
	        > $(MODEL_EXCESS_TEST)/$$figure.log; \
	done
	@echo 'model check: no excess figure, 1 of 9 sessions not checked' > $(MODEL_EXCESS_TEST)/unchecked.log
	@status=0; \
	$(call MODEL_EXCESS_RUN,1.0) && status=1; \
	$(call MODEL_EXCESS_RUN,0.9) || status=1; \
	$(call MODEL_EXCESS_RUN,unchecked) && status=1; \
	cat $(MODEL_EXCESS_TEST)/1.0.out $(MODEL_EXCESS_TEST)/0.9.out $(MODEL_EXCESS_TEST)/unchecked.out; \
	grep -q "^model-arc-excess: 1.0 ps, rule at most 0 ps: misses it by 1.0 ps, worse than the row's 0.9 ps: FAIL" \
	    $(MODEL_EXCESS_TEST)/1.0.out || status=1; \
	grep -q "^model-arc-excess: 0.9 ps, .* no worse than the row's 0.9 ps: open" $(MODEL_EXCESS_TEST)/0.9.out || status=1; \
	grep -q '^model-arc-excess: 0 figures in .*: FAIL' $(MODEL_EXCESS_TEST)/unchecked.out || status=1; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, the excess step did not judge a figure as expected"; exit 1; fi; \
	echo "$@: pass, a figure above its row and a run without a figure fail the excess step"
