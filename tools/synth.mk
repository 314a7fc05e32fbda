# ----------------------------------------------------------------------------
# synth.mk : synthesis and equivalence targets
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# The layout and check scripts read both from the environment
export PDK_ROOT FLOW_HOME

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

KIT_LIB_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LIB_SLOW    := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_LIB_TYPICAL := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
KIT_LIB_FAST    := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_PLATFORM    := $(FLOW_HOME)/platforms/sky130hd
KIT_CONFIG      := $(KIT_PLATFORM)/config.mk
KIT_TECH_LEF    := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF    := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

SRAM_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS     := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS       := $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef)
SRAM_GDS        := $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds)
SRAM_KIT_LIBS   := $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)

# Run-time copies of the SRAM views without their 0.04 ns limit on address and mask pins,
# which no cell meets at the slow corner; the constraints set the limit instead
SRAM_LIBS       := $(SRAM_MACROS:%=build/synth/lib/%_TT_1p8V_25C.lib)

build/synth/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOP      := pamba_fbc
SYNTH_DIR      := build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC      := constraints/mode_a.sdc
SYNTH_THREADS  := 4
SYNTH_SIGNOFF  := /opt/signoff/sdc.tcl

synth_words = out=$(1) reports=$(2) files=$(SYNTH_DIR)/design.f sdc=$(SYNTH_SDC) \
              lib=$(KIT_LIB_SLOW) sram_libs="$(SRAM_LIBS)" tech_lef=$(KIT_TECH_LEF) \
              cell_lef=$(KIT_CELL_LEF) platform_config=$(KIT_CONFIG) top=$(SYNTH_TOP) \
              threads=$(SYNTH_THREADS)

.PHONY: synth synth-lanes sdc-report eqcheck-synth FORCE

synth: $(SYNTH_NETLIST)

