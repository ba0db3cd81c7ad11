# Timing ECO to 960 MHz on both routed levels

FLOW_HOME ?= /opt/orfs/flow
ECO_THREADS ?= 4
ECO_PERIOD ?= 1041.7
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 3
# repair_design's margins in the round, in percent of the limits: a net that the round repairs is routed after it,
# and a repaired slice input came 10% over its limit once routed (runs/route_repair_first.rst)
ECO_SLEW_MARGIN ?= 15
ECO_CAP_MARGIN ?= 10
ECO_ROUTE_ITERATIONS ?= 12
# Runs of the round: each after the first starts again from the start database with the nets at the last one's
# router violations freed too (eco_route in eco/eco_steps.tcl), and keep-outs at its check's markers or, where a
# keep-out already stood, their held nets freed (eco/check_round.tcl). On signoff_run12's top the pass against the
# mean arrival needed four: 5, 1, 1 and 0 new markers (runs/eco_top_fourth.rst).
ECO_RUNS ?= 1 2 3 4
# 1: the router takes every net, with the wires and guides that it has, not only the nets that lost their wires
ECO_ROUTE_ALL ?= 0
# 1: the top's round only swaps Vt twins, routes nothing, and fails unless timing is then met (eco/top_round.tcl)
ECO_SWAPS_ONLY ?= 0

# Routed 920 MHz databases and the views that the top was built with
ECO_SLICE_START ?= build/flow/dje_slice/results/asap7/dje_slice/base
ECO_TOP_START ?= build/topflow/malaga_dje/results/asap7/malaga_dje/base
ECO_START_VIEWS ?= build/topflow/abstract

# Outputs, and sign-off's parasitics of each start database and of the ECO slice
# The slice's start parasitics are those of make signoff's stage slice_parasitics. The top's come from a run of
# their own, because a run empties its folder and the whole run's folder is build/signoff/malaga_dje.
ECO_OUT ?= build/eco
ECO_WORK ?= $(ECO_OUT)/work
ECO_VIEWS ?= $(ECO_OUT)/abstract
ECO_SLICE_START_SIGNOFF ?= build/signoff/dje_slice_parasitics
ECO_TOP_START_SIGNOFF ?= $(ECO_OUT)/signoff/malaga_dje_start
ECO_SLICE_SIGNOFF ?= $(ECO_OUT)/signoff/dje_slice_parasitics
ECO_TOP_SIGNOFF ?= $(ECO_OUT)/signoff/malaga_dje_parasitics
ECO_SLICE_START_SPEF ?= $(ECO_SLICE_START_SIGNOFF)/parasitics
ECO_TOP_START_SPEF ?= $(ECO_TOP_START_SIGNOFF)/parasitics
ECO_SLICE_SPEF ?= $(ECO_SLICE_SIGNOFF)/parasitics

# Nets to route again whatever the edits, such as the pair of a router violation left in a start database
ECO_SLICE_REROUTE ?=
ECO_TOP_REROUTE ?=
# and the nets that a router report names, such as that of the start database's detailed routing
ECO_SLICE_REROUTE_REPORT ?=
ECO_TOP_REROUTE_REPORT ?=

# The flows' lists of barred cells, repeated so that this file also works alone
ECO_SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL*
ECO_TOP_DONT_USE = $(ECO_SLICE_DONT_USE) ICGx*DC_ASAP7* *_ASAP7_75t_R

ECO_SLICE_SIGNOFF_VARS = -D eco=$(ECO_OUT) -D slice_start=$(ECO_SLICE_START)
ECO_TOP_SIGNOFF_VARS = -D eco=$(ECO_OUT) -D top_start=$(ECO_TOP_START)
ECO_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef 6_final.def

.PHONY: eco eco-slice-start-parasitics eco-top-start-parasitics eco-slice eco-slice-parasitics eco-slice-views \
	eco-top-start-flat eco-top eco-top-parasitics eco-touched eco-touched-selftest

eco: eco-slice eco-slice-parasitics eco-slice-views eco-top-start-parasitics eco-top-start-flat eco-top eco-touched

