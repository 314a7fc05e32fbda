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

SWITCH_OFFSET   ?= 3.1173
SWITCH_VID_HALF ?= 6.7386

# -DCORE_CLK_OR3 for a netlist with the earlier OR3 combiner in the clock root
SWITCH_DEFINES  ?=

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
	@status=0; start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(3) --seed $(SIM_SEED) -nospecify \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) $(4) > $(1)/run.log 2>&1 || status=$$?; \
	grep -v -i 'warning' $(1)/run.log | sed 's/^/    /' | tail -40; \
	echo "$(3): wall time $$(( $$(date +%s) - start )) s"; \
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
.PHONY: switch-sim-slow switch-sim-fast switch-root-slow switch-root-fast switch-root-bad
.PHONY: sim-bad switch-sim-bad switch-sim-phase-bad switch-sim-handshake-bad switch-sim-handshake-idle-bad
.PHONY: switch-sim-hold-bad switch-sim-withdraw-bad switch-sim-started-bad
.PHONY: switch-timing-bad switch-pulse-or3 switch-pulse-bad scan-sim-bad xprop-bad

sim: switch-sim scan-sim xprop-rtl xprop-netlist

# ----------------------------------------------------------------------------
# Clock switches on the netlist
# ----------------------------------------------------------------------------

SWITCH_SOURCES = $(SWITCH_DEFINES) $(KIT_MODELS) $(SRAM_MODELS) $(1) $(BENCH_MODELS) tests/switch/switch_tb.sv
SWITCH_ARGS    = +cases=tests/cases +vid_offset_ns=$(SWITCH_OFFSET) +vid_half_ns=$(SWITCH_VID_HALF)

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

# Source clocks whose falling edges never come within 2 ns of each other
switch-sim-phase-bad:
	$(call sim_run,$(SIM_BUILD)/switch-phase-bad,$(call SWITCH_SOURCES,$(NETLIST)),switch_tb,+cases=tests/cases -f tests/switch/far_edges.f,SWITCH)

# Four stages in the sys_clk side's hold_sel synchronizer, so that its gate
# closes 4.5 cycles after hold_sel falls, one edge past the latest allowed
switch-sim-hold-bad:
	@mkdir -p $(SIM_BUILD)/switch-hold-bad
	python3 tests/switch/hold_sync_stages.py $(NETLIST) $(SIM_BUILD)/switch-hold-bad/netlist.v --side sys --stages 4
	$(call sim_run,$(SIM_BUILD)/switch-hold-bad,$(call SWITCH_SOURCES,$(SIM_BUILD)/switch-hold-bad/netlist.v),switch_tb,$(SWITCH_ARGS),SWITCH)

# The handshake levels asked to hold one core_clk cycle longer than the
# shortest hold that the design gives (16 cycles, hold_sel high before a
# switch back)
switch-sim-handshake-bad:
	$(call sim_run,$(SIM_BUILD)/switch-handshake-bad,$(call SWITCH_SOURCES,$(NETLIST)),switch_tb,$(SWITCH_ARGS) +handshake_hold=17,SWITCH)

# The handshake probes moved to rst_n, which changes only while the check is
# disarmed around each reset, so that no change is checked
HANDSHAKE_IDLE = -DHOLD_SEL_NET=rst_n -DSYS_ENABLE_NET=rst_n -DVID_ENABLE_NET=rst_n \
                 -DTARGET_SEL_NET=rst_n -DSTARTED_NET=rst_n

switch-sim-handshake-idle-bad:
	$(call sim_run,$(SIM_BUILD)/switch-handshake-idle-bad,$(HANDSHAKE_IDLE) $(call SWITCH_SOURCES,$(NETLIST)),switch_tb,$(SWITCH_ARGS),SWITCH)

