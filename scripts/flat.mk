# Flat timing and clock tree checks across the levels

TOP_SIGNOFF   ?= build/signoff/malaga_dje
SLICE_SIGNOFF ?= build/signoff/dje_slice
FLAT_JOBS     ?= 4
FLAT_OUT      ?= build/flat/timing

.PHONY: check-flat-timing check-clock-tree check-flat-selftest

check-flat-timing:
	python3 scripts/flat_timing.py --top $(TOP_SIGNOFF) --slice $(SLICE_SIGNOFF) --jobs $(FLAT_JOBS) --out $(FLAT_OUT)

check-clock-tree:
	python3 scripts/clock_tree_figures.py --top $(TOP_SIGNOFF) --slice $(SLICE_SIGNOFF)

# Each check on bad copies of the slice's sign-off, which must fail
check-flat-selftest:
	python3 scripts/flat_timing.py --slice $(SLICE_SIGNOFF) --selftest
	python3 scripts/clock_tree_figures.py --slice $(SLICE_SIGNOFF) --selftest
