# Translation slice

export PLATFORM         = asap7
export DESIGN_NAME      = dje_slice
export DESIGN_NICKNAME  = dje_slice

DJE_ROOT := $(or $(DJE_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
export DJE_ROOT
DJE_SCRIPTS = $(DJE_ROOT)/flow/scripts
DJE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Synthesis
SLICE_VERILOG_FILES ?= $(sort $(wildcard $(DJE_ROOT)/rtl/*.sv))
export VERILOG_FILES        = $(SLICE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(DJE_ROOT)/constraints/dje_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1086.9
export CORNER               = WC
export ASAP7_USE_VT         = LVT SLVT
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export SYNTH_HIERARCHICAL   = 0
export SYNTH_SCRIPT         = $(DJE_SCRIPTS)/synth.tcl
export ADDITIONAL_LEFS      = $(DJE_MACRO_LEFS)
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY      = fake.*
export POST_SYNTH_TCL       = $(DJE_SCRIPTS)/scan_swap.tcl

# Floorplan
export DJE_FLOORPLAN_CONFIG = $(DJE_ROOT)/flow/dje_slice/floorplan.toml
export PRE_FLOORPLAN_TCL    = $(DJE_SCRIPTS)/slice_outline.tcl
export FOOTPRINT_TCL        = $(DJE_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL  = $(DJE_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(DJE_SCRIPTS)/slice_pdn.tcl
export MAX_ROUTING_LAYER    = M6
# The tree is estimated on M5 and M6 by direction (flow/scripts/cts_setup.tcl), and the clock routed on M4 to M6.
# The router takes its clock layers from the floorplan stage, which stores them in the database, so that the
# experiment s_cts3 (runs/clock_trees_fourth.rst), whose placed slice came from release 1.0's floorplan, was
# routed on M4 to M6 with this estimate: its groups came within 2.7 ps of the estimate's offset.
export DJE_CLOCK_LAYERS     = M5 M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(DJE_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DJE_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT      = 100

# Clock tree
# From the tree on, every stage times at SS for setup and at FF for hold. Synthesis, floorplan and placement keep
# the single WC corner that they were tuned at, so CORNERS is only set in the sub-makes of the later stages.
ifneq ($(filter do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export CORNERS              = slow fast
export SETUP_SLACK_MARGIN   = 20
export HOLD_SLACK_MARGIN    = 12
endif
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL          = $(DJE_SCRIPTS)/slice_cts.tcl
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
# Only clk gets a tree: each clock gate drives its flops directly (flow/scripts/slice_cts.tcl)
# The builder takes the gates' clock pins for macro sinks, which it clusters by four over up to 168 um unless
# told otherwise; here they are clustered by eight over at most 20 um, near the flops' clusters.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -clk_nets clk \
                              -macro_clustering_size 8 -macro_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(DJE_SCRIPTS)/slice_cts_repair.tcl
export DJE_SLICE_SDC        = $(DJE_ROOT)/constraints/dje_slice.sdc

# Global and detailed route
# The router's own repair passes are gone: a second detailed_route routes every net again (runs/route_repair_first.rst).
export POST_GLOBAL_ROUTE_TCL = $(DJE_SCRIPTS)/grt_repair.tcl
# Keep other wires out of the end-of-line keep-outs of the translation table's unused output pins
export PRE_DETAIL_ROUTE_TCL = $(DJE_SCRIPTS)/macro_pin_keepout.tcl

# Rerun a stage when one of its own scripts changes
dje_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(dje_results)/clock_period.txt: $(wildcard $(DJE_ROOT)/constraints/dje_slice_*.sdc)
$(dje_results)/1_2_yosys.v: $(DJE_SCRIPTS)/synth.tcl
$(dje_results)/1_synth.odb: $(DJE_SCRIPTS)/scan_swap.tcl
$(dje_results)/2_1_floorplan.odb: $(DJE_SCRIPTS)/slice_outline.tcl $(DJE_SCRIPTS)/floorplan.py \
                                  $(DJE_FLOORPLAN_CONFIG)
$(dje_results)/3_3_place_gp.odb: $(DJE_SCRIPTS)/scan_stitch.tcl $(DJE_SCRIPTS)/scan_port_buffer.tcl
$(dje_results)/3_5_place_dp.odb: $(DJE_SCRIPTS)/place_repair.tcl
$(dje_results)/4_1_cts.odb: $(DJE_SCRIPTS)/slice_cts.tcl $(DJE_SCRIPTS)/cts_setup.tcl $(DJE_SCRIPTS)/cts_balance.tcl $(DJE_SCRIPTS)/scan_reorder.tcl \
                             $(DJE_SCRIPTS)/slice_cts_repair.tcl $(DJE_SCRIPTS)/mode_repair.tcl
$(dje_results)/5_1_grt.odb: $(DJE_SCRIPTS)/grt_repair.tcl $(DJE_SCRIPTS)/mode_repair.tcl
$(dje_results)/5_2_route.odb: $(DJE_SCRIPTS)/macro_pin_keepout.tcl
