# ----------------------------------------------------------------------------
# eco_bench.mk : ECO 1 testbench runs that must fail on the base RTL
# ----------------------------------------------------------------------------

.PHONY: eco-bench-base test-eco-bench-base eco-bench-mutant

ECO_BENCH_BUILD ?= $(SIM_BUILD)/eco-bench-base
ECO_BENCH_RTL   ?= $(RTL_FILES)
ECO_BENCH_CASES ?= tests/cases

# The patched RTL with a stray condition that leaves out the issue cycle.
# An empty patch leaves the patched RTL as it is.
ECO_BENCH_MUTANT       := $(ECO_BENCH_BUILD)/mutant
ECO_BENCH_MUTANT_PATCH ?= tests/cases/eco_stray_no_issue_cycle.patch

ECO_BENCH_TB     := $(addprefix $(ECO_SRC)/tb/,fbc_tb_pkg.sv fbc_tb_source.sv fbc_tb_memory.sv pamba_fbc_tb.sv)
ECO_BENCH_SOURCES = $(KIT_MODELS) $(addprefix $(ECO_SRC)/,$(SRAM_MODELS)) $(1) $(ECO_BENCH_TB)

# ----------------------------------------------------------------------------
# Expected failures
# ----------------------------------------------------------------------------

# Each run must fail with every line listed for it and with no other error
# line. The lines are extended regular expressions of the text after
# "ERROR at T ns, ". The first stray after each reset of the switch run is of
# its own kind, and the base RTL ignores every stray. The base RTL keeps up to
# eight bursts open, and latency100 reaches that.
ECO_BENCH_STRAY_KINDS := switch-drained in-reset after-reset run slverr issue-cycle

eco_bench_stray_failure = 'stray: kind $(1): stat_error 0 at cycle [0-9]+, two cycles after the stray, 1 expected'

ECO_BENCH_SWITCH_FAILURES  := $(foreach kind,$(ECO_BENCH_STRAY_KINDS),$(call eco_bench_stray_failure,$(kind)))
ECO_BENCH_LATENCY_FAILURES := 'memory: 7 bursts outstanding, at most 6 allowed' \
                              'memory: 8 bursts outstanding, at most 6 allowed' \
                              'memory: peak of 8 bursts outstanding, 6 expected'
ECO_BENCH_MUTANT_FAILURES  := $(call eco_bench_stray_failure,issue-cycle)

# ----------------------------------------------------------------------------
# Single runs
# ----------------------------------------------------------------------------

.PHONY: eco-bench-base-switch eco-bench-base-latency100 eco-bench-mutant-source eco-bench-mutant-switch

eco-bench-base-switch eco-bench-base-latency100: eco-bench-base-%:
	$(call sim_run,$(ECO_BENCH_BUILD)/$*,$(call ECO_BENCH_SOURCES,$(ECO_BENCH_RTL)),pamba_fbc_tb,+test=$* +cases=$(ECO_BENCH_CASES),BENCH)

eco-bench-mutant-source:
	@rm -rf $(ECO_BENCH_MUTANT)
	@mkdir -p $(ECO_BENCH_MUTANT)
	@cp -r $(ECO_SRC)/rtl $(ECO_BENCH_MUTANT)/
	@if [ -n "$(ECO_BENCH_MUTANT_PATCH)" ]; then \
	    patch -s -N -p1 -d $(ECO_BENCH_MUTANT) < "$(ECO_BENCH_MUTANT_PATCH)" || \
	        { echo "$@: $(ECO_BENCH_MUTANT_PATCH) does not apply"; exit 1; }; \
	    if diff -r -q $(ECO_SRC)/rtl $(ECO_BENCH_MUTANT)/rtl > /dev/null; then \
	        echo "$@: $(ECO_BENCH_MUTANT_PATCH) changed nothing"; exit 1; \
	    fi; \
	fi

eco-bench-mutant-switch:
	$(call sim_run,$(ECO_BENCH_MUTANT)/switch,$(call ECO_BENCH_SOURCES,$(addprefix $(ECO_BENCH_MUTANT)/,$(RTL_FILES))),pamba_fbc_tb,+test=switch +cases=$(ECO_BENCH_CASES),BENCH)

# ----------------------------------------------------------------------------
# Judged runs
# ----------------------------------------------------------------------------

# $(1) target of the run, $(2) its folder, $(3) its expected failures, $(4)
# its name in messages. The run must end with the bench's FAIL line.
define eco_bench_judge
	log=$(2)/run.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(2).make.log 2>&1; then \
	    echo "$@: $(4) passed, a failure was expected"; status=1; \
	elif ! grep -q '^BENCH FAIL' $$log 2>/dev/null; then \
	    tail -5 $(2).make.log; \
	    echo "$@: $(4) failed without the bench's FAIL line"; status=1; \
	else \
	    printf '^ERROR at [0-9.]+ ns, %s$$\n' $(3) > $(2).expected; \
	    grep -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/    /'; \
	    missing=0; \
	    while read -r pattern; do \
	        grep -q -E "$$pattern" $$log || { echo "$@: $(4) lacks the failure $$pattern"; missing=1; }; \
	    done < $(2).expected; \
	    if grep '^ERROR' $$log | grep -q -v -E -f $(2).expected; then \
	        echo "$@: $(4) failed for another reason as well"; status=1; \
	    elif [ $$missing -ne 0 ]; then \
	        echo "$@: $(4) missed an expected failure"; status=1; \
	    else \
	        echo "$@: $(4) failed as expected"; \
	    fi; \
	fi
endef

eco-bench-base: eco-source
	@mkdir -p $(ECO_BENCH_BUILD)
	@status=0; \
	$(call eco_bench_judge,eco-bench-base-switch,$(ECO_BENCH_BUILD)/switch,$(ECO_BENCH_SWITCH_FAILURES),+test=switch); \
	$(call eco_bench_judge,eco-bench-base-latency100,$(ECO_BENCH_BUILD)/latency100,$(ECO_BENCH_LATENCY_FAILURES),+test=latency100); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-bench-mutant || status=1; \
	exit $$status

# The switch run on the patched RTL without the issue cycle in its stray
# condition
eco-bench-mutant: eco-source eco-bench-mutant-source
	@status=0; \
	$(call eco_bench_judge,eco-bench-mutant-switch,$(ECO_BENCH_MUTANT)/switch,$(ECO_BENCH_MUTANT_FAILURES),+test=switch on the mutant); \
	exit $$status

# On the patched RTL, and with no mutant patch, every run passes, so each
# judge must fail
test-eco-bench-base: eco-source
	@if $(MAKE) --no-print-directory eco-bench-base ECO_BENCH_BUILD=$(SIM_BUILD)/eco-bench-patched \
	        ECO_BENCH_RTL="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" ECO_BENCH_MUTANT_PATCH= \
	        > $(SIM_BUILD)/eco-bench-patched.log 2>&1; then \
	    cat $(SIM_BUILD)/eco-bench-patched.log; echo "$@: eco-bench-base passed on the patched RTL"; exit 1; \
	elif [ "$$(grep -c 'passed, a failure was expected' $(SIM_BUILD)/eco-bench-patched.log)" = 3 ]; then \
	    grep -E '^eco-bench-(base|mutant): ' $(SIM_BUILD)/eco-bench-patched.log; \
	    echo "$@: eco-bench-base failed on the patched RTL as expected"; \
	else \
	    cat $(SIM_BUILD)/eco-bench-patched.log; echo "$@: eco-bench-base failed on the patched RTL for another reason"; exit 1; \
	fi
