# ----------------------------------------------------------------------------
# pnr.mk : layout stages run by laypnr, rebuilt by content
# ----------------------------------------------------------------------------

PNR           ?= laypnr
OPENROAD      ?= openroad
FLOW_BUILD    ?= build/flow
FLOW_VIEWS    ?= $(FLOW_BUILD)/views
FLOW_HOOKS    ?= tools/pnr_hooks.tcl
SYNTH_NETLIST ?= build/synth/pamba_fbc.v
FLOW_NETLIST  ?= $(SYNTH_NETLIST)
FLOW_SDC      ?= constraints/flow.sdc
MODE_A_SDC    ?= constraints/mode_a.sdc
MODE_B_SDC    ?= constraints/mode_b.sdc

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_HOOKS=$(FLOW_HOOKS) \
           FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)

FLOW_COMMON = flow/settings.tcl flow/common.tcl $(wildcard $(FLOW_HOOKS)) $(FLOW_SDC)
SRAM_VIEWS  = $(sort $(wildcard $(FLOW_VIEWS)/*.lef $(FLOW_VIEWS)/*.lib))

# ----------------------------------------------------------------------------
# One stage
# ----------------------------------------------------------------------------

# A stage runs only when the hash of its inputs' content differs from the one
# in its stamp file; file dates play no part. $(1) stage, $(2) script,
# $(3) further inputs.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@stamp=$$(cat $(FLOW_COMMON) $(2) $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_BUILD)/$(1).odb ] && [ "$$stamp" = "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).stamp; \
	    log=$(FLOW_BUILD)/logs/$(1).$$(date +%Y%m%d-%H%M%S).log; \
	    echo "$(1): running, log $$log"; \
	    start=$$(date +%s); \
	    if $(FLOW_ENV) $(PNR) -exit $(2) > $$log 2>&1; then \
	        seconds=$$(( $$(date +%s) - start )); \
	        ln -sf $$(basename $$log) $(FLOW_BUILD)/logs/$(1).log; \
	        printf '%s\t%s\t%d\t%s\n' "$$(date +%F.%T)" $(1) $$seconds $(FLOW_NETLIST) >> $(FLOW_BUILD)/logs/times.tsv; \
	        grep '^flow:' $$log | sed 's/^/    /'; \
	        echo "$(1): done in $$seconds s"; \
	        echo $$stamp > $(FLOW_BUILD)/$(1).stamp; \
	    else \
	        tail -30 $$log; \
	        echo "$(1): failed, log $$log"; \
	        exit 1; \
	    fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: flow flow-views flow-floorplan flow-scan flow-place flow-cts flow-route flow-eco flow-final

flow: flow-final

flow-views:
	@python3 flow/sram_views.py $(FLOW_VIEWS) > /dev/null

flow-floorplan: flow-views
	@test -f $(FLOW_NETLIST) || { echo "1_floorplan: no netlist $(FLOW_NETLIST)"; exit 1; }
	$(call run_stage,1_floorplan,flow/floorplan.tcl,$(FLOW_NETLIST) flow/sram_views.py $(SRAM_VIEWS))

flow-scan: flow-floorplan
	$(call run_stage,2_scan,flow/scan.tcl,flow/scan_chains.tcl $(FLOW_BUILD)/1_floorplan.odb)

flow-place: flow-scan
	$(call run_stage,3_place,flow/place.tcl,$(FLOW_BUILD)/2_scan.odb)

flow-cts: flow-place
	$(call run_stage,4_cts,flow/cts.tcl,flow/clock_trunk.tcl $(FLOW_BUILD)/3_place.odb)

flow-route: flow-cts
	$(call run_stage,5_route,flow/route.tcl,$(FLOW_BUILD)/4_cts.odb)

# ECO scripts act on the routed database, so that the final views follow them
flow-eco: flow-route
	$(call run_stage,6_eco,flow/eco.tcl,$(wildcard flow/eco/*.tcl) $(FLOW_BUILD)/5_route.odb)

flow-final: flow-eco
	$(call run_stage,7_final,flow/final.tcl,flow/gds_merge.py flow/scan_chains.tcl $(FLOW_BUILD)/6_eco.odb)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff

HANDOFF_DIR        ?= build/handoff
HANDOFF_MODES      ?= mode_a mode_b shift
HANDOFF_MODEL_MODE ?= mode_a
HANDOFF_CORNERS    ?= slow typical fast
HANDOFF_ENV         = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

# Each view is written in a session of its own. The timing models come from
# a copy of the constraints without set_driving_cell, which would count the
# outside driver into every arc from an input.
handoff: flow-final
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/model_constraints
	@for file in constraints/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_DIR)/model_constraints/$$(basename $$file); \
	done
	cp $(FLOW_BUILD)/7_final.gds $(HANDOFF_DIR)/pamba_fbc.gds
	cp $(FLOW_BUILD)/7_final.v $(HANDOFF_DIR)/pamba_fbc.v
	@for corner in $(HANDOFF_CORNERS); do \
	    cp $(FLOW_BUILD)/7_final.$$corner.spef $(HANDOFF_DIR)/pamba_fbc.$$corner.spef || exit 1; \
	done
	@pids=; \
	$(HANDOFF_ENV) HANDOFF_KIND=abstract HANDOFF_CORNER=slow \
	    $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 & pids="$$pids $$!"; \
	for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_ENV) HANDOFF_KIND=constraints HANDOFF_CORNER=slow HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$$mode.sdc \
	        $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/constraints.$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) HANDOFF_KIND=model HANDOFF_CORNER=$$corner \
	        HANDOFF_SDC=$(HANDOFF_DIR)/model_constraints/$(HANDOFF_MODEL_MODE).sdc \
	        $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/model.$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^flow:' $(HANDOFF_DIR)/logs/model.*.log; \
	[ $$status = 0 ] || { echo "handoff: a session failed, logs in $(HANDOFF_DIR)/logs"; exit 1; }
	@ls -l $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------

.PHONY: flow-gate test-flow-gate

GATE_STEM ?= $(FLOW_BUILD)/7_final

flow-gate: flow-final
	python3 checks/flow_gate.py --stem $(GATE_STEM) --views $(FLOW_VIEWS) --work $(FLOW_BUILD)/gate

test-flow-gate: flow-final
	python3 tests/cases/flow_gate_bad_layout.py --stem $(GATE_STEM) --views $(FLOW_VIEWS) \
	    --work $(FLOW_BUILD)/tests/flow_gate
