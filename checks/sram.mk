# ----------------------------------------------------------------------------
# sram.mk : SRAM path slack and the shortest reset pulse
# ----------------------------------------------------------------------------

.PHONY: report-sram-corners test-sram-corners

SRAM_DEF     ?= $(FLOW_BUILD)/7_final.def
SRAM_SDC_DIR ?= constraints
SRAM_MODES   ?= mode_a mode_b shift
SRAM_REPORT  ?= build/analysis/sram
SRAM_TIMEOUT ?= 900

# An empty SRAM_RATIO_FILE measures the ratios from the kit's Liberty; a
# file given here is read as it stands.
SRAM_RATIO_FILE ?=

# Each mode runs its slow and fast sessions side by side, each about 2 GB.
# The tables fail on a session that failed or a figure that is missing.
report-sram-corners:
	@set -o pipefail; \
	out=$(SRAM_REPORT); mkdir -p $$out; rm -rf $$out/*.log $$out/paths $$out/cell_ratio.txt $$out/tables.txt; \
	ratios=$(if $(SRAM_RATIO_FILE),$(SRAM_RATIO_FILE),$$out/cell_ratio.txt); \
	if [ -z "$(SRAM_RATIO_FILE)" ]; then \
	    python3 checks/cell_ratio.py --settings flow/settings.tcl --out $$ratios > $$out/cell_ratio.log 2>&1 || \
	        { grep -h '^FAIL' $$out/cell_ratio.log || echo "FAIL: cell delay ratios did not finish"; exit 1; }; \
	fi; \
	for mode in $(SRAM_MODES); do \
	    for corner in slow fast; do \
	        ratio=$$(awk -v corner=$$corner '$$1 == "ratio" && $$2 == corner { print $$3 }' $$ratios 2>/dev/null); \
	        ( FLOW_VIEWS=$(FLOW_VIEWS) SRAM_DEF=$(SRAM_DEF) SRAM_SPEF=$(SRAM_DEF:.def=).$$corner.spef \
	          SRAM_SDC=$(SRAM_SDC_DIR)/$$mode.sdc SRAM_MODE=$$mode SRAM_CORNER=$$corner SRAM_RATIO=$$ratio \
	          SRAM_OUT=$$out/paths timeout $(SRAM_TIMEOUT) $(OPENROAD) -no_init -threads 4 -exit checks/sram_corners.tcl \
	              > $$out/$$mode.$$corner.log 2>&1; \
	          echo "exit status $$?" >> $$out/$$mode.$$corner.log ) & \
	    done; \
	    wait; \
	    grep -h '^FAIL' $$out/$$mode.*.log; \
	done; \
	python3 checks/sram_tables.py --dir $$out --ratios $$ratios --modes $(SRAM_MODES) | tee $$out/tables.txt

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

test-sram-corners:
	python3 tests/cases/sram_bad_inputs.py --def $(SRAM_DEF) --work build/analysis/sram_tests

# ----------------------------------------------------------------------------
# Shortest reset pulse
# ----------------------------------------------------------------------------

.PHONY: report-reset-pulse test-reset-pulse

# The reset pins that rst_n reaches in modes A and B: the three reset
# synchronizers, the core's behind its delay cells
RESET_PINS ?= u_clock_root.u_sys_reset.u_sync.*/RESET_B u_clock_root.u_vid_reset.u_sync.*/RESET_B \
              u_core_reset.u_sync.*/RESET_B

report-reset-pulse:
	@FLOW_VIEWS=$(FLOW_VIEWS) RESET_DEF=$(SRAM_DEF) RESET_SPEF=$(SRAM_DEF:.def=).slow.spef RESET_CORNER=slow \
	    RESET_PINS="$(RESET_PINS)" timeout 900 $(OPENROAD) -no_init -threads 4 -exit checks/reset_pulse.tcl \
	    > $(FLOW_BUILD)/logs/reset_pulse.log 2>&1; \
	grep '^\(reset pulse\|FAIL\)' $(FLOW_BUILD)/logs/reset_pulse.log; \
	grep -q '^reset pulse: slow, [0-9]* reset pins, shortest' $(FLOW_BUILD)/logs/reset_pulse.log

# A pin name that matches no pin must fail
test-reset-pulse:
	@if $(MAKE) --no-print-directory report-reset-pulse RESET_PINS=u_clock_root.u_no_reset/RESET_B > /dev/null 2>&1; then \
	    echo "$@: a missing reset pin passed"; exit 1; \
	fi; \
	grep -q '^FAIL: no pin matches u_clock_root.u_no_reset/RESET_B' $(FLOW_BUILD)/logs/reset_pulse.log || \
	    { echo "$@: failed without the missing pin"; exit 1; }; \
	echo "$@: pass, a missing reset pin fails"
