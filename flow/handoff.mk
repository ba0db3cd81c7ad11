# Hand-off views

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
HANDOFF ?= build/handoff
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC_ASAP7*
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# 920 MHz base, from the flow and its sign-off runs
HANDOFF_920_SLICE ?= build/flow/dje_slice/results/asap7/dje_slice/base/6_final
HANDOFF_920_TOP ?= build/topflow/malaga_dje/results/asap7/malaga_dje/base/6_final
HANDOFF_920_VIEWS ?= build/topflow/abstract
HANDOFF_920_SLICE_SIGNOFF ?= build/signoff/dje_slice
HANDOFF_920_TOP_SIGNOFF ?= build/signoff/malaga_dje
HANDOFF_920_PERIOD ?= 1086.9

# 960 MHz revision, from the ECO rounds on the routed base and their sign-off runs
HANDOFF_960_SLICE ?= build/eco/dje_slice/6_final
HANDOFF_960_TOP ?= build/eco/malaga_dje/6_final
HANDOFF_960_VIEWS ?= build/eco/abstract
HANDOFF_960_SLICE_SIGNOFF ?= build/signoff/dje_slice_eco
HANDOFF_960_TOP_SIGNOFF ?= build/signoff/malaga_dje_eco
HANDOFF_960_PERIOD ?= 1041.7

# One revision's build, in a make of its own over that revision's inputs
handoff_revision = $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-revision HANDOFF_NAME=$(1)mhz \
	HANDOFF_DIR=$(HANDOFF)/$(1)mhz HANDOFF_SLICE=$(HANDOFF_$(1)_SLICE) HANDOFF_TOP=$(HANDOFF_$(1)_TOP) \
	HANDOFF_VIEWS=$(HANDOFF_$(1)_VIEWS) HANDOFF_SLICE_SIGNOFF=$(HANDOFF_$(1)_SLICE_SIGNOFF) \
	HANDOFF_TOP_SIGNOFF=$(HANDOFF_$(1)_TOP_SIGNOFF) HANDOFF_PERIOD=$(HANDOFF_$(1)_PERIOD)

.PHONY: handoff handoff-920 handoff-960 handoff-revision

handoff: handoff-920 handoff-960

# The sub-make runs under make -n too, so that a dry run shows the revision's whole recipe
handoff-920:
	+$(call handoff_revision,920)

handoff-960:
	+$(call handoff_revision,960)

# Inputs of one revision, in the order in which they are made
signoff_inputs = $(1)/report.json $(1)/layout/final.v $(foreach corner,SS TT FF,$(1)/parasitics/$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach report,setup hold,$(1)/timing/$(mode)/$(corner)/$(report).rpt))) \
	$(foreach net,VDD VSS,$(1)/ir/$(net).log $(1)/ir/$(net).voltage.csv)
handoff_inputs = $(HANDOFF_SLICE).odb $(HANDOFF_SLICE).gds \
	$(foreach view,dje_slice.lef dje_slice_SS.lib dje_slice_TT.lib dje_slice_FF.lib,$(HANDOFF_VIEWS)/$(view)) \
	$(call signoff_inputs,$(HANDOFF_SLICE_SIGNOFF)) \
	$(HANDOFF_TOP).odb $(HANDOFF_TOP).gds $(call signoff_inputs,$(HANDOFF_TOP_SIGNOFF))

# The revision is built beside its folder and moved in place once complete
HANDOFF_BUILD = $(HANDOFF_DIR).partial

# The top's views read the slice's view and the port driver's library of the same corner
TOP_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/malaga_dje/config.mk WORK_HOME=$(abspath $(HANDOFF_BUILD))/work \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' SLICE_ABSTRACT=$(abspath $(HANDOFF_VIEWS)) \
	DJE_VIEW_ODB=$(abspath $(HANDOFF_TOP)).odb DJE_VIEW_STAGE=6_final.odb \
	DJE_VIEW_SPEF_DIR=$(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics DJE_VIEW_SDC=constraints/malaga_dje.sdc \
	DJE_VIEW_DERATED_CHECKS=1 DJE_VIEW_OUTPUT_ARCS='SS max TT max FF min'
top_view_libs = ADDITIONAL_LIBS='$(KIT_LIB)/fakeram7_256x256.lib $(abspath $(HANDOFF_VIEWS))/dje_slice_$(1).lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz'
SLICE_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dje_slice/config.mk WORK_HOME=$(abspath $(HANDOFF_BUILD))/work \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	DJE_VIEW_ODB=$(abspath $(HANDOFF_SLICE)).odb DJE_VIEW_SPEF_DIR=$(abspath $(HANDOFF_SLICE_SIGNOFF))/parasitics \
	DJE_VIEW_SDC=constraints/dje_slice.sdc

