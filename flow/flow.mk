# Implementation flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SLICE_WORK ?= build/flow/dje_slice
SLICE_CI_WORK ?= build/flow/ci_slice
SLICE_REPORTS ?= build/flow

# Keep the platform's small cells out, and also the flops without a scan twin (DFFHQx4, DFFLQx4) and the
# negative-edge scan flops. SDFH and ICG stay usable, so that repair can size the scan flops and clock gates.
# The platform sets this list with '=', so it must be given on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dje_slice/config.mk \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(SLICE_VERILOG_FILES),SLICE_VERILOG_FILES='$(SLICE_VERILOG_FILES)')

SLICE_RESULTS = $(SLICE_WORK)/results/asap7/dje_slice/base
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_64x64.lef
SLICE_CI_RESULTS = $(SLICE_CI_WORK)/results/asap7/dje_slice/base

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-picture slice-clean ci-slice ci-slice-selftest \
	slice-netlist slice-figure slice-clock-groups slice-layout slice-cts slice-route slice-final slice-repair slice-repair-if-needed slice-cts-report \
	slice-final-report

# Slice stages
slice-synth:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) synth

slice-floorplan:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) floorplan

slice-place:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) place
	$(MAKE) --no-print-directory -f flow/flow.mk slice-report

slice-report:
	mkdir -p $(SLICE_REPORTS)
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_report.tcl \
		RUN_LOG_NAME_STEM=slice_report DJE_REPORT_ODB=3_place.odb DJE_REPORT_SDC=3_place.sdc \
		DJE_REPORT=$(CURDIR)/$(SLICE_REPORTS)/dje_slice_place run
	python3 flow/scripts/timing_summary.py $(SLICE_REPORTS)/dje_slice_place_paths.txt \
		> $(SLICE_REPORTS)/dje_slice_place_worst_paths.txt
	cat $(SLICE_REPORTS)/dje_slice_place_summary.txt $(SLICE_REPORTS)/dje_slice_place_worst_paths.txt

slice-picture:
	mkdir -p $(SLICE_REPORTS)
	echo 'read_db $(SLICE_RESULTS)/3_place.odb' > $(SLICE_WORK)/picture.tcl
	echo 'write_def $(SLICE_WORK)/3_place.def' >> $(SLICE_WORK)/picture.tcl
	openroad -no_init -exit $(SLICE_WORK)/picture.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(SLICE_WORK)/3_place.def \
		-rd lefs='$(SLICE_LEFS)' -rd png=$(SLICE_REPORTS)/dje_slice_place.png -rd width=800 -rd height=960

# Picture of the routed slice, with its cells, macros and clock tree (flow/scripts/layout_figure.py)
slice-figure:
	mkdir -p $(SLICE_REPORTS)
	DJE_FIGURE_ODB=$(SLICE_RESULTS)/6_final.odb DJE_FIGURE_PNG=$(SLICE_REPORTS)/dje_slice_route.png DJE_FIGURE_WIDTH=430 \
		openroad -python -no_init -exit flow/scripts/layout_figure.py

# Each clock group's late arrival on the placement estimate and on the routed extraction (flow/scripts/clock_groups.tcl)
slice-clock-groups:
	mkdir -p $(SLICE_REPORTS)
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_groups.tcl \
		RUN_LOG_NAME_STEM=slice_clock_groups DJE_REPORT_ODB=6_final.odb DJE_REPORT_SDC=6_final.sdc \
		DJE_REPORT_SPEF=$(CURDIR)/$(SLICE_RESULTS)/6_final.spef DJE_REPORT=$(CURDIR)/$(SLICE_REPORTS)/dje_slice_clock_groups run
	cat $(SLICE_REPORTS)/dje_slice_clock_groups.txt

# Stages after placement
# Each runs its own steps on the databases already in SLICE_WORK and rebuilds no earlier stage, so that an edit
# to the top's RTL does not send the slice back to synthesis. Run slice-place first in a new SLICE_WORK.
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/dje_slice/base
SLICE_STAGE_REPORT = $(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) CORNERS='slow fast' \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl

# Tree, routing and GDS in one go
slice-layout:
	$(MAKE) --no-print-directory -f flow/flow.mk slice-cts
	$(MAKE) --no-print-directory -f flow/flow.mk slice-route
	$(MAKE) --no-print-directory -f flow/flow.mk slice-final

slice-cts:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) do-4_1_cts do-4_cts
	$(MAKE) --no-print-directory -f flow/flow.mk slice-cts-report

slice-cts-report:
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_STAGE_REPORT) RUN_LOG_NAME_STEM=slice_cts_report DJE_REPORT_ODB=4_cts.odb DJE_REPORT_SDC=4_cts.sdc \
		DJE_REPORT=$(CURDIR)/$(SLICE_REPORTS)/dje_slice_cts run