# Sources from design.json, else every file in rtl/ with the package first
$(SYNTH_DIR)/design.f: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, glob, os; \
	d = json.load(open("design.json")) if os.path.exists("design.json") else None; \
	files = d["files"] if d else sorted(glob.glob("rtl/*.sv"), key=lambda f: not f.endswith("_pkg.sv")); \
	inc = (d.get("inc") or []) if d else []; \
	print("\n".join(["+incdir+" + i for i in inc] + files))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Hash of everything that synthesis reads; the file changes only with its content
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/design.f FORCE
	@{ cat $<; \
	   sha256sum $$(grep -v '^+incdir+' $<) $(wildcard design.json) tools/synth.tcl tools/synth.mk \
	             constraints/*.sdc $(SYNTH_SIGNOFF) $(KIT_LIB_SLOW) $(SRAM_KIT_LIBS) \
	             $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_CONFIG) || echo missing; \
	   for folder in $$(sed -n 's/^+incdir+//p' $<); do find $$folder -type f -exec sha256sum {} +; done; \
	   gatesyn --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SRAM_LIBS)
	rm -rf $(SYNTH_DIR)/stages $@
	gatesyn tools/synth.tcl $(call synth_words,$@.part,$(SYNTH_DIR)/reports) \
	        stages=$(SYNTH_DIR)/stages > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.part $@
	@cat $(SYNTH_DIR)/reports/cells.txt

# ----------------------------------------------------------------------------
# Base of the layout
# ----------------------------------------------------------------------------

# The layout starts from release 1.3: its sources are copies of rtl/ and
# constraints/ with flow/base.patch applied, synthesized alike, and the
# layout's ECO stage makes the routed database the design of rtl/. Each step
# follows its inputs by content.
BASE_DIR      := build/base
BASE_SRC      := $(BASE_DIR)/src
BASE_PATCH    := flow/base.patch
BASE_SYNTH    := $(BASE_DIR)/synth
BASE_NETLIST  := $(BASE_SYNTH)/$(SYNTH_TOP).v
BASE_SDC_DIR  := $(BASE_SRC)/constraints

.PHONY: base-source base-synth

base-source: $(BASE_SRC)/inputs.sha256

$(BASE_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum rtl/* constraints/* $(BASE_PATCH) || echo missing; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(BASE_SRC)/design.f ]; then rm $@.new; exit 0; fi; \
	rm -rf $(BASE_SRC)/rtl $(BASE_SRC)/constraints $(BASE_SRC)/design.f; \
	cp -r rtl constraints $(BASE_SRC)/ && \
	( cd $(BASE_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(BASE_PATCH) ) && \
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
	    $(BASE_SRC) > $(BASE_SRC)/design.f || { echo "base-source: $(BASE_PATCH) does not apply"; rm -f $@.new; exit 1; }; \
	mv $@.new $@; echo "base-source: release 1.3 sources in $(BASE_SRC)"

$(BASE_SYNTH)/inputs.sha256: $(BASE_SRC)/inputs.sha256
	@mkdir -p $(@D)
	@{ cat $(BASE_SRC)/design.f; \
	   sha256sum $$(cat $(BASE_SRC)/design.f) $(BASE_SDC_DIR)/*.sdc tools/synth.tcl tools/synth.mk \
	             $(SYNTH_SIGNOFF) $(KIT_LIB_SLOW) $(SRAM_KIT_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_CONFIG) || echo missing; \
	   gatesyn --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

base-synth: $(BASE_NETLIST)

$(BASE_NETLIST): $(BASE_SYNTH)/inputs.sha256 $(SRAM_LIBS)
	rm -rf $(BASE_SYNTH)/stages $@
	gatesyn tools/synth.tcl out=$@.part reports=$(BASE_SYNTH)/reports files=$(BASE_SRC)/design.f \
	        sdc=$(BASE_SDC_DIR)/$(notdir $(SYNTH_SDC)) lib=$(KIT_LIB_SLOW) sram_libs="$(SRAM_LIBS)" \
	        tech_lef=$(KIT_TECH_LEF) cell_lef=$(KIT_CELL_LEF) platform_config=$(KIT_CONFIG) top=$(SYNTH_TOP) \
	        threads=$(SYNTH_THREADS) stages=$(BASE_SYNTH)/stages > $(BASE_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(BASE_SYNTH)/synth.log; exit 1; }
	mv $@.part $@
	@cat $(BASE_SYNTH)/reports/cells.txt

# Trial sizes: make synth-lanes LANES=6 writes build/synth/lanes_6
synth-lanes: $(SYNTH_DIR)/inputs.sha256 $(SRAM_LIBS)
	@test -n "$(LANES)" || { echo "synth-lanes: give LANES=N"; exit 1; }
	@mkdir -p $(SYNTH_DIR)/lanes_$(LANES)
	gatesyn tools/synth.tcl $(call synth_words,$(SYNTH_DIR)/lanes_$(LANES)/$(SYNTH_TOP).v,$(SYNTH_DIR)/lanes_$(LANES)/reports) \
	        lanes=$(LANES) > $(SYNTH_DIR)/lanes_$(LANES)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/lanes_$(LANES)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/lanes_$(LANES)/reports/cells.txt

# OpenSTA reports of every mode on the synthesized netlist, in build/synth/modes
SDC_MODES := mode_a mode_b shift flow

sdc-report: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/modes
	@for mode in $(SDC_MODES); do \
	    MODE_LIBS="$(KIT_LIB_SLOW) $(SRAM_LIBS)" MODE_NETLIST=$(SYNTH_NETLIST) MODE_TOP=$(SYNTH_TOP) \
	    MODE_SDC=constraints/$$mode.sdc sta -no_init -exit constraints/report_modes.tcl \
	        > $(SYNTH_DIR)/modes/$$mode.log 2>&1 || { echo "$$mode: sta failed"; exit 1; }; \
	    echo "$$mode: $$(grep -c Warning $(SYNTH_DIR)/modes/$$mode.log) warnings," \
	         "$$(grep 'worst slack' $(SYNTH_DIR)/modes/$$mode.log | tr '\n' ' ')"; \
	done

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with copies of its inputs one level below
EQCHECK_DIR     := build/eqcheck/synth
EQCHECK_JOB     := tools/eqcheck/synth.yaml.in
EQCHECK_WALL    := 3600
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_EXPECT  ?= equivalent

# For a netlist with stitched scan chains: EQCHECK_CONSTANTS="scan_en: 0" and
# EQCHECK_REMOVE_PORTS=scan_out, which leaves the chain outputs out of both designs
EQCHECK_CONSTANTS    ?=
EQCHECK_REMOVE_PORTS ?=

# The budget in the job ends the search with exit 2; the time-out only stops a run that
# overruns it. verdict.py reads the report and prints the PASS or FAIL line.
eqcheck-synth: $(SYNTH_NETLIST) $(EQCHECK_JOB)
	@test -f $(EQCHECK_NETLIST) || { echo "FAIL equivalence: no netlist $(EQCHECK_NETLIST)"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	python3 -c 'import re, sys; \
	text = open(sys.argv[1]).read(); \
	head = text.index(");"); \
	ports = sys.argv[3:]; \
	text = re.sub(r",\s*$$", "\n", re.sub(r"\b(" + "|".join(ports) + r")\b,?\s*", "", text[:head]), count=1) + text[head:] if ports else text; \
	text = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?(" + "|".join(ports) + r")\s*;)", r"\1wire\2", text, flags=re.M) if ports else text; \
	open(sys.argv[2], "w").write(text)' $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v $(EQCHECK_REMOVE_PORTS) \
	    || { echo "FAIL equivalence: no copy of $(EQCHECK_NETLIST)"; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp $(KIT_LIB_SLOW) $(SRAM_LIBS) $(EQCHECK_DIR)/in/
	gatesyn ref --top $(SYNTH_TOP) --threads $(SYNTH_THREADS) --lib $(KIT_LIB_SLOW) $(SRAM_LIBS:%=--lib %) \
	        $(EQCHECK_REMOVE_PORTS:%=--remove-port %) \
	        -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/ref.findings \
	        -f $(SYNTH_DIR)/design.f > $(EQCHECK_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/ref.log; echo "FAIL equivalence: no reference, see $(EQCHECK_DIR)/ref.log"; exit 1; }
	sed -e '/^#/d' -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@WALL@|$(EQCHECK_WALL)|g' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|g' \
	    -e "s|@LIBERTY@|$(foreach lib,$(notdir $(KIT_LIB_SLOW) $(SRAM_LIBS)),'in/$(lib)',)|" \
	    -e 's|,\]|]|' \
	    -e '$(if $(EQCHECK_CONSTANTS),s|@CONSTANTS@|$(EQCHECK_CONSTANTS)|,/@CONSTANTS@/d)' \
	    $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) || exit 1; \
	start=$$(date +%s); \
	timeout $$(( $(EQCHECK_WALL) + 300 )) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	tail -3 run.log; \
	python3 $(CURDIR)/tools/eqcheck/verdict.py --status $$status --expect $(EQCHECK_EXPECT) report.json \
	    | tee -a result.txt; \
	exit $${PIPESTATUS[0]}

# Equivalence of the last netlist of the layout flow with the RTL
.PHONY: equiv-layout test-equiv-layout tools-present

EQUIV_LAYOUT_WORDS = EQCHECK_CONSTANTS="scan_en: 0" EQCHECK_REMOVE_PORTS=scan_out

# The proof reads the routed netlist with the clock tree's gate copies and
# tied-high leaves folded back (checks/fold_clock_gates.py), since the tool
# finds no partner for their latches.
equiv-layout: flow-final
	@mkdir -p build/eqcheck/fold
	python3 checks/fold_clock_gates.py $(FLOW_BUILD)/7_final.v build/eqcheck/fold/7_final.v
	$(MAKE) eqcheck-synth EQCHECK_NETLIST=build/eqcheck/fold/7_final.v EQCHECK_DIR=build/eqcheck/layout \
	    $(EQUIV_LAYOUT_WORDS)

# Bad inputs: one gate changed in a copy of the routed netlist. The first
# NAND2 in file order must fail the proof, whether the proof refutes it or
# the search ends with no answer (exit 2), so this case only has to fail.
# The first NAND2 within three levels of an output register has to be
# refuted.
EQUIV_FLIPS := first:no-pass observable:different

test-equiv-layout: flow-final
	@status=0; \
	for flip in $(EQUIV_FLIPS); do \
	    case=$${flip%%:*}; expect=$${flip##*:}; \
	    mkdir -p build/eqcheck/flipped_$$case; \
	    python3 tests/cases/equiv_flipped_gate.py $(FLOW_BUILD)/7_final.v build/eqcheck/flipped_$$case/flipped.v \
	        $$([ $$case = observable ] && echo --observable) || { status=1; continue; }; \
	    python3 checks/fold_clock_gates.py build/eqcheck/flipped_$$case/flipped.v \
	        build/eqcheck/flipped_$$case/7_final.v || { status=1; continue; }; \
	    $(MAKE) --no-print-directory eqcheck-synth EQCHECK_NETLIST=build/eqcheck/flipped_$$case/7_final.v \
	        EQCHECK_DIR=build/eqcheck/layout_flipped_$$case EQCHECK_EXPECT=$$expect $(EQUIV_LAYOUT_WORDS) || status=1; \
	done; \
	exit $$status

# The team's tools must be installed; a missing one fails here
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