# Both target synchronizers of the clock root take clk_sel in place of the
# core's committed target, so a withdrawn change hangs its switch
switch-sim-withdraw-bad:
	@mkdir -p $(SIM_BUILD)/switch-withdraw-bad
	python3 tests/switch/target_from_port.py $(NETLIST) $(SIM_BUILD)/switch-withdraw-bad/netlist.v
	$(call sim_run,$(SIM_BUILD)/switch-withdraw-bad,$(call SWITCH_SOURCES,$(SIM_BUILD)/switch-withdraw-bad/netlist.v),switch_tb,$(SWITCH_ARGS),SWITCH)

# Both started synchronizers of the clock root take hold_sel in place of the
# core's started level, so a side forgets the start-up whenever hold_sel
# falls and follows clk_sel, and a withdrawn change hangs its switch
switch-sim-started-bad:
	@mkdir -p $(SIM_BUILD)/switch-started-bad
	python3 tests/switch/started_from_hold.py $(NETLIST) $(SIM_BUILD)/switch-started-bad/netlist.v
	$(call sim_run,$(SIM_BUILD)/switch-started-bad,$(call SWITCH_SOURCES,$(SIM_BUILD)/switch-started-bad/netlist.v),switch_tb,$(SWITCH_ARGS),SWITCH)

# ----------------------------------------------------------------------------
# Clock switches with the routed layout's delays
# ----------------------------------------------------------------------------

STA                    ?= sta
SWITCH_TIMED_NETLIST   ?= build/flow/7_final.v
SWITCH_TIMED_VIEWS     ?= $(dir $(SWITCH_TIMED_NETLIST))views
SWITCH_TIMED_TIMEOUT   ?= 1800
SWITCH_PHASE_TOLERANCE ?= 0.010
SWITCH_SRAM_DERATES    ?= constraints/design_rules.sdc
SWITCH_MODE_SDC        ?= constraints/mode_a.sdc
SWITCH_MODE_B_SDC      ?= constraints/mode_b.sdc

