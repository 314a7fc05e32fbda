# ----------------------------------------------------------------------------
# eco.mk : synthesis and layout steps of ECO 1
# ----------------------------------------------------------------------------

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

# The copy's sources in the order of its design file
$(ECO_SYNTH_DIR)/design.f: eco-source
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base's synthesis script, settings and constraints, on the copy
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SYNTH_DIR)/design.f FORCE
	@{ cat $<; \
	   sha256sum $$(cat $<) tools/synth.tcl tools/synth.mk \
	             constraints/*.sdc $(SYNTH_SIGNOFF) $(KIT_LIB_SLOW) $(SRAM_KIT_LIBS) \
	             $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_CONFIG) || echo missing; \
	   gatesyn --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256 $(SRAM_LIBS)
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	gatesyn tools/synth.tcl $(subst $(SYNTH_DIR)/design.f,$(ECO_SYNTH_DIR)/design.f,$(call synth_words,$@.part,$(ECO_SYNTH_DIR)/reports)) \
	        stages=$(ECO_SYNTH_DIR)/stages > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	mv $@.part $@
	@cat $(ECO_SYNTH_DIR)/reports/cells.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO works on a copy of the base's final database in its own folder;
# each step runs when the hash of its inputs' content changes.
ECO_FLOW := $(ECO_DIR)/flow
ECO_ENV   = ECO_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)

.PHONY: eco-patch eco-route eco-final eco-parasitics eco-layout

# $(1) step, $(2) stamp inputs, $(3) commands, $(4) file that the step writes
define eco_step
	@mkdir -p $(ECO_FLOW)/logs
	@stamp=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$stamp" = "$$(cat $(ECO_FLOW)/$(1).stamp 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(ECO_FLOW)/$(1).stamp; \
	    log=$(ECO_FLOW)/logs/$(1).log; \
	    echo "$(1): running, log $$log"; \
	    start=$$(date +%s); \
	    if ( $(3) ) > $$log 2>&1; then \
	        grep -h '^flow:\|^hold_nets:\|^splice:' $$log | sed 's/^/    /'; \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	        echo $$stamp > $(ECO_FLOW)/$(1).stamp; \
	    else \
	        tail -20 $$log; echo "$(1): failed, log $$log"; exit 1; \
	    fi; \
	fi
endef

eco-patch: flow-final
	$(call eco_step,eco_patch,eco/patch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/7_final.odb,\
	    $(ECO_ENV) FLOW_BUILD=$(FLOW_BUILD) $(PNR) -exit eco/patch.tcl,$(ECO_FLOW)/eco_patched.def)

eco-route: eco-patch
	$(call eco_step,eco_route,eco/hold_nets.py eco/route.tcl eco/markers.tcl eco/splice.py flow/settings.tcl $(ECO_FLOW)/eco_patched.def $(ECO_FLOW)/eco_nets.txt $(KIT_TECH_LEF),\
	    python3 eco/hold_nets.py $(ECO_FLOW)/eco_patched.def $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_scratch.def && \
	    $(ECO_ENV) $(PNR) -exit eco/route.tcl && \
	    python3 eco/splice.py --tech-lef $(KIT_TECH_LEF) $(ECO_FLOW)/eco_patched.def $(ECO_FLOW)/eco_scratch_routed.def $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_spliced.def && \
	    rm -f $(ECO_FLOW)/eco_scratch.def $(ECO_FLOW)/eco_scratch_routed.def,$(ECO_FLOW)/eco_spliced.def)

# After the splice only the final stage's fill and checks and the
# extraction run; the final stage is the base's own script.
eco-final: eco-route eco-synth
	@cp $(FLOW_BUILD)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	$(call eco_step,eco_load,eco/load.tcl $(FLOW_COMMON) $(ECO_FLOW)/eco_spliced.def,\
	    $(ECO_ENV) FLOW_BUILD=$(ECO_FLOW) $(PNR) -exit eco/load.tcl,$(ECO_FLOW)/6_eco.odb)
	$(call eco_step,eco_final,flow/final.tcl flow/gds_merge.py flow/scan_chains.tcl $(FLOW_COMMON) $(ECO_FLOW)/6_eco.odb,\
	    $(ECO_ENV) FLOW_BUILD=$(ECO_FLOW) $(PNR) -exit flow/final.tcl,$(ECO_FLOW)/7_final.gds)

eco-parasitics: eco-final
	@$(MAKE) --no-print-directory -o flow-final flow-parasitics FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS)

eco-layout: eco-parasitics

# ----------------------------------------------------------------------------
# Equivalence of the ECO's routed netlist with the copy's RTL
# ----------------------------------------------------------------------------

# The base's proof, with the copy's sources and synthesis stages; the
# synthesized netlist is taken as built, so that the base's rules for it
# never run on the copy's folder.
.PHONY: eco-equiv-layout

eco-equiv-layout: eco-final
	@mkdir -p $(ECO_DIR)/eqcheck/fold
	python3 checks/fold_clock_gates.py $(ECO_FLOW)/7_final.v $(ECO_DIR)/eqcheck/fold/7_final.v
	$(MAKE) -o $(ECO_SYNTH_NETLIST) eqcheck-synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    EQCHECK_NETLIST=$(ECO_DIR)/eqcheck/fold/7_final.v EQCHECK_DIR=$(ECO_DIR)/eqcheck/layout $(EQUIV_LAYOUT_WORDS)

# Bad input: the base's routed netlist, without the ECO's gates, must be
# refuted against the copy's RTL
.PHONY: test-eco-equiv-layout test-eco-equiv-bypass

test-eco-equiv-layout: eco-final
	@mkdir -p $(ECO_DIR)/eqcheck/fold_base
	python3 checks/fold_clock_gates.py $(FLOW_BUILD)/7_final.v $(ECO_DIR)/eqcheck/fold_base/7_final.v
	$(MAKE) -o $(ECO_SYNTH_NETLIST) eqcheck-synth SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_EXPECT=different \
	    EQCHECK_NETLIST=$(ECO_DIR)/eqcheck/fold_base/7_final.v EQCHECK_DIR=$(ECO_DIR)/eqcheck/layout_base $(EQUIV_LAYOUT_WORDS)

# Bad input: the ECO's routed netlist with its issue-limit gate bypassed
# must be refuted too. The two differ only with six bursts outstanding, and
# the proof has so far ended undecided on it, so the step fails.
test-eco-equiv-bypass: eco-final
	@mkdir -p $(ECO_DIR)/eqcheck/fold_bypass
	python3 tests/cases/eco_bypass_issue_limit.py $(ECO_FLOW)/7_final.v $(ECO_DIR)/eqcheck/fold_bypass/bypassed.v
	python3 checks/fold_clock_gates.py $(ECO_DIR)/eqcheck/fold_bypass/bypassed.v $(ECO_DIR)/eqcheck/fold_bypass/7_final.v
	$(MAKE) -o $(ECO_SYNTH_NETLIST) eqcheck-synth SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_EXPECT=different \
	    EQCHECK_NETLIST=$(ECO_DIR)/eqcheck/fold_bypass/7_final.v EQCHECK_DIR=$(ECO_DIR)/eqcheck/layout_bypass $(EQUIV_LAYOUT_WORDS)
