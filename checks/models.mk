# ----------------------------------------------------------------------------
# models.mk : timing models against flat timing, and a bad model
# ----------------------------------------------------------------------------

.PHONY: check-models test-model-check test-model-check-async

MODEL_DIR        ?= $(or $(HANDOFF_DIR),build/handoff)
MODEL_NETLIST    ?= $(FLOW_BUILD)/7_final.v
MODEL_SPEF_STEM  ?= $(FLOW_BUILD)/7_final
MODEL_CHECK_WORK ?= build/models/check
MODEL_JOBS       ?= 3
MODEL_TEST_WORK  ?= build/models

check-models:
	python3 checks/model_check.py --models $(MODEL_DIR) --netlist $(MODEL_NETLIST) \
	    --spef-stem $(MODEL_SPEF_STEM) --views $(FLOW_VIEWS) --work $(MODEL_CHECK_WORK) --jobs $(MODEL_JOBS)

# The slow model of mode A is written with the fast corner's parasitics,
# and the check must fail on it.
test-model-check:
	python3 tests/cases/model_bad_corner.py --work $(MODEL_TEST_WORK)/test \
	    --session "$(FLOW_ENV) $(PNR) -exit flow/handoff.tcl" \
	    --netlist $(MODEL_NETLIST) --spef-stem $(MODEL_SPEF_STEM) --views $(FLOW_VIEWS)

# The slow model of mode A is written with the arcs of clk_sel and rst_n
# kept, as release 1.0 had them, and the check must fail on those arcs.
test-model-check-async:
	python3 tests/cases/model_async_arcs.py --work $(MODEL_TEST_WORK)/test_async \
	    --session "$(FLOW_ENV) $(PNR) -exit flow/handoff.tcl" \
	    --netlist $(MODEL_NETLIST) --spef-stem $(MODEL_SPEF_STEM) --views $(FLOW_VIEWS)