# Sign-off's parasitics of the 920 MHz databases
eco-slice-start-parasitics:
	signoff run signoff/dje_slice.toml --only parasitics -j $(ECO_THREADS) --out $(ECO_SLICE_START_SIGNOFF)

eco-top-start-parasitics:
	signoff run signoff/malaga_dje.toml --only parasitics -j $(ECO_THREADS) --out $(ECO_TOP_START_SIGNOFF)

ECO_ROUND_dje_slice = eco/slice_round.tcl
ECO_ROUND_malaga_dje = eco/top_round.tcl

# A round on a copy of a level's routed database, then its final report and GDS
# $(1) level, $(2) start folder, $(3) sign-off parasitics of the start, $(4) constraints, $(5) barred cells,
# $(6) more ORFS variables
define eco_round
	rm -rf $(ECO_WORK)/$(1) $(ECO_OUT)/$(1)
	mkdir -p $(ECO_WORK)/$(1)/results/asap7/$(1)/eco $(ECO_OUT)/$(1)
	for kind in odb sdc; do cp $(2)/6_final.$$kind $(ECO_WORK)/$(1)/results/asap7/$(1)/eco/6_0_routed.$$kind; done
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(abspath $(ECO_WORK))/$(1) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
		DONT_USE_CELLS='$(5)' SKIP_REPORT_METRICS=1 $(6) \
		DJE_ECO_MORE_NETS=$(abspath $(ECO_WORK))/$(1)/eco_more_nets.txt \
		RUN_SCRIPT=$(CURDIR)/eco/check_start.tcl RUN_LOG_NAME_STEM=6_0_eco_0_start run
	for run in $(ECO_RUNS); do \
		rm -f $(ECO_WORK)/$(1)/eco_more_nets.txt.status $(ECO_WORK)/$(1)/eco_more_nets.txt.routed; \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
			WORK_HOME=$(abspath $(ECO_WORK))/$(1) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) CORNERS='slow fast' \
			DONT_USE_CELLS='$(5)' DJE_CLK_PERIOD=$(ECO_PERIOD) SKIP_REPORT_METRICS=1 $(6) \
			DJE_ECO_SDC=$(4) DJE_ECO_SPEF_DIR=$(abspath $(3)) \
			DJE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) DJE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
			DJE_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) DJE_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
			DJE_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) DJE_ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) DJE_ECO_MORE_NETS=$(abspath $(ECO_WORK))/$(1)/eco_more_nets.txt \
			RUN_SCRIPT=$(CURDIR)/$(ECO_ROUND_$(1)) RUN_LOG_NAME_STEM=6_0_eco_$$run run && \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
			WORK_HOME=$(abspath $(ECO_WORK))/$(1) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
			DONT_USE_CELLS='$(5)' SKIP_REPORT_METRICS=1 $(6) \
			DJE_ECO_MORE_NETS=$(abspath $(ECO_WORK))/$(1)/eco_more_nets.txt \
			RUN_SCRIPT=$(CURDIR)/eco/check_round.tcl RUN_LOG_NAME_STEM=6_0_eco_$${run}_check run && break; \
		if [ $$run = $(lastword $(ECO_RUNS)) ] || ! grep -qx more $(ECO_WORK)/$(1)/eco_more_nets.txt.status 2>/dev/null; then \
			exit 1; fi; \
		echo "eco: $(1): run $$run of the round left violations; running it again with the nets it listed"; \
	done
	cp $(ECO_WORK)/$(1)/results/asap7/$(1)/eco/6_1_fill.sdc $(ECO_WORK)/$(1)/results/asap7/$(1)/eco/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(abspath $(ECO_WORK))/$(1) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) CORNERS='slow fast' \
		DONT_USE_CELLS='$(5)' DJE_CLK_PERIOD=$(ECO_PERIOD) SKIP_REPORT_METRICS=1 $(6) do-6_report do-gds
	cp $(addprefix $(ECO_WORK)/$(1)/results/asap7/$(1)/eco/,$(ECO_FILES)) $(ECO_OUT)/$(1)/
	for log in $(ECO_WORK)/$(1)/logs/asap7/$(1)/eco/6_0_eco_*.log; do echo "== $$(basename $$log)"; \
		grep -E 'eco: |DRT-0195|DRT-0199' $$log; done > $(ECO_OUT)/$(1)/eco_round.txt
	grep -E '^==|eco: (dje_slice|malaga_dje) at|eco: the router|eco: detailed route|DRT-0195|DRT-0199' $(ECO_OUT)/$(1)/eco_round.txt