slice-route:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The clock is trimmed on the routed extraction in a session of its own, and the final report's session applies
# the swaps
slice-final:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) do-6_1_fill do-6_1_fill.sdc
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_trim.tcl \
		RUN_LOG_NAME_STEM=clock_trim run
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/clock_trim_apply.tcl \
		do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory -f flow/flow.mk slice-final-report
	$(MAKE) --no-print-directory -f flow/flow.mk slice-repair-if-needed

# Repair after detailed routing, where the routed slice needs it
# The routed slice is timed at the 920 MHz period on sign-off's own parasitics, in func with shift checked, and
# repaired by the round of the timing ECO (eco/slice_round.tcl): threshold swaps, sizing and hold buffers where
# the paths need them, then an incremental route of the nets whose pins changed and of the nets that the router's
# report names, with keep-outs at the markers that the router does not see (runs/route_repair_second.rst). The
# repaired database becomes 6_final, and the routed one stays as 6_route. slice-final runs it only when its final
# report shows a setup or hold miss or a router violation, and keeps the routed database if the round fails; the
# outcome is in build/flow/dje_slice_repair_status.txt (flow/scripts/repair_if_needed.sh).
SLICE_REPAIR_PERIOD ?= 1086.9
SLICE_REPAIR_SIGNOFF ?= build/signoff/dje_slice_route
SLICE_REPAIR_OUT ?= build/flow/dje_slice_repair
REPAIR_FILES = odb gds v sdc spef def

slice-repair:
	signoff run signoff/dje_slice.toml --only parasitics -j $(NUM_CORES) --out $(SLICE_REPAIR_SIGNOFF)
	$(MAKE) --no-print-directory -f eco/eco.mk eco-slice ECO_THREADS=$(NUM_CORES) ECO_PERIOD=$(SLICE_REPAIR_PERIOD) \
		ECO_SLICE_START=$(SLICE_RESULTS) ECO_SLICE_START_SIGNOFF=$(SLICE_REPAIR_SIGNOFF) ECO_OUT=$(SLICE_REPAIR_OUT) \
		ECO_SLICE_REROUTE_REPORT=$(CURDIR)/$(SLICE_WORK)/reports/asap7/dje_slice/base/5_route_drc.rpt
	for kind in $(REPAIR_FILES); do \
		cp $(SLICE_RESULTS)/6_final.$$kind $(SLICE_RESULTS)/6_route.$$kind && \
		cp $(SLICE_REPAIR_OUT)/dje_slice/6_final.$$kind $(SLICE_RESULTS)/6_final.$$kind || exit 1; done
	mkdir -p $(SLICE_REPORTS)
	cp $(SLICE_REPAIR_OUT)/dje_slice/eco_round.txt $(SLICE_REPORTS)/dje_slice_repair.txt

slice-repair-if-needed:
	bash flow/scripts/repair_if_needed.sh slice $(NUM_CORES)

slice-final-report:
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_STAGE_REPORT) RUN_LOG_NAME_STEM=slice_final_report DJE_REPORT_ODB=6_final.odb DJE_REPORT_SDC=6_final.sdc \
		DJE_REPORT_SPEF=$(CURDIR)/$(SLICE_RESULTS)/6_final.spef DJE_REPORT=$(CURDIR)/$(SLICE_REPORTS)/dje_slice_final run
	python3 flow/scripts/route_summary.py $(SLICE_LOGS) >> $(SLICE_REPORTS)/dje_slice_final_summary.txt
	cat $(SLICE_REPORTS)/dje_slice_final_summary.txt

# Netlist after the scan swap, the synthesized netlist that sign-off compares with the final one
slice-netlist:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) RUN_SCRIPT=$(CURDIR)/flow/scripts/netlist.tcl RUN_LOG_NAME_STEM=slice_netlist \
		DJE_NETLIST_ODB=1_synth.odb DJE_NETLIST=$(CURDIR)/$(SLICE_RESULTS)/1_synth.v run

slice-clean:
	rm -rf $(SLICE_WORK)

# Clean build through global placement, then the checks
ci-slice:
	rm -rf $(SLICE_CI_WORK)
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_CI_WORK) GPL_TIMING_DRIVEN=0 \
		$(CURDIR)/$(SLICE_CI_RESULTS)/3_3_place_gp.odb
	python3 flow/scripts/ci_check.py --odb $(SLICE_CI_RESULTS)/3_3_place_gp.odb \
		--logs $(SLICE_CI_WORK)/logs/asap7/dje_slice/base --work $(SLICE_CI_WORK)/check

# Show that the checks fail on damaged inputs
ci-slice-selftest:
	python3 flow/scripts/ci_check.py --odb $(SLICE_CI_RESULTS)/3_3_place_gp.odb \
		--logs $(SLICE_CI_WORK)/logs/asap7/dje_slice/base --work $(SLICE_CI_WORK)/selftest --selftest
