# Top-level flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TOP_WORK ?= build/topflow/malaga_dje
TOP_REPORTS ?= build/topflow
SLICE_ABSTRACT ?= build/topflow/abstract
SLICE_WORK ?= build/flow/dje_slice

# The slice flow's list, repeated here so that this file also works alone
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC_ASAP7*
# RVT is read only for the port driver of the constraints
TOP_DONT_USE = $(DONT_USE) *_ASAP7_75t_R

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/malaga_dje/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)) \
	SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	$(foreach view,SLICE_LEF SLICE_LIB_SS SLICE_LIB_TT SLICE_LIB_FF,$(if $($(view)),$(view)=$(abspath $($(view)))))

TOP_RESULTS = $(TOP_WORK)/results/asap7/malaga_dje/base
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/dje_slice/base

# The slice's latest database
SLICE_STAGES = 6_final 5_route 4_cts 3_place
SLICE_ODB ?= $(firstword $(foreach stage,$(SLICE_STAGES),$(wildcard $(SLICE_RESULTS)/$(stage).odb)))

.PHONY: top-abstract top-synth top-floorplan top-place top-report top-netlist top-early top-clean \
	top-figure top-clock-groups top-layout top-cts top-cts-report top-route top-final top-repair top-repair-timing top-repair-if-needed top-final-report \
	top-slice-gds

# Slew at the slice's clock pin for each corner, in ps, as the top's pin driver delivers it
SLICE_CLOCK_SLEW ?= SS 25 TT 20 FF 16
# Slew at the slice's data inputs that each corner's view is written for, and the limit that the views set on them
SLICE_INPUT_SLEW ?= SS 60 TT 40 FF 0
SLICE_MAX_TRANSITION ?= 60
# 1: the slice views' setup and hold values at the data inputs carry the 5% derates (flow/scripts/views.tcl)
SLICE_VIEW_DERATED_CHECKS ?= 1
# The check that each corner's view serves: its output arcs are written from the block's latest paths (max) or from
# its earliest (min) without the derates (flow/scripts/views.tcl). The fast corner is where hold binds.
SLICE_VIEW_OUTPUT_ARCS ?= SS max TT max FF min

# Slice abstract: the LEF once, and the Liberty of each corner in a session of its own
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dje_slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE_ABSTRACT)/work \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	DJE_VIEW_ODB=$(abspath $(SLICE_ABSTRACT))/slice.odb DJE_VIEW_STAGE=$(notdir $(SLICE_ODB)) \
	DJE_VIEW_DIR=$(abspath $(SLICE_ABSTRACT)) DJE_VIEW_SDC=constraints/dje_slice.sdc \
	DJE_VIEW_CLOCK_SLEW='$(SLICE_CLOCK_SLEW)' DJE_VIEW_INPUT_SLEW='$(SLICE_INPUT_SLEW)' \
	DJE_VIEW_MAX_TRANSITION=$(SLICE_MAX_TRANSITION) DJE_VIEW_DERATED_CHECKS=$(SLICE_VIEW_DERATED_CHECKS) \
	DJE_VIEW_OUTPUT_ARCS='$(SLICE_VIEW_OUTPUT_ARCS)' \
	$(if $(SLICE_SPEF_DIR),DJE_VIEW_SPEF_DIR=$(abspath $(SLICE_SPEF_DIR)))

top-abstract:
	@test -n "$(SLICE_ODB)" || { echo "top-abstract: no slice database in $(SLICE_RESULTS)"; exit 1; }
	mkdir -p $(SLICE_ABSTRACT)
	rm -f $(SLICE_ABSTRACT)/dje_slice.lef $(SLICE_ABSTRACT)/dje_slice_*.lib $(SLICE_ABSTRACT)/dje_slice_clock_*.txt \
		$(SLICE_ABSTRACT)/slice.*
	@# Copy the database first, so that every view comes from one state while the slice flow runs on
	cp $(SLICE_ODB) $(SLICE_ABSTRACT)/slice.odb
	if [ -f $(basename $(SLICE_ODB)).spef ]; then cp $(basename $(SLICE_ODB)).spef $(SLICE_ABSTRACT)/slice.spef; fi
	echo "$(SLICE_ODB) $$(date -r $(SLICE_ODB) '+%F %T') $(if $(SLICE_SPEF_DIR),parasitics from $(SLICE_SPEF_DIR))" > $(SLICE_ABSTRACT)/source.txt
	$(SLICE_ORFS) CORNER=WC DJE_CORNER=SS RUN_LOG_NAME_STEM=abstract_SS run
	$(SLICE_ORFS) CORNER=TC DJE_CORNER=TT RUN_LOG_NAME_STEM=abstract_TT run
	$(SLICE_ORFS) CORNER=BC DJE_CORNER=FF RUN_LOG_NAME_STEM=abstract_FF run
	ls -l $(SLICE_ABSTRACT)/dje_slice.lef $(SLICE_ABSTRACT)/dje_slice_SS.lib $(SLICE_ABSTRACT)/dje_slice_TT.lib \
		$(SLICE_ABSTRACT)/dje_slice_FF.lib

