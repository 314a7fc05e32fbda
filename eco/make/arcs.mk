# ----------------------------------------------------------------------------
# arcs.mk : port arcs of the ECO's models against the release
# ----------------------------------------------------------------------------

.PHONY: eco-arc-compare test-eco-arc-compare

ARC_BUILT  ?= $(ECO_DIR)/handoff
ARC_BASE   ?= handoff/release_1.1.1
ARC_WORK   ?= $(ECO_DIR)/arcs
ARC_LIMIT  := 0.050
ARC_REPORT := 0.010

ARC_COMPARE = python3 checks/arc_compare.py --limit $(ARC_LIMIT) --report $(ARC_REPORT)

# Every arc of every model is paired by file, pin, related pin, timing type
# and condition, and its tables are compared at the release's index points.
# A built table whose index points differ is interpolated on its own index.
eco-arc-compare:
	@$(ARC_COMPARE) --base $(ARC_BASE) --built $(ARC_BUILT)

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------

# A copy of release 1.1.1 with one setup value moved by 60 ps must fail and
# one moved by 40 ps must pass with the arc listed.
# A copy whose one index is scaled by 1.00001, values kept, must pass with
# less than 1 ps moved. Release 1.1.1 against itself must pass with nothing
# moved.
ARC_CASE = $(ARC_COMPARE) --base $(ARC_BASE) --built $(1) > $(ARC_WORK)/$(2).log 2>&1

test-eco-arc-compare:
	@out=$(ARC_WORK); rm -rf $$out; mkdir -p $$out; \
	limit=$$(awk 'BEGIN { printf "%g", $(ARC_LIMIT) * 1000 }'); \
	report=$$(awk 'BEGIN { printf "%g", $(ARC_REPORT) * 1000 }'); \
	for move in 60 40; do \
	    python3 tests/cases/arc_compare_bad_model.py --base $(ARC_BASE) --out $$out/moved_$$move --ps $$move || exit 1; \
	done; \
	python3 tests/cases/arc_compare_bad_model.py --base $(ARC_BASE) --out $$out/shifted --index-scale 1.00001 || exit 1; \
	status=0; \
	$(call ARC_CASE,$$out/moved_60,moved_60) && status=1; \
	$(call ARC_CASE,$$out/moved_40,moved_40) || status=1; \
	$(call ARC_CASE,$$out/shifted,shifted) || status=1; \
	$(call ARC_CASE,$(ARC_BASE),same) || status=1; \
	grep -q "^    pamba_fbc_mode_a_slow.lib  *s_axis_tvalid  *sys_clk  *setup_rising  .* +60.00  over" $$out/moved_60.log && \
	    grep -q "^arc_compare: 9 files, .*, 1 over $$report ps, 1 over $$limit ps: FAIL\$$" $$out/moved_60.log || \
	    { tail -n 5 $$out/moved_60.log; echo "$@: the 60 ps move did not fail alone"; status=1; }; \
	grep -q "^    pamba_fbc_mode_a_slow.lib  *s_axis_tvalid  *sys_clk  *setup_rising  .* +40.00\$$" $$out/moved_40.log && \
	    grep -q "^arc_compare: 9 files, .*, 1 over $$report ps, 0 over $$limit ps: pass\$$" $$out/moved_40.log || \
	    { tail -n 5 $$out/moved_40.log; echo "$@: the 40 ps move did not pass as a listed arc"; status=1; }; \
	grep -q "^arc_compare: 1 table with other index points, compared at the base's points\$$" $$out/shifted.log && \
	    ! grep -q '^note: ' $$out/shifted.log && \
	    grep -q "^arc_compare: 9 files, .*, worst 0\.[0-9][0-9] ps at .*, 0 over $$report ps, 0 over $$limit ps: pass\$$" $$out/shifted.log || \
	    { tail -n 5 $$out/shifted.log; echo "$@: the scaled index did not pass under 1 ps"; status=1; }; \
	grep -q "^arc_compare: 9 files, .*, worst 0.00 ps at every arc, 0 over $$report ps, 0 over $$limit ps: pass\$$" $$out/same.log || \
	    { tail -n 5 $$out/same.log; echo "$@: release 1.1.1 did not pass against itself"; status=1; }; \
	grep -h '^    pamba_fbc_mode_a_slow.lib  *s_axis_tvalid ' $$out/moved_60.log $$out/moved_40.log; \
	tail -q -n 1 $$out/moved_60.log $$out/moved_40.log $$out/shifted.log $$out/same.log | sed 's/^/    /'; \
	[ $$status = 0 ] || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: pass, a 60 ps move fails, a 40 ps move and a scaled index pass, release 1.1.1 passes against itself"
