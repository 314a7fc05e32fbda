# ----------------------------------------------------------------------------
# sim.mk : switch, scan and X-propagation runs in poppy
# ----------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
POPPY        ?= poppy
SIM_BUILD    ?= build/sim
SIM_SEED     ?= 1
SIM_THREADS  ?= 4
SIM_TIMEOUT  ?= 300

# Netlists: switch run, stitched netlist with its chain file, X run
NETLIST       ?= build/synth/pamba_fbc.v
SCAN_NETLIST  ?= build/flow/7_final.v
SCAN_CHAINS   ?= build/flow/7_final.chains.txt
XPROP_NETLIST ?= build/synth/pamba_fbc.v

SWITCH_OFFSET ?= 3.1173

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

KIT_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS   := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODELS  := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
BENCH_MODELS := tb/fbc_tb_pkg.sv tb/fbc_tb_source.sv tb/fbc_tb_memory.sv

# RTL in the order of design.json, else every file in rtl/ with the package first
RTL_FILES = $(shell python3 -c 'import json, glob, os; \
	d = json.load(open("design.json")) if os.path.exists("design.json") else None; \
	files = d["files"] if d else sorted(glob.glob("rtl/*.sv"), key=lambda f: not f.endswith("_pkg.sv")); \
	print(" ".join(files))')

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) sources, $(3) top, $(4) plusargs, $(5) word of the
# bench's PASS line. A run passes only with exit 0 and that line; a missing
# input, a tool error or the time-out fails it.
define sim_run
	@mkdir -p $(1)
	@rm -f $(1)/run.log
	@for file in $(filter-out -D%,$(2)); do \
	    test -f $$file || { echo "$(3): missing $$file"; exit 1; }; \
	done
	@printf '%s\n' $(2) > $(1)/files.f
	@echo "$(3): running, log $(1)/run.log"
	@status=0; \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(3) --seed $(SIM_SEED) -nospecify \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) $(4) > $(1)/run.log 2>&1 || status=$$?; \
	grep -v -i 'warning' $(1)/run.log | sed 's/^/    /' | tail -40; \
	if [ $$status -eq 124 ]; then echo "$(3): time-out after $(SIM_TIMEOUT) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^$(5) PASS' $(1)/run.log; then \
	    echo "$(3): FAIL (exit $$status)"; exit 1; \
	fi
endef

# $(1) target that must fail, $(2) run folder, $(3) word of the bench's FAIL line
define expect_fail
	@rm -f $(2)/run.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1); then \
	    echo "$(1): passed, a failure was expected"; exit 1; \
	elif grep -q '^$(3) FAIL' $(2)/run.log; then \
	    echo "$(1): failed as expected"; \
	else \
	    echo "$(1): failed without the bench's FAIL line"; exit 1; \
	fi
endef

.PHONY: sim switch-sim scan-sim xprop-rtl xprop-netlist
.PHONY: sim-bad switch-sim-bad scan-sim-bad xprop-bad

sim: switch-sim scan-sim xprop-rtl xprop-netlist

# ----------------------------------------------------------------------------
# Clock switches on the netlist
# ----------------------------------------------------------------------------

SWITCH_SOURCES = $(KIT_MODELS) $(SRAM_MODELS) $(1) $(BENCH_MODELS) tests/switch/switch_tb.sv
SWITCH_ARGS    = +cases=tests/cases +vid_offset_ns=$(SWITCH_OFFSET)

switch-sim:
	$(call sim_run,$(SIM_BUILD)/switch,$(call SWITCH_SOURCES,$(NETLIST)),switch_tb,$(SWITCH_ARGS),SWITCH)

