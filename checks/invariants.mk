# ----------------------------------------------------------------------------
# invariants.mk : proofs of the registers behind gate enables
# ----------------------------------------------------------------------------

.PHONY: check-invariants test-invariants

INVARIANT_BUILD ?= build/invariants
INVARIANT_RTL   ?= rtl

# Name, harness top, units and parameters of each proof. The AXI writer's
# three gated FIFOs are proved at their own sizes.
INVARIANT_PROOFS := fifo_row:invariants_fifo:fbc_clock_gate,fbc_fifo:WIDTH=31,DEPTH=4 \
                    fifo_command:invariants_fifo:fbc_clock_gate,fbc_fifo:WIDTH=35,DEPTH=4 \
                    fifo_prefetch:invariants_fifo:fbc_clock_gate,fbc_fifo:WIDTH=128,DEPTH=4 \
                    verify:invariants_verify:fbc_clock_gate,fbc_sram_256x32,fbc_verify_slice,fbc_verify \
                    distributor:invariants_distributor:fbc_clock_gate,fbc_distributor \
                    ingress:invariants_ingress:fbc_ingress \
                    mode:invariants_mode:fbc_sync2,fbc_mode_control

check-invariants:
	@rm -rf $(INVARIANT_BUILD); status=0; \
	for proof in $(INVARIANT_PROOFS); do \
	    checks/invariants/prove.sh $(INVARIANT_RTL) $(INVARIANT_BUILD) $$(echo $$proof | tr ':' ' ') || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "invariants: FAIL"; exit 1; fi; \
	echo "invariants: $(words $(INVARIANT_PROOFS)) of $(words $(INVARIANT_PROOFS)) proved"

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

# An RTL copy with a wrong reset of the FIFO's one-hot pointer, a verify
# pointer copy that turns the wrong way, a beat decode of the wrong beat, a
# first-beat flag of the wrong beat
# and an AXI hold that resets low. Every proof must fail in its induction.
INVARIANT_TEST := $(INVARIANT_BUILD)-test

test-invariants:
	@rm -rf $(INVARIANT_TEST); mkdir -p $(INVARIANT_TEST)
	@python3 tests/cases/invariants_bad.py $(INVARIANT_TEST)/rtl || exit 1
	@$(MAKE) --no-print-directory check-invariants INVARIANT_RTL=$(INVARIANT_TEST)/rtl \
	    INVARIANT_BUILD=$(INVARIANT_TEST)/proofs > $(INVARIANT_TEST)/check.log 2>&1 && \
	    { cat $(INVARIANT_TEST)/check.log; echo "$@: FAIL, the check passed the bad RTL"; exit 1; }; \
	cat $(INVARIANT_TEST)/check.log | grep '^invariants:'; \
	failed=$$(grep -c '^invariants: .*: FAIL, log' $(INVARIANT_TEST)/check.log); \
	if [ "$$failed" -ne $(words $(INVARIANT_PROOFS)) ]; then \
	    echo "$@: FAIL, $$failed of $(words $(INVARIANT_PROOFS)) proofs failed on the bad RTL"; exit 1; \
	fi; \
	for log in $(INVARIANT_TEST)/proofs/*.log; do \
	    grep -q 'proof did fail' $$log || { echo "$@: FAIL, $$log failed before its proof"; exit 1; }; \
	done; \
	echo "$@: pass, every proof fails on its broken invariant"
