# Flow stages of make signoff

# These targets call ORFS do- targets, which check no file dates, so that a checkout with new dates sends no level
# back to synthesis. Synthesis starts from removed results, so that it is never taken as current by date either.
# scripts/signoff_stages.toml decides by content which of them run.

ifneq ($(filter stage-top-%,$(MAKECMDGOALS)),)
include flow/top.mk
else
include flow/flow.mk
endif

.PHONY: stage-slice-synth stage-slice-floorplan stage-slice-place stage-top-synth stage-top-floorplan \
	stage-top-place

# Slice
stage-slice-synth:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) synth

stage-slice-floorplan:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) do-floorplan

stage-slice-place:
	$(ORFS) WORK_HOME=$(CURDIR)/$(SLICE_WORK) do-place
	$(MAKE) --no-print-directory -f flow/flow.mk slice-report

# Top
stage-top-synth:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

stage-top-floorplan:
	$(TOP_ORFS) do-floorplan

stage-top-place:
	$(TOP_ORFS) do-place
	$(MAKE) --no-print-directory -f flow/top.mk top-report
