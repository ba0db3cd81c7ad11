# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
HANDOFF ?= build/handoff
SLICE_WORK ?= build/flow/dje_slice
TOP_WORK ?= build/topflow/malaga_dje
SLICE_ABSTRACT ?= build/topflow/abstract
SLICE_SIGNOFF ?= build/signoff/dje_slice
TOP_SIGNOFF ?= build/signoff/malaga_dje
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC_ASAP7*

SLICE_FINAL = $(SLICE_WORK)/results/asap7/dje_slice/base/6_final
TOP_FINAL = $(TOP_WORK)/results/asap7/malaga_dje/base/6_final
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The top's views read the slice's view and the port driver's library of the same corner
TOP_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/malaga_dje/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF)/work \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)) \
	DJE_VIEW_ODB=$(abspath $(TOP_FINAL)).odb DJE_VIEW_STAGE=6_final.odb DJE_VIEW_SPEF_DIR=$(abspath $(TOP_SIGNOFF))/parasitics \
	DJE_VIEW_SDC=constraints/malaga_dje.sdc
top_view_libs = ADDITIONAL_LIBS='$(KIT_LIB)/fakeram7_256x256.lib $(abspath $(SLICE_ABSTRACT))/dje_slice_$(1).lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz'
SLICE_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dje_slice/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF)/work \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	DJE_VIEW_ODB=$(abspath $(SLICE_FINAL)).odb DJE_VIEW_SPEF_DIR=$(abspath $(SLICE_SIGNOFF))/parasitics \
	DJE_VIEW_SDC=constraints/dje_slice.sdc

.PHONY: handoff

handoff:
	@for file in $(SLICE_FINAL).gds $(TOP_FINAL).gds $(TOP_FINAL).odb $(SLICE_SIGNOFF)/layout/final.v \
		$(TOP_SIGNOFF)/layout/final.v $(SLICE_ABSTRACT)/dje_slice.lef; do \
		test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc

	@# Copy the layouts, netlists and parasitics that sign-off read
	cp $(SLICE_FINAL).gds $(HANDOFF)/gds/dje_slice.gds
	cp $(TOP_FINAL).gds $(HANDOFF)/gds/malaga_dje.gds
	cp $(SLICE_SIGNOFF)/layout/final.v $(HANDOFF)/netlist/dje_slice.v
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF)/netlist/malaga_dje.v
	for corner in SS TT FF; do \
		cp $(SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/spef/dje_slice_$$corner.spef && \
		cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/spef/malaga_dje_$$corner.spef || exit 1; \
	done

	@# Copy the slice's views, which the top was built with
	cp $(SLICE_ABSTRACT)/dje_slice.lef $(HANDOFF)/lef/
	cp $(SLICE_ABSTRACT)/dje_slice_SS.lib $(SLICE_ABSTRACT)/dje_slice_TT.lib $(SLICE_ABSTRACT)/dje_slice_FF.lib $(HANDOFF)/lib/

	@# Write the top's views, a corner a session
	$(TOP_VIEW_ORFS) $(call top_view_libs,SS) CORNER=WC DJE_CORNER=SS DJE_VIEW_DIR=$(abspath $(HANDOFF))/lib \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_SS run
	$(TOP_VIEW_ORFS) $(call top_view_libs,TT) CORNER=TC DJE_CORNER=TT DJE_VIEW_DIR=$(abspath $(HANDOFF))/lib \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_TT run
	$(TOP_VIEW_ORFS) $(call top_view_libs,FF) CORNER=BC DJE_CORNER=FF DJE_VIEW_DIR=$(abspath $(HANDOFF))/lib \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_FF run
	mv $(HANDOFF)/lib/malaga_dje.lef $(HANDOFF)/lef/

	@# Write each level's constraints in each mode with the budgets resolved
	for mode in func shift; do \
		$(SLICE_VIEW_ORFS) CORNER=WC DJE_MODE=$$mode DJE_SDC_OUT=$(abspath $(HANDOFF))/sdc/dje_slice_$$mode.sdc \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_slice_$$mode run && \
		$(TOP_VIEW_ORFS) $(call top_view_libs,SS) CORNER=WC DJE_MODE=$$mode \
			DJE_SDC_OUT=$(abspath $(HANDOFF))/sdc/malaga_dje_$$mode.sdc \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_top_$$mode run || exit 1; \
	done
	rm -rf $(HANDOFF)/work
	find $(HANDOFF) -type f | sort | xargs ls -l