# Slice layout for the top's GDS merge
# The merge adds every cell it reads to the top's cell of the same name, and pdngen names a fitted via array after
# its cuts alone. The slice's VIA56_1_2_66_58, 4 nm taller on M6, thus bent the top's VDD strap at each of its own
# vias of that name (M6.AUX.3), so the slice's via cells are merged under names of their own.
TOP_SLICE_GDS = $(TOP_WORK)/slice/dje_slice.gds

top-slice-gds:
	mkdir -p $(dir $(TOP_SLICE_GDS))
	$(or $(KLAYOUT_CMD),klayout) -zz -rd in_gds=$(SLICE_RESULTS)/6_final.gds -rd out_gds=$(TOP_SLICE_GDS) \
		-rd prefix=dje_slice_ -r flow/scripts/slice_gds_vias.py

# Picture of the routed top, with the cells, macros and clock trees of both levels (flow/scripts/layout_figure.py)
top-figure:
	mkdir -p $(TOP_REPORTS)
	DJE_FIGURE_ODB=$(TOP_RESULTS)/6_final.odb DJE_FIGURE_SLICE_ODB=$(SLICE_RESULTS)/6_final.odb \
		DJE_FIGURE_PNG=$(TOP_REPORTS)/malaga_dje_route.png DJE_FIGURE_WIDTH=900 \
		openroad -python -no_init -exit flow/scripts/layout_figure.py

# Each clock group's late arrival on the placement estimate and on the routed extraction (flow/scripts/clock_groups.tcl)
top-clock-groups:
	mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_groups.tcl RUN_LOG_NAME_STEM=top_clock_groups \
		DJE_REPORT_ODB=6_final.odb DJE_REPORT_SDC=6_final.sdc DJE_REPORT_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
		DJE_REPORT=$(CURDIR)/$(TOP_REPORTS)/malaga_dje_clock_groups run
	cat $(TOP_REPORTS)/malaga_dje_clock_groups.txt

# Top stages
top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory -f flow/top.mk top-report

# Stages after placement
# Each runs its own steps on the databases already in TOP_WORK and rebuilds no earlier stage.
TOP_LOGS = $(TOP_WORK)/logs/asap7/malaga_dje/base
TOP_STAGE_REPORT = $(TOP_ORFS) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl

top-layout:
	$(MAKE) --no-print-directory -f flow/top.mk top-cts
	$(MAKE) --no-print-directory -f flow/top.mk top-route
	$(MAKE) --no-print-directory -f flow/top.mk top-final

top-cts:
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(MAKE) --no-print-directory -f flow/top.mk top-cts-report

top-cts-report:
	mkdir -p $(TOP_REPORTS)
	$(TOP_STAGE_REPORT) RUN_LOG_NAME_STEM=top_cts_report DJE_REPORT_ODB=4_cts.odb DJE_REPORT_SDC=4_cts.sdc \
		DJE_REPORT=$(CURDIR)/$(TOP_REPORTS)/malaga_dje_cts run

