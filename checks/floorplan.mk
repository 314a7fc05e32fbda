# ----------------------------------------------------------------------------
# floorplan.mk : floorplan check and its failing inputs
# ----------------------------------------------------------------------------

.PHONY: check-floorplan test-floorplan-check test-floorplan-moved-pin test-floorplan-pixel-east
.PHONY: test-floorplan-chain-inversion test-floorplan-moved-outline

CHECK_DEF       ?= $(FLOW_BUILD)/3_place.def
# the final stage writes its chains beside its DEF, with the inversions recorded
CHECK_CHAINS    ?= $(firstword $(wildcard $(CHECK_DEF:.def=.chains.txt)) $(FLOW_BUILD)/scan_chains.txt)
CHECK_TIMEOUT   ?= 1200
FLOORPLAN_WORK  ?= build/floorplan/tests

FLOORPLAN_INPUTS = --def $(CHECK_DEF) --netlist $(FLOW_NETLIST) --chains $(CHECK_CHAINS) --views $(FLOW_VIEWS)

# A run that times out prints its own FAIL line.
define floorplan_run
	@timeout $(CHECK_TIMEOUT) python3 $(1); status=$$?; \
	[ $$status != 124 ] || echo "FAIL $(notdir $(firstword $(1))): no result after $(CHECK_TIMEOUT) s"; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check-floorplan:
	$(call floorplan_run,checks/floorplan_check.py $(FLOORPLAN_INPUTS))

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

test-floorplan-check: test-floorplan-moved-pin test-floorplan-pixel-east test-floorplan-chain-inversion \
                      test-floorplan-moved-outline

test-floorplan-moved-pin:
	$(call floorplan_run,tests/cases/floorplan_moved_pin.py $(FLOORPLAN_INPUTS) --work $(FLOORPLAN_WORK)/moved_pin)

test-floorplan-moved-outline:
	$(call floorplan_run,tests/cases/floorplan_moved_outline.py $(FLOORPLAN_INPUTS) --work $(FLOORPLAN_WORK)/moved_outline)

# The floorplan stage is rerun on a copy of the settings, outside the flow's
# own build folder.
test-floorplan-pixel-east:
	$(call floorplan_run,tests/cases/floorplan_pixel_east.py $(FLOORPLAN_INPUTS) \
	    --work $(FLOORPLAN_WORK)/pixel_east --pnr "$(PNR)" --hooks $(FLOW_HOOKS) --sdc $(FLOW_SDC))

test-floorplan-chain-inversion:
	$(call floorplan_run,tests/cases/floorplan_chain_inversion.py $(FLOORPLAN_INPUTS) \
	    --work $(FLOORPLAN_WORK)/chain_inversion)