# $(1) corner, $(2) run folder, $(3) 1 to keep the clock root's delays alone,
# $(4) netlist. OpenSTA writes the corner's delays from the netlist and the
# final layout's parasitics, and in the same session measures the mean clock
# arrival over every register of sys_clk with mode A's constraints, as
# sign-off measures the port budgets' reference. A second session measures
# that of vid_clk with mode B's. The stream and memory models follow each
# source late by its own mean (with the clock root's delays alone, by the
# arrival at the combiner's output). The SRAM read arcs take the constraints' SRAM
# derate, and the SRAM models take the derated read delay. The kit's cell
# models keep their specify blocks and take those delays, and the SRAM models
# are timed at their pins. Timing checks only report (+no_notifier), so that
# a synchronizer never turns unknown, and the report may list violations at
# synchronizer inputs alone. The bench holds each switch phase to the steady
# phase of its source and prints the shortest core_clk phase, which the
# corner's pulse step holds to half a sys_clk period.
define switch_timed_run
	@mkdir -p $(2)
	@rm -f $(2)/run.log $(2)/timing_checks.tsv $(2)/layout.sdf $(2)/pamba_fbc.sdf $(2)/clock_root.sdf $(2)/sram_read.f $(2)/model_latency.f $(2)/sdf.log
	@date +%s > $(2)/start
	@echo "$@: writing the $(1) corner's delays, log $(2)/sdf.log"
	@for mode_sdc in $(SWITCH_MODE_SDC) $(SWITCH_MODE_B_SDC); do \
	    sdf=; [ $$mode_sdc = $(SWITCH_MODE_SDC) ] && sdf=$(2)/layout.sdf; \
	    SDF_CORNER=$(1) SDF_NETLIST=$(4) SDF_SPEF=$(basename $(SWITCH_TIMED_NETLIST)).$(1).spef \
	    SDF_FILE=$$sdf FLOW_VIEWS=$(SWITCH_TIMED_VIEWS) SDF_MODE_SDC=$$mode_sdc \
	    SDF_LATENCY_FILE=$(2)/model_latency.f SDF_LATENCY_AT=$(if $(filter 1,$(3)),root,registers) \
	    timeout 900 $(STA) -no_init -no_splash -threads $(SIM_THREADS) -exit tests/switch/write_sdf.tcl \
	        >> $(2)/sdf.log 2>&1; \
	done; \
	if ! grep -q '^sdf: ' $(2)/sdf.log || [ "$$(grep -c '^models: ' $(2)/sdf.log)" != 2 ] || \
	   [ "$$(grep -c '_latency_ns=' $(2)/model_latency.f 2>/dev/null)" != 2 ]; then \
	    grep -E -i 'fail|error' $(2)/sdf.log | head -5; \
	    echo "$@: FAIL (no delays or not both clock arrivals written)"; exit 1; \
	fi; \
	grep -E '^(arrival|models): ' $(2)/sdf.log | sed 's/^/    /'
	@python3 tests/switch/sram_read_delay.py $(2)/layout.sdf $(2)/pamba_fbc.sdf --corner $(1) \
	    --constraints $(SWITCH_SRAM_DERATES) --plusargs $(2)/sram_read.f || { echo "$@: FAIL"; exit 1; }
	@rm -f $(2)/layout.sdf
	@if [ "$(3)" = 1 ]; then \
	    python3 tests/switch/clock_root_sdf.py $(2)/pamba_fbc.sdf $(2)/clock_root.sdf || { echo "$@: FAIL"; exit 1; }; \
	fi
	@printf '%s\n' $(SWITCH_DEFINES) -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(SRAM_MODELS) $(4) $(BENCH_MODELS) tests/switch/switch_tb.sv > $(2)/files.f
	@echo "$@: running, log $(2)/run.log"
	@log=$(2)/run.log; status=0; checks=0; start=$$(date +%s); \
	timeout $(SWITCH_TIMED_TIMEOUT) $(POPPY) sim -f $(2)/files.f --top switch_tb --seed $(SIM_SEED) \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    -sdf max:switch_tb.dut=$(2)/$(if $(filter 1,$(3)),clock_root,pamba_fbc).sdf \
	    +no_notifier -tchk_report $(2)/timing_checks.tsv $(SWITCH_ARGS) -f $(2)/sram_read.f -f $(2)/model_latency.f \
	    +timed +phase_tolerance_ns=$(SWITCH_PHASE_TOLERANCE) > $$log 2>&1 || status=$$?; \
	grep -v -i 'warning' $$log | sed 's/^/    /' | tail -75; \
	echo "$@: simulation took $$(( $$(date +%s) - start )) s, wall time with the delays $$(( $$(date +%s) - $$(cat $(2)/start) )) s"; \
	if [ $$status -eq 124 ]; then echo "$@: time-out after $(SWITCH_TIMED_TIMEOUT) s"; fi; \
	if ! grep -q '^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).* parse errors 0' $$log; then \
	    echo "$@: the delays did not reach every cell that they name"; checks=1; \
	fi; \
	count=$$(sed -n 's/^\[tchk\] timing checks (report-only, unit 100fs): \([0-9]*\) violation.*/\1/p' $$log); \
	if [ -z "$$count" ]; then \
	    echo "$@: no timing check summary in 100 fs"; checks=1; \
	elif ! python3 tests/switch/timing_checks.py $(2)/timing_checks.tsv --unit-ps 0.1 --expect $$count; then \
	    checks=1; \
	fi; \
	figure=$$(sed -n 's/^SWITCH [A-Z]*: .*, shortest pulse \([0-9.]*\) ns.*/\1/p' $$log); \
	echo "$@: shortest core_clk phase $${figure:-not printed} ns, against half a sys_clk period in the pulse step"; \
	if [ $$status -ne 0 ] || [ $$checks -ne 0 ] || ! grep -q '^SWITCH PASS' $$log; then \
	    echo "$@: FAIL (exit $$status)"; exit 1; \
	fi
endef

switch-sim-slow switch-sim-fast: switch-sim-%:
	$(call switch_timed_run,$*,$(SIM_BUILD)/switch-$*,0,$(SWITCH_TIMED_NETLIST))

