# ----------------------------------------------------------------------------
# eco_bench.mk : ECO 1 testbench runs that must fail on the base RTL
# ----------------------------------------------------------------------------

.PHONY: eco-bench-base test-eco-bench-base

ECO_BENCH_BUILD ?= $(SIM_BUILD)/eco-bench-base
ECO_BENCH_RTL   ?= $(RTL_FILES)
ECO_BENCH_CASES ?= tests/cases

ECO_BENCH_TB      := $(addprefix $(ECO_SRC)/tb/,fbc_tb_pkg.sv fbc_tb_source.sv fbc_tb_memory.sv pamba_fbc_tb.sv)
ECO_BENCH_SOURCES  = $(KIT_MODELS) $(addprefix $(ECO_SRC)/,$(SRAM_MODELS)) $(ECO_BENCH_RTL) $(ECO_BENCH_TB)

# Expected first error of each run, and the errors that may follow it
ECO_BENCH_SWITCH_ERROR := monitor: stat_error still low 8 cycles after a stray response
ECO_BENCH_SWITCH_AFTER := end: switch: stat_error 0, expected 1
ECO_BENCH_OUTSTANDING  := memory: [0-9]* bursts outstanding, at most 6 allowed

# ----------------------------------------------------------------------------
# One run of the patched bench
# ----------------------------------------------------------------------------

.PHONY: eco-bench-base-switch eco-bench-base-latency100

eco-bench-base-switch eco-bench-base-latency100: eco-bench-base-%:
	$(call sim_run,$(ECO_BENCH_BUILD)/$*,$(ECO_BENCH_SOURCES),pamba_fbc_tb,+test=$* +cases=$(ECO_BENCH_CASES),BENCH)

# ----------------------------------------------------------------------------
# Both runs, each failing with its own message
# ----------------------------------------------------------------------------

# $(1) run, $(2) its first error, $(3) the errors allowed after it. The run
# must end with the bench's FAIL line, and every error line must match.
define eco_bench_judge
	log=$(ECO_BENCH_BUILD)/$(1)/run.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-bench-base-$(1) \
	        > $(ECO_BENCH_BUILD)/$(1).make.log 2>&1; then \
	    echo "$@: +test=$(1) passed, a failure was expected"; status=1; \
	elif ! grep -q '^BENCH FAIL' $$log 2>/dev/null; then \
	    tail -5 $(ECO_BENCH_BUILD)/$(1).make.log; \
	    echo "$@: +test=$(1) failed without the bench's FAIL line"; status=1; \
	elif ! grep -m 1 '^ERROR' $$log | grep -q -E '$(2)'; then \
	    grep -v -i warning $$log | tail -3 | sed 's/^/    /'; \
	    echo "$@: +test=$(1) failed first for another reason"; status=1; \
	else \
	    grep -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/    /'; \
	    if grep '^ERROR' $$log | grep -v -E -e '$(2)' -e '$(3)' > /dev/null; then \
	        echo "$@: +test=$(1) failed for another reason as well"; status=1; \
	    else \
	        echo "$@: +test=$(1) failed as expected"; \
	    fi; \
	fi
endef

eco-bench-base: eco-source
	@mkdir -p $(ECO_BENCH_BUILD)
	@status=0; \
	$(call eco_bench_judge,switch,$(ECO_BENCH_SWITCH_ERROR),$(ECO_BENCH_SWITCH_AFTER)); \
	$(call eco_bench_judge,latency100,$(ECO_BENCH_OUTSTANDING),$(ECO_BENCH_OUTSTANDING)); \
	exit $$status

# The patched RTL passes both runs, so the step must fail on it
test-eco-bench-base: eco-source
	@if $(MAKE) --no-print-directory eco-bench-base ECO_BENCH_BUILD=$(SIM_BUILD)/eco-bench-patched \
	        ECO_BENCH_RTL="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" > $(SIM_BUILD)/eco-bench-patched.log 2>&1; then \
	    cat $(SIM_BUILD)/eco-bench-patched.log; echo "$@: eco-bench-base passed on the patched RTL"; exit 1; \
	elif [ "$$(grep -c 'passed, a failure was expected' $(SIM_BUILD)/eco-bench-patched.log)" = 2 ]; then \
	    grep 'eco-bench-base: ' $(SIM_BUILD)/eco-bench-patched.log; echo "$@: eco-bench-base failed on the patched RTL as expected"; \
	else \
	    cat $(SIM_BUILD)/eco-bench-patched.log; echo "$@: eco-bench-base failed on the patched RTL for another reason"; exit 1; \
	fi
