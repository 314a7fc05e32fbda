# ----------------------------------------------------------------------------
# eco_layout.mk : flow gate and splice cases of the ECO layout
# ----------------------------------------------------------------------------

.PHONY: eco-flow-gate test-eco-splice test-eco-route-markers

# The base's gate on the ECO's final stage: router rule check, wiring trace,
# unrouted nets and slack in every mode at both corners
eco-flow-gate: eco-parasitics
	python3 checks/flow_gate.py --stem $(ECO_FLOW)/7_final --views $(FLOW_VIEWS) --work $(ECO_FLOW)/gate

test-eco-splice:
	python3 tests/cases/eco_splice_cases.py --work $(ECO_DIR)/tests/splice

test-eco-route-markers:
	tclsh tests/cases/eco_route_markers.tcl $(ECO_DIR)/tests/markers