# The clock root and the cells between its registers take the corner's
# delays, the core and the SRAMs run without delays
switch-root-slow switch-root-fast: switch-root-%:
	$(call switch_timed_run,$*,$(SIM_BUILD)/switch-root-$*,1,$(SWITCH_TIMED_NETLIST))

# AND gates in place of the latch clock gates, with the slow corner's clock
# root delays. Without a latch an enable that falls while its clock is high
# cuts that phase short, and only the steady-phase rule can see it, because
# the timed bench drops the fixed limit.
switch-root-bad:
	@mkdir -p $(SIM_BUILD)/switch-root-bad
	@test -f $(SWITCH_TIMED_NETLIST) || { echo "$@: missing $(SWITCH_TIMED_NETLIST)"; exit 1; }
	sed -f tests/switch/plain_clock_gates.sed $(SWITCH_TIMED_NETLIST) > $(SIM_BUILD)/switch-root-bad/netlist.v
	@gates=$$(grep -c 'sky130_fd_sc_hd__and2_4 \\u_clock_root\.u_gate_' $(SIM_BUILD)/switch-root-bad/netlist.v); \
	enables=$$(grep -c 'sky130_fd_sc_hd__dfrtp_1 \\u_clock_root\.\(sys\|vid\)_enable' $(SIM_BUILD)/switch-root-bad/netlist.v); \
	if [ "$$gates" != 3 ] || [ "$$enables" != 2 ]; then \
	    echo "$@: the variant changed $$gates gates and $$enables enables, 3 and 2 expected"; exit 1; \
	fi
	$(call switch_timed_run,slow,$(SIM_BUILD)/switch-root-bad,1,$(SIM_BUILD)/switch-root-bad/netlist.v)

# The earlier OR3 combiner in place of the inverters and NAND3, with the slow
# corner's delays. Its output falls later than it rises, which shortens every
# low phase of core_clk from sys_clk below half a period alike, so the timed
# run passes and only the slow pulse step can see it.
switch-pulse-or3: SWITCH_DEFINES += -DCORE_CLK_OR3
switch-pulse-or3:
	@mkdir -p $(SIM_BUILD)/switch-pulse-bad
	python3 tests/switch/or3_root.py $(SWITCH_TIMED_NETLIST) $(SIM_BUILD)/switch-pulse-bad/netlist.v
	$(call switch_timed_run,slow,$(SIM_BUILD)/switch-pulse-bad,0,$(SIM_BUILD)/switch-pulse-bad/netlist.v)

switch-pulse-bad:
	@rm -f $(SIM_BUILD)/switch-pulse-bad/run.log $(SIM_BUILD)/switch-pulse-bad/pulse.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) switch-pulse-or3 || \
	    { echo "$@: the timed run of the OR3 root failed, only its pulse figure should"; exit 1; }
	@grep -q '^steady-phase rule: .* 0 faults: pass' $(SIM_BUILD)/switch-pulse-bad/run.log || \
	    { echo "$@: the OR3 root broke the steady-phase rule too"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) switch-pulse-slow \
	        SWITCH_PULSE_LOG=$(SIM_BUILD)/switch-pulse-bad/run.log > $(SIM_BUILD)/switch-pulse-bad/pulse.log 2>&1; then \
	    cat $(SIM_BUILD)/switch-pulse-bad/pulse.log; echo "$@: the pulse step passed, a failure was expected"; exit 1; \
	elif grep -q '^switch-pulse-slow: .* misses it by .*: FAIL' $(SIM_BUILD)/switch-pulse-bad/pulse.log; then \
	    cat $(SIM_BUILD)/switch-pulse-bad/pulse.log; echo "$@: the pulse step failed as expected"; \
	else \
	    cat $(SIM_BUILD)/switch-pulse-bad/pulse.log; echo "$@: the pulse step failed for another reason"; exit 1; \
	fi

