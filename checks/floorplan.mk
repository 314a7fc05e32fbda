# ----------------------------------------------------------------------------
# floorplan.mk : floorplan check and its failing input
# ----------------------------------------------------------------------------

.PHONY: check-floorplan test-floorplan-check

CHECK_DEF ?= $(FLOW_BUILD)/3_place.def

check-floorplan:
	python3 checks/floorplan_check.py --def $(CHECK_DEF) --netlist $(FLOW_NETLIST) \
	    --chains $(FLOW_BUILD)/scan_chains.txt --views $(FLOW_VIEWS)

test-floorplan-check:
	python3 tests/cases/floorplan_moved_pin.py --def $(CHECK_DEF) --netlist $(FLOW_NETLIST) \
	    --chains $(FLOW_BUILD)/scan_chains.txt --views $(FLOW_VIEWS) --work $(FLOW_BUILD)/tests