# Copy sign-off's own reports of one level: timing by mode and corner, the IR figures and the run's summary
copy_reports = for mode in func shift; do for corner in SS TT FF; do \
		mkdir -p $(HANDOFF_BUILD)/reports/$(2)/timing/$$mode/$$corner && \
		cp $(1)/timing/$$mode/$$corner/*.rpt $(HANDOFF_BUILD)/reports/$(2)/timing/$$mode/$$corner/ || exit 1; \
	done; done; \
	mkdir -p $(HANDOFF_BUILD)/reports/$(2)/ir && \
	cp $(foreach net,VDD VSS,$(1)/ir/$(net).log $(1)/ir/$(net).voltage.csv) $(HANDOFF_BUILD)/reports/$(2)/ir/ && \
	cp $(1)/report.json $(HANDOFF_BUILD)/reports/$(2)/

# The constraints take the functional period of the revision from DJE_CLK_PERIOD
handoff-revision: export DJE_CLK_PERIOD = $(HANDOFF_PERIOD)
handoff-revision:
	@test -n "$(HANDOFF_DIR)" || { echo "handoff: HANDOFF_DIR is not set, run make handoff-920 or handoff-960"; exit 1; }
	@echo "handoff-$(HANDOFF_NAME): clk at $(HANDOFF_PERIOD) ps into $(HANDOFF_DIR)"

	@# Check every input before the old views are removed
	@missing=0; first=; \
	for file in $(handoff_inputs); do \
		test -f $$file || { missing=$$((missing + 1)); test -n "$$first" || first=$$file; }; \
	done; \
	if [ $$missing -gt 0 ]; then \
		echo "handoff-$(HANDOFF_NAME): missing input $$first ($$missing of $(words $(handoff_inputs)) inputs are missing)"; \
		exit 1; \
	fi
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(foreach folder,gds lef lib netlist spef sdc reports,$(HANDOFF_BUILD)/$(folder))
	sha256sum $(handoff_inputs) > $(HANDOFF_BUILD)/reports/inputs.sha256

	@# Copy the layouts, netlists and parasitics that sign-off read
	cp $(HANDOFF_SLICE).gds $(HANDOFF_BUILD)/gds/dje_slice.gds
	cp $(HANDOFF_TOP).gds $(HANDOFF_BUILD)/gds/malaga_dje.gds
	cp $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_BUILD)/netlist/dje_slice.v
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_BUILD)/netlist/malaga_dje.v
	for corner in SS TT FF; do \
		cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_BUILD)/spef/dje_slice_$$corner.spef && \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_BUILD)/spef/malaga_dje_$$corner.spef || exit 1; \
	done

	@# Copy the slice's views, which the top was built with
	cp $(HANDOFF_VIEWS)/dje_slice.lef $(HANDOFF_BUILD)/lef/
	cp $(foreach corner,SS TT FF,$(HANDOFF_VIEWS)/dje_slice_$(corner).lib) $(HANDOFF_BUILD)/lib/

	@# Copy sign-off's reports of both levels
	$(call copy_reports,$(HANDOFF_SLICE_SIGNOFF),dje_slice)
	$(call copy_reports,$(HANDOFF_TOP_SIGNOFF),malaga_dje)

	@# Write each level's constraints in each mode with the budgets resolved
	for mode in func shift; do \
		$(SLICE_VIEW_ORFS) CORNER=WC DJE_MODE=$$mode DJE_SDC_OUT=$(abspath $(HANDOFF_BUILD))/sdc/dje_slice_$$mode.sdc \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_slice_$$mode run && \
		$(TOP_VIEW_ORFS) $(call top_view_libs,SS) CORNER=WC DJE_MODE=$$mode \
			DJE_SDC_OUT=$(abspath $(HANDOFF_BUILD))/sdc/malaga_dje_$$mode.sdc \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_top_$$mode run || exit 1; \
	done

	@# Stop on a functional SDC whose clk is not at the revision's period
	@# DJE_CLK_PERIOD given on the command line or left in a shell would otherwise pass unnoticed.
	@for level in dje_slice malaga_dje; do \
		grep -q "^create_clock -name clk -period $$(printf '%.3f' $(HANDOFF_PERIOD)) " $(HANDOFF_BUILD)/sdc/$${level}_func.sdc || { \
			echo "handoff-$(HANDOFF_NAME): $(HANDOFF_BUILD)/sdc/$${level}_func.sdc does not time clk at $(HANDOFF_PERIOD) ps:"; \
			grep "create_clock -name clk" $(HANDOFF_BUILD)/sdc/$${level}_func.sdc; exit 1; }; \
	done
	@echo "handoff-$(HANDOFF_NAME): clk at $(HANDOFF_PERIOD) ps in both levels' functional SDCs"

	@# Write the top's views, a corner a session
	$(TOP_VIEW_ORFS) $(call top_view_libs,SS) CORNER=WC DJE_CORNER=SS DJE_VIEW_DIR=$(abspath $(HANDOFF_BUILD))/lib \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_SS run
	$(TOP_VIEW_ORFS) $(call top_view_libs,TT) CORNER=TC DJE_CORNER=TT DJE_VIEW_DIR=$(abspath $(HANDOFF_BUILD))/lib \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_TT run
	$(TOP_VIEW_ORFS) $(call top_view_libs,FF) CORNER=BC DJE_CORNER=FF DJE_VIEW_DIR=$(abspath $(HANDOFF_BUILD))/lib \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_FF run
	mv $(HANDOFF_BUILD)/lib/malaga_dje.lef $(HANDOFF_BUILD)/lef/

	@# Remove the arrival summary that views.tcl writes beside the top's views
	@# It counts the hclk sinks with those of clk, so its figures are not the clock pin's window.
	rm $(HANDOFF_BUILD)/lib/malaga_dje_clock_*.txt

	@# Keep the session logs with the reports and put the revision in place
	mkdir -p $(HANDOFF_BUILD)/reports/logs
	cp $(HANDOFF_BUILD)/work/logs/asap7/*/base/*.log $(HANDOFF_BUILD)/reports/logs/
	rm -rf $(HANDOFF_BUILD)/work $(HANDOFF_DIR)
	mv $(HANDOFF_BUILD) $(HANDOFF_DIR)
	find $(HANDOFF_DIR) -type f -not -path '*/reports/*' | sort | xargs ls -l
	@echo "handoff-$(HANDOFF_NAME): $$(find $(HANDOFF_DIR)/reports -type f | wc -l) report files in $(HANDOFF_DIR)/reports"