# Latch clock gates replaced by AND gates, enables moved to the rising edge
switch-sim-bad:
	@mkdir -p $(SIM_BUILD)/switch-bad
	@test -f $(NETLIST) || { echo "switch-sim-bad: missing $(NETLIST)"; exit 1; }
	sed -f tests/switch/plain_clock_gates.sed $(NETLIST) > $(SIM_BUILD)/switch-bad/netlist.v
	@gates=$$(grep -c 'sky130_fd_sc_hd__and2_4 \\u_clock_root\.u_gate_' $(SIM_BUILD)/switch-bad/netlist.v); \
	enables=$$(grep -c 'sky130_fd_sc_hd__dfrtp_1 \\u_clock_root\.\(sys\|vid\)_enable' $(SIM_BUILD)/switch-bad/netlist.v); \
	if [ "$$gates" != 3 ] || [ "$$enables" != 2 ]; then \
	    echo "switch-sim-bad: the variant changed $$gates gates and $$enables enables, 3 and 2 expected"; exit 1; \
	fi
	$(call sim_run,$(SIM_BUILD)/switch-bad,$(call SWITCH_SOURCES,$(SIM_BUILD)/switch-bad/netlist.v),switch_tb,$(SWITCH_ARGS),SWITCH)

# ----------------------------------------------------------------------------
# Scan shift on the stitched netlist
# ----------------------------------------------------------------------------

SCAN_SOURCES = $(KIT_MODELS) $(SRAM_MODELS) $(1) tests/scan/scan_tb.sv
SCAN_TABLE   = $(SIM_BUILD)/scan/chains.hex

# The table is rebuilt on every run, so that it always follows SCAN_CHAINS
scan-sim:
	@mkdir -p $(SIM_BUILD)/scan
	python3 tests/scan/scan_chains.py table $(SCAN_CHAINS) $(SCAN_TABLE)
	$(call sim_run,$(SIM_BUILD)/scan,$(call SCAN_SOURCES,$(SCAN_NETLIST)),scan_tb,+chains=$(SCAN_TABLE),SCAN)

# Scan input of the middle register of chain 5 tied low
scan-sim-bad:
	@mkdir -p $(SIM_BUILD)/scan $(SIM_BUILD)/scan-bad
	python3 tests/scan/scan_chains.py table $(SCAN_CHAINS) $(SCAN_TABLE)
	python3 tests/scan/scan_chains.py cut $(SCAN_CHAINS) $(SCAN_NETLIST) $(SIM_BUILD)/scan-bad/netlist.v --chain 5
	$(call sim_run,$(SIM_BUILD)/scan-bad,$(call SCAN_SOURCES,$(SIM_BUILD)/scan-bad/netlist.v),scan_tb,+chains=$(SCAN_TABLE),SCAN)

# ----------------------------------------------------------------------------
# Unknown control outputs, four states from X
# ----------------------------------------------------------------------------

XPROP_SOURCES = $(KIT_MODELS) $(SRAM_MODELS) $(1) $(BENCH_MODELS) tests/xprop/xprop_tb.sv

xprop-rtl:
	$(call sim_run,$(SIM_BUILD)/xprop-rtl,$(call XPROP_SOURCES,$(RTL_FILES)),xprop_tb,+cases=tests/cases,XPROP)

xprop-netlist:
	$(call sim_run,$(SIM_BUILD)/xprop-netlist,$(call XPROP_SOURCES,$(XPROP_NETLIST)),xprop_tb,+cases=tests/cases,XPROP)

# stat_error without its reset
xprop-bad:
	@mkdir -p $(SIM_BUILD)/xprop-bad
	sed -f tests/xprop/no_error_reset.sed rtl/pamba_fbc.sv > $(SIM_BUILD)/xprop-bad/pamba_fbc.sv
	@if cmp -s rtl/pamba_fbc.sv $(SIM_BUILD)/xprop-bad/pamba_fbc.sv; then \
	    echo "xprop-bad: the variant changed nothing"; exit 1; \
	fi
	$(call sim_run,$(SIM_BUILD)/xprop-bad,$(call XPROP_SOURCES,$(patsubst rtl/pamba_fbc.sv,$(SIM_BUILD)/xprop-bad/pamba_fbc.sv,$(RTL_FILES))),xprop_tb,+cases=tests/cases,XPROP)

# ----------------------------------------------------------------------------
# Failure demonstrations
# ----------------------------------------------------------------------------

# Passes when each bad input fails its bench with the bench's own FAIL line
sim-bad:
	$(call expect_fail,switch-sim-bad,$(SIM_BUILD)/switch-bad,SWITCH)
	$(call expect_fail,scan-sim-bad,$(SIM_BUILD)/scan-bad,SCAN)
	$(call expect_fail,xprop-bad,$(SIM_BUILD)/xprop-bad,XPROP)
