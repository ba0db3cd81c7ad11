# Design checks outside sign-off

CHECK_SLICE_ODB ?= build/flow/dje_slice/results/asap7/dje_slice/base/3_place.odb
CHECK_TOP_ODB   ?= build/topflow/malaga_dje/results/asap7/malaga_dje/base/3_place.odb

# The 920 MHz databases allow 20% SLVT cells, the 960 MHz ECO databases 25%
SCAN_ODB   ?= $(CHECK_SLICE_ODB)
SLVT_ODBS  ?= $(CHECK_SLICE_ODB) $(CHECK_TOP_ODB)
SLVT_LIMIT ?= 20%

.PHONY: check-reset check-scan check-scan-top check-slvt check-floorplan checks checks-selftest \
	check-reset-selftest check-scan-selftest check-slvt-selftest check-floorplan-selftest

check-reset:
	bash scripts/reset_sim.sh

check-scan:
	python3 scripts/scan_shift.py $(SCAN_ODB)

# The top's chains run through the slices, so the slice netlist that check-scan writes is read with it.
# This takes about half an hour.
SCAN_SLICE_NETLIST ?= build/checks/scan/dje_slice_3_place/netlist.v

check-scan-top: check-scan
	python3 scripts/scan_shift.py $(CHECK_TOP_ODB) --extra $(SCAN_SLICE_NETLIST) --time-limit 3600

check-slvt:
	@status=0; \
	for odb in $(SLVT_ODBS); do \
		python3 scripts/slvt_share.py $$odb $(SLVT_LIMIT) || status=1; \
	done; \
	exit $$status

check-floorplan:
	python3 scripts/floorplan_figures.py --slice $(CHECK_SLICE_ODB) --top $(CHECK_TOP_ODB)

checks: check-reset check-scan check-slvt check-floorplan

# Each check on its damaged copies, which must fail
checks-selftest: check-reset-selftest check-scan-selftest check-slvt-selftest check-floorplan-selftest

check-reset-selftest:
	bash scripts/reset_sim.sh --selftest

check-scan-selftest:
	python3 scripts/scan_shift.py $(SCAN_ODB) --selftest

check-slvt-selftest:
	python3 scripts/slvt_share.py $(CHECK_SLICE_ODB) $(SLVT_LIMIT) --selftest

check-floorplan-selftest:
	python3 scripts/floorplan_figures.py --slice $(CHECK_SLICE_ODB) --top $(CHECK_TOP_ODB) --selftest