endef

eco-slice:
	$(call eco_round,dje_slice,$(ECO_SLICE_START),$(ECO_SLICE_START_SPEF),constraints/dje_slice.sdc,$(ECO_SLICE_DONT_USE),\
		DJE_ECO_REROUTE_NETS='$(ECO_SLICE_REROUTE)' \
		DJE_ECO_REROUTE_REPORT='$(ECO_SLICE_REROUTE_REPORT)')

# Sign-off's parasitics of the ECO slice, which its views are written from
eco-slice-parasitics:
	signoff run signoff/dje_slice_eco.toml --only parasitics -j $(ECO_THREADS) --out $(ECO_SLICE_SIGNOFF) $(ECO_SLICE_SIGNOFF_VARS)

# Views of the ECO slice, one corner a session, at the ECO period
# The slice's LEF must not change, so the new one is compared with the one that the top was built with.
eco-slice-views:
	$(MAKE) --no-print-directory -f flow/top.mk top-abstract NUM_CORES=$(ECO_THREADS) DJE_CLK_PERIOD=$(ECO_PERIOD) \
		SLICE_ODB=$(ECO_OUT)/dje_slice/6_final.odb SLICE_ABSTRACT=$(ECO_VIEWS) SLICE_SPEF_DIR=$(ECO_SLICE_SPEF)
	cmp $(ECO_VIEWS)/dje_slice.lef $(ECO_START_VIEWS)/dje_slice.lef
	@echo "eco: the ECO slice's LEF equals $(ECO_START_VIEWS)/dje_slice.lef"

# Flat timing of the start database with the ECO slice, and the views' input checks raised to it
# write_timing_model leaves the timing derates out of the views, so that their input checks read up to 28 ps more
# setup slack than flat timing (signoff_run15's 960 MHz top: -8.74 ps flat on u_slice0/replay_enable, where the
# views read +19.2 ps). The round times with the views and these corrections (eco/view_corrections.py), and counts
# the budgets of clk from flat timing's reference arrival (references.txt, eco_flat_reference_offset).
ECO_START_FLAT ?= $(ECO_WORK)/start_flat
ECO_VIEW_CORRECTIONS ?= $(ECO_WORK)/view_corrections.tcl

eco-top-start-flat:
	rm -rf $(ECO_START_FLAT) $(ECO_VIEW_CORRECTIONS)
	DJE_CLK_PERIOD=$(ECO_PERIOD) python3 scripts/flat_timing.py --top $(ECO_TOP_START_SIGNOFF) \
		--slice $(ECO_SLICE_SIGNOFF) --views $(ECO_VIEWS) --modes func --jobs $(ECO_FLAT_JOBS) \
		--out $(ECO_START_FLAT) --table-only
	python3 eco/view_corrections.py --table $(ECO_START_FLAT)/groups.txt --groups $(ECO_START_FLAT)/pin_groups.txt \
		--slow $(ECO_VIEWS)/dje_slice_SS.lib --fast $(ECO_VIEWS)/dje_slice_FF.lib --out $(ECO_VIEW_CORRECTIONS)

# The top's round reads the ECO slice's views, and its GDS merges the ECO slice under renamed via cells
# Its final report sets the mesh layers' resistance but applies no clock trim: the start database holds the swaps.
ECO_SLICE_LAYOUT ?= $(ECO_OUT)/dje_slice/6_final.gds
ECO_SLICE_GDS = $(ECO_WORK)/slice/dje_slice.gds