top-route:
	$(TOP_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-slice-gds
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(TOP_ORFS) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_trim.tcl RUN_LOG_NAME_STEM=clock_trim run
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory -f flow/top.mk top-final-report
	$(MAKE) --no-print-directory -f flow/top.mk top-repair-if-needed

# Repair after detailed routing, as the slice's (flow/flow.mk slice-repair), where the routed top needs it
# The routed wires can leave hold misses that the repair after global routing could not see; the round of the
# timing ECO (eco/top_round.tcl) repairs them at the 920 MHz period on sign-off's parasitics with the slice's views,
# and routes the changed nets incrementally with keep-outs at the markers that the router does not see. The hold
# margin is 5 ps, since the round times its new nets on estimates. On signoff_run10's top it closed setup and hold
# by sign-off's timing (runs/route_repair_first.rst). top-final runs it only when sign-off's timing of the routed
# top (top-repair-timing), with sign-off's port budgets or flat timing's, shows a setup, hold, slew or capacitance
# miss, or its final report a router violation, and keeps the routed database if the round fails. The decision
# read the flow's final report until signoff_run13, whose +13.3 ps of setup was -3.2 ps at sign-off. The round
# also takes failing paths off hold buffers that their stem's other loads need (eco_split_hold_stems in
# eco/eco_steps.tcl). The outcome is in
# build/topflow/malaga_dje_repair_status.txt (flow/scripts/repair_if_needed.sh).
TOP_REPAIR_PERIOD ?= 1086.9
TOP_REPAIR_HOLD_MARGIN ?= 5
TOP_REPAIR_SIGNOFF ?= build/signoff/malaga_dje_route
TOP_REPAIR_OUT ?= build/topflow/malaga_dje_repair
TOP_REPAIR_SLICE_SIGNOFF ?= build/signoff/dje_slice_parasitics
REPAIR_FILES = odb gds v sdc spef def

TOP_REPAIR_TIMING ?= $(TOP_REPORTS)/malaga_dje_signoff_timing.txt

# Sign-off's parasitics of the routed top, and its timing by them in func at the repair's period with the budgets of
# sign-off and of flat timing (eco/start_timing.tcl); top-repair reads the same parasitics
top-repair-timing:
	signoff run signoff/malaga_dje.toml --only parasitics -j $(NUM_CORES) --out $(TOP_REPAIR_SIGNOFF)
	mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) CORNERS='slow fast' DJE_CLK_PERIOD=$(TOP_REPAIR_PERIOD) DJE_ECO_SDC=constraints/malaga_dje.sdc \
		DJE_ECO_SPEF_DIR=$(abspath $(TOP_REPAIR_SIGNOFF))/parasitics DJE_TIMING_SUMMARY=$(abspath $(TOP_REPAIR_TIMING)) \
		SKIP_REPORT_METRICS=1 RUN_SCRIPT=$(CURDIR)/eco/start_timing.tcl RUN_LOG_NAME_STEM=signoff_timing run
	cat $(TOP_REPAIR_TIMING)

# Give the round flat timing's corrections of the views and its reference arrival, as the 960 MHz round has them
# Try a round of Vt swaps alone first, which keeps every wire: on signoff_run20's top the swaps met setup (+10.8 ps)
# and hold, while the whole round's incremental routing did not converge in four runs.
TOP_REPAIR_ROUND = ECO_THREADS=$(NUM_CORES) ECO_PERIOD=$(TOP_REPAIR_PERIOD) ECO_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) \
	ECO_TOP_START=$(TOP_RESULTS) ECO_TOP_START_SIGNOFF=$(TOP_REPAIR_SIGNOFF) ECO_OUT=$(TOP_REPAIR_OUT) \
	ECO_VIEWS=$(SLICE_ABSTRACT) ECO_SLICE_LAYOUT=$(SLICE_RESULTS)/6_final.gds \
	ECO_TOP_REROUTE_REPORT=$(CURDIR)/$(TOP_WORK)/reports/asap7/malaga_dje/base/5_route_drc.rpt