# Violations at a core register and a pulse width violation at a synchronizer,
# then a cut phase in a timed run
switch-timing-bad:
	@mkdir -p $(SIM_BUILD)/switch-timing-bad
	@if python3 tests/switch/timing_checks.py tests/switch/core_violations.tsv --unit-ps 0.1 --expect 4 \
	    > $(SIM_BUILD)/switch-timing-bad/run.log 2>&1; then \
	    cat $(SIM_BUILD)/switch-timing-bad/run.log; echo "switch-timing-bad: passed, a failure was expected"; exit 1; \
	elif grep -q '^timing checks: FAIL: 2 of 4 violations are not at a synchronizer' $(SIM_BUILD)/switch-timing-bad/run.log; then \
	    cat $(SIM_BUILD)/switch-timing-bad/run.log; echo "switch-timing-bad: failed as expected"; \
	else \
	    cat $(SIM_BUILD)/switch-timing-bad/run.log; echo "switch-timing-bad: failed for another reason"; exit 1; \
	fi
	$(call expect_fail,switch-root-bad,$(SIM_BUILD)/switch-root-bad,SWITCH)
	@grep -q '^ERROR, core_clk: switch [0-9].* phase of .* shorter than the steady' $(SIM_BUILD)/switch-root-bad/run.log || \
	    { echo "switch-root-bad: failed without a switch phase under the steady one"; exit 1; }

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
	$(call expect_fail,switch-sim-phase-bad,$(SIM_BUILD)/switch-phase-bad,SWITCH)
	@grep -q 'coverage: no switch .* by 0.5 ns or less' $(SIM_BUILD)/switch-phase-bad/run.log || \
	    { echo "switch-sim-phase-bad: failed without a missing close edge pair"; exit 1; }
	$(call expect_fail,switch-sim-hold-bad,$(SIM_BUILD)/switch-hold-bad,SWITCH)
	@grep -q 'switch: switch [0-9]*: the old gate closed 4.50 cycles after hold_sel fell, 2.5 or 3.5 expected' \
	    $(SIM_BUILD)/switch-hold-bad/run.log || \
	    { echo "switch-sim-hold-bad: failed without a gate closing 4.5 cycles after hold_sel"; exit 1; }
	$(call expect_fail,switch-sim-handshake-bad,$(SIM_BUILD)/switch-handshake-bad,SWITCH)
	@grep -q 'handshake: .* changed 16 core_clk cycles after its last change, 17 required' \
	    $(SIM_BUILD)/switch-handshake-bad/run.log || \
	    { echo "switch-sim-handshake-bad: failed without a short handshake hold"; exit 1; }
	$(call expect_fail,switch-sim-handshake-idle-bad,$(SIM_BUILD)/switch-handshake-idle-bad,SWITCH)
	@grep -q '^ERROR, handshake: 0 of 0 changes of the handshake levels checked' \
	    $(SIM_BUILD)/switch-handshake-idle-bad/run.log || \
	    { echo "switch-sim-handshake-idle-bad: failed without a missing handshake check"; exit 1; }
	$(call expect_fail,switch-sim-withdraw-bad,$(SIM_BUILD)/switch-withdraw-bad,SWITCH)
	@grep -q 'stat_clock_sel did not become . within [0-9]* cycles of a change withdrawn' \
	    $(SIM_BUILD)/switch-withdraw-bad/run.log || \
	    { echo "switch-sim-withdraw-bad: failed without a hung switch"; exit 1; }
	$(call expect_fail,switch-sim-started-bad,$(SIM_BUILD)/switch-started-bad,SWITCH)
	@grep -q 'stat_clock_sel did not become . within [0-9]* cycles of a change withdrawn' \
	    $(SIM_BUILD)/switch-started-bad/run.log || \
	    { echo "switch-sim-started-bad: failed without a hung switch"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) switch-timing-bad
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) switch-pulse-bad
	$(call expect_fail,scan-sim-bad,$(SIM_BUILD)/scan-bad,SCAN)
	$(call expect_fail,xprop-bad,$(SIM_BUILD)/xprop-bad,XPROP)