eco-top:
	test -s $(ECO_VIEW_CORRECTIONS)
	test -s $(ECO_START_FLAT)/references.txt
	mkdir -p $(dir $(ECO_SLICE_GDS))
	$(or $(KLAYOUT_CMD),klayout) -zz -rd in_gds=$(ECO_SLICE_LAYOUT) -rd out_gds=$(ECO_SLICE_GDS) \
		-rd prefix=dje_slice_ -r flow/scripts/slice_gds_vias.py
	$(call eco_round,malaga_dje,$(ECO_TOP_START),$(ECO_TOP_START_SPEF),constraints/malaga_dje.sdc,$(ECO_TOP_DONT_USE),\
		SLICE_ABSTRACT=$(abspath $(ECO_VIEWS)) SLICE_GDS=$(abspath $(ECO_SLICE_GDS)) DJE_ECO_REROUTE_NETS='$(ECO_TOP_REROUTE)' \
		DJE_ECO_VIEW_CORRECTIONS=$(abspath $(ECO_VIEW_CORRECTIONS)) DJE_ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY) \
		DJE_ECO_FLAT_REFERENCE=$(abspath $(ECO_START_FLAT)/references.txt) \
		PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/top_layer_rc.tcl \
		DJE_ECO_REROUTE_REPORT='$(ECO_TOP_REROUTE_REPORT)')

eco-top-parasitics:
	signoff run signoff/malaga_dje_eco.toml --only parasitics -j $(ECO_THREADS) --out $(ECO_TOP_SIGNOFF) $(ECO_TOP_SIGNOFF_VARS)

# Cells resized, swapped, added, removed or moved at each level, at most 4% of the start's
eco-touched:
	python3 eco/touched_count.py --start $(ECO_SLICE_START)/6_final.odb --eco $(ECO_OUT)/dje_slice/6_final.odb
	python3 eco/touched_count.py --start $(ECO_TOP_START)/6_final.odb --eco $(ECO_OUT)/malaga_dje/6_final.odb

eco-touched-selftest:
	python3 eco/touched_count.py --selftest --start $(ECO_SLICE_START)/6_final.odb --work $(ECO_WORK)/touched_selftest

# The project's own checks on the 960 MHz databases, as on the 920 MHz ones (scripts/checks.mk, scripts/flat.mk)
# Flat timing and the clock over every level read the two ECO sign-off runs, at the ECO period; the SLVT share is
# held to 25% at 960 MHz; the scan shift runs through every chain of the ECO slice and the ECO top. The reset
# simulation runs on the RTL, which the ECO does not change, so check-reset serves both revisions.
ECO_CHECKS ?= build/checks/eco
ECO_FLAT_JOBS ?= 4
ECO_TOP_SIGNOFF_RUN ?= build/signoff/malaga_dje_eco
ECO_SLICE_SIGNOFF_RUN ?= build/signoff/dje_slice_eco

.PHONY: eco-check-flat-timing eco-check-clock-tree eco-check-slvt eco-check-scan

eco-check-flat-timing:
	DJE_CLK_PERIOD=$(ECO_PERIOD) python3 scripts/flat_timing.py --top $(ECO_TOP_SIGNOFF_RUN) \
		--slice $(ECO_SLICE_SIGNOFF_RUN) --views $(ECO_VIEWS) --jobs $(ECO_FLAT_JOBS) --out $(ECO_CHECKS)/flat_timing

eco-check-clock-tree:
	DJE_CLK_PERIOD=$(ECO_PERIOD) python3 scripts/clock_tree_figures.py --top $(ECO_TOP_SIGNOFF_RUN) \
		--slice $(ECO_SLICE_SIGNOFF_RUN) --out $(ECO_CHECKS)/clock_tree

eco-check-slvt:
	python3 scripts/slvt_share.py $(ECO_OUT)/dje_slice/6_final.odb 25% && \
		python3 scripts/slvt_share.py $(ECO_OUT)/malaga_dje/6_final.odb 25%

eco-check-scan:
	python3 scripts/scan_shift.py $(ECO_OUT)/dje_slice/6_final.odb --work $(ECO_CHECKS)/scan/dje_slice
	python3 scripts/scan_shift.py $(ECO_OUT)/malaga_dje/6_final.odb --extra $(ECO_CHECKS)/scan/dje_slice/netlist.v \
		--work $(ECO_CHECKS)/scan/malaga_dje --time-limit 3600
