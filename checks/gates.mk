# ----------------------------------------------------------------------------
# gates.mk : clock gate enables of a netlist
# ----------------------------------------------------------------------------

.PHONY: check-gate-enables test-gate-enables

GATE_NETLIST ?= $(SYNTH_NETLIST)
GATE_BUILD   ?= build/gates
GATE_LIBS    := $(KIT_LIB_SLOW) $(SRAM_KIT_LIBS)
GATE_COUNT   ?= 300

# The clock root's three gates choose the source clock; they have no test
# pin and no register enable, so they are left out by name
GATE_WORDS    = $(GATE_LIBS:%=--liberty %) --max-depth 2 --clock core_clk --test-enable scan_en \
                --forbid test_mode --skip 'u_clock_root.*' --min-gates $(GATE_COUNT)

check-gate-enables: $(GATE_NETLIST)
	python3 checks/gate_enables.py $(GATE_NETLIST) $(GATE_WORDS)

# Bad input: one enable three levels deeper, one gate clocked by another and
# one test pin on test_mode, each of which must be reported
test-gate-enables: $(GATE_NETLIST)
	@mkdir -p $(GATE_BUILD)
	python3 tests/cases/gate_enables_bad.py $(GATE_NETLIST) $(GATE_BUILD)/bad.v
	@if python3 checks/gate_enables.py $(GATE_BUILD)/bad.v $(GATE_WORDS) > $(GATE_BUILD)/bad.log 2>&1; then \
	    cat $(GATE_BUILD)/bad.log; echo "test-gate-enables: passed, a failure was expected"; exit 1; \
	fi
	@cat $(GATE_BUILD)/bad.log
	@for fault in 'enable bad_enable_2 is [0-9]* levels deep' 'comes from the gate' 'SCE comes from test_mode'; do \
	    grep -q "^FAIL: .*$$fault" $(GATE_BUILD)/bad.log || \
	        { echo "test-gate-enables: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "test-gate-enables: failed as expected"