top-repair:
	test -f $(TOP_REPAIR_SIGNOFF)/parasitics/SS.spef
	$(MAKE) --no-print-directory -f eco/eco.mk eco-top-start-flat ECO_FLAT_JOBS=$(NUM_CORES) \
		ECO_PERIOD=$(TOP_REPAIR_PERIOD) ECO_TOP_START_SIGNOFF=$(TOP_REPAIR_SIGNOFF) \
		ECO_SLICE_SIGNOFF=$(TOP_REPAIR_SLICE_SIGNOFF) ECO_VIEWS=$(SLICE_ABSTRACT) ECO_OUT=$(TOP_REPAIR_OUT)
	$(MAKE) --no-print-directory -f eco/eco.mk eco-top ECO_SWAPS_ONLY=1 ECO_RUNS=1 $(TOP_REPAIR_ROUND) || \
		$(MAKE) --no-print-directory -f eco/eco.mk eco-top $(TOP_REPAIR_ROUND)
	for kind in $(REPAIR_FILES); do \
		cp $(TOP_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_route.$$kind && \
		cp $(TOP_REPAIR_OUT)/malaga_dje/6_final.$$kind $(TOP_RESULTS)/6_final.$$kind || exit 1; done
	mkdir -p $(TOP_REPORTS)
	cp $(TOP_REPAIR_OUT)/malaga_dje/eco_round.txt $(TOP_REPORTS)/malaga_dje_repair.txt

top-repair-if-needed:
	$(MAKE) --no-print-directory -f flow/top.mk top-repair-timing
	bash flow/scripts/repair_if_needed.sh top $(NUM_CORES) $(TOP_REPAIR_TIMING)

top-final-report:
	mkdir -p $(TOP_REPORTS)
	$(TOP_STAGE_REPORT) RUN_LOG_NAME_STEM=top_final_report DJE_REPORT_ODB=6_final.odb DJE_REPORT_SDC=6_final.sdc \
		DJE_REPORT_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef DJE_REPORT=$(CURDIR)/$(TOP_REPORTS)/malaga_dje_final run
	python3 flow/scripts/route_summary.py $(TOP_LOGS) >> $(TOP_REPORTS)/malaga_dje_final_summary.txt
	cat $(TOP_REPORTS)/malaga_dje_final_summary.txt

# Placement report at SS in func (or TOP_REPORT_MODE=flow or shift), and the layout picture
TOP_REPORT_MODE ?= func
TOP_REPORT_ODB ?= 3_place.odb

top-report:
	mkdir -p $(TOP_REPORTS)
	$(if $(filter flow,$(TOP_REPORT_MODE)),env -u SIGNOFF_MODE,SIGNOFF_MODE=$(TOP_REPORT_MODE)) $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl \
		RUN_LOG_NAME_STEM=top_report DJE_REPORT_ODB=$(TOP_REPORT_ODB) \
		DJE_REPORT=$(CURDIR)/$(TOP_REPORTS)/malaga_dje_place run
	python3 flow/scripts/timing_summary.py $(TOP_REPORTS)/malaga_dje_place_paths.txt \
		> $(TOP_REPORTS)/malaga_dje_place_worst_paths.txt
	rm -f $(TOP_REPORTS)/malaga_dje_place.png
	@# Draw large and shrink, because the viewer leaves out cells that are smaller than a pixel
	DJE_PICTURE_ODB=$(CURDIR)/$(TOP_RESULTS)/$(TOP_REPORT_ODB) DJE_PICTURE=$(CURDIR)/$(TOP_REPORTS)/malaga_dje_place_large.png \
		DJE_PICTURE_WIDTH=3600 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/top_picture.tcl \
		> $(TOP_REPORTS)/malaga_dje_picture.log 2>&1
	convert $(TOP_REPORTS)/malaga_dje_place_large.png -resize 900x $(TOP_REPORTS)/malaga_dje_place.png
	rm $(TOP_REPORTS)/malaga_dje_place_large.png
	cat $(TOP_REPORTS)/malaga_dje_place_summary.txt $(TOP_REPORTS)/malaga_dje_place_worst_paths.txt

# Netlists for sign-off's early run: after the scan swap, and with the chains stitched after placement
top-netlist:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/netlist.tcl RUN_LOG_NAME_STEM=top_netlist \
		DJE_NETLIST_ODB=1_synth.odb DJE_NETLIST=$(CURDIR)/$(TOP_RESULTS)/1_synth.v run
	@if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
		$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/netlist.tcl RUN_LOG_NAME_STEM=top_netlist_place \
			DJE_NETLIST_ODB=3_place.odb DJE_NETLIST=$(CURDIR)/$(TOP_RESULTS)/3_place.v run; \
	fi

# Sign-off's early run on the placed database, or on the netlist before placement
TOP_EARLY = $(if $(wildcard $(TOP_RESULTS)/3_place.odb),$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/1_synth.v)

top-early: top-netlist
	@test -f signoff/malaga_dje.toml || { echo "top-early: signoff/malaga_dje.toml does not exist"; exit 1; }
	signoff run signoff/malaga_dje.toml --early $(TOP_EARLY)

top-clean:
	rm -rf $(TOP_WORK)
