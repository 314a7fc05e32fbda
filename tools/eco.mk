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
