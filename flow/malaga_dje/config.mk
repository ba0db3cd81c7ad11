# Malaga-DJE top level

export PLATFORM         = asap7
export DESIGN_NAME      = malaga_dje
export DESIGN_NICKNAME  = malaga_dje

DJE_ROOT := $(or $(DJE_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
export DJE_ROOT
DJE_SCRIPTS = $(DJE_ROOT)/flow/scripts

# Slice abstract, written by flow/top.mk from the slice's latest database
SLICE_ABSTRACT ?= $(DJE_ROOT)/build/topflow/abstract
export SLICE_LEF    ?= $(SLICE_ABSTRACT)/dje_slice.lef
export SLICE_LIB_SS ?= $(SLICE_ABSTRACT)/dje_slice_SS.lib
export SLICE_LIB_TT ?= $(SLICE_ABSTRACT)/dje_slice_TT.lib
export SLICE_LIB_FF ?= $(SLICE_ABSTRACT)/dje_slice_FF.lib

# Synthesis
# The top's own units only. The slice's Liberty makes dje_slice a black box.
TOP_UNITS = malaga_dje dje_probe_in dje_dispatch dje_lookup dje_merge dje_dict_load dje_regs dje_cdc \
            dje_sync dje_reset_sync dje_clock_gate dje_sram_256x256
export VERILOG_FILES        = $(foreach unit,$(TOP_UNITS),$(DJE_ROOT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(DJE_ROOT)/constraints/malaga_dje.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1086.9
export CORNER               = WC
export ASAP7_USE_VT         = LVT SLVT
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export SYNTH_HIERARCHICAL   = 0
export SYNTH_SCRIPT         = $(DJE_SCRIPTS)/synth.tcl
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SLICE_LEF)
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_LIB_SS)
# The specification drives every port from BUFx4_ASAP7_75t_R, so its library is read too, and top.mk keeps RVT
# cells out of the netlist
export ADDITIONAL_LIBS     += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export GDS_ALLOW_EMPTY      = fake.*
# The routed slice's layout is merged into the top's GDS. flow/top.mk passes a copy of it whose via cells are
# renamed, to keep them apart from the top's vias of the same name.
SLICE_GDS ?= $(DJE_ROOT)/build/flow/dje_slice/results/asap7/dje_slice/base/6_final.gds
export ADDITIONAL_GDS       = $(SLICE_GDS)
export POST_SYNTH_TCL       = $(DJE_SCRIPTS)/scan_swap.tcl

# Floorplan
export DJE_TOP_FLOORPLAN    = $(DJE_ROOT)/flow/malaga_dje/floorplan.toml
export PRE_FLOORPLAN_TCL    = $(DJE_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL        = $(DJE_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL  = $(DJE_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(DJE_SCRIPTS)/top_pdn.tcl
export MAX_ROUTING_LAYER    = M7
# The clock is estimated on M6 and M7 by direction (flow/scripts/cts_setup.tcl), and the floorplan stage stores
# M6 and M7 as the clock's routing layers. Global routes of two trees built on the placement of experiment t1c
# (runs/clock_trees_fifth.rst): estimated and routed on M4 to M7, the groups came 18 to 81 ps later than their
# estimate (16.5 ps standard deviation) and the slice clock pins 21 ps apart; estimated on M6 and M7 and held to
# them, 29 to 59 ps later (5.7 ps) and the pins within 4.6 ps, with no overflow. The router holds to those layers
# only the clock nets that drive buffers: in signoff_run18 the nets that drive registers, clock gates and macro
# pins lay 88% on M2 and M3, and the top's routed groups came 28.3 ps after their estimate on average with 16.1 ps
# of scatter (runs/signoff_run18.rst).
export DJE_CLOCK_LAYERS     = M6 M7
export MIN_CLK_ROUTING_LAYER = $(firstword $(DJE_CLOCK_LAYERS))

# Placement
# Leave routability mode off. In the first runs it counted half of the routing tiles as overflowed and global
# placement then diverged, although the top's cells fill only a fifth of the open rows.
export PLACE_DENSITY        = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(DJE_SCRIPTS)/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DJE_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT      = 100

# Clock tree
# From the tree on, every stage times at SS for setup and at FF for hold, with the slice's view of each corner.
# The margins cover what the routed extraction took from the global route's estimate on the top of signoff_run10:
# hold at FF fell by 33 to 39 ps on the FIFO slots' scan inputs (+18.7 to -20.3 ps at g_fifo[7].entry[10]/SI,
# the launching branch 24 ps earlier once routed) and setup at SS by 19 ps (+12.6 to -6.3 ps), where margins of
# 15 and 10 ps had been met (runs/top_route_fifth.rst).
ifneq ($(filter do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export CORNERS              = slow fast
export SETUP_SLACK_MARGIN   = 30
export HOLD_SLACK_MARGIN    = 45
endif
# Routed wires slowed 446 edges past the 320 ps limit at SS that the global route's estimate had passed, and two
# drivers past their capacitance limit, so repair_design keeps margin on both. At a margin of 20% the slice
# inputs u_slice1/rtn_bucket[94] and [126], on 50 um nets from a BUFx6f, came to 66.0 and 63.3 ps once routed
# against the views' 60 ps, at least 37% over the estimate that repair_design had held under 48 ps, so the
# repair after global routing keeps 40%. Placement and the tree keep 20%: every repair_design reads SLEW_MARGIN,
# and at 40% placement's repair inserted 1,193 buffers (432 at 20%), and the tree built on that placement had its
# latest branch 49 ps above its balancing target (runs/signoff_run12.rst).
export SLEW_MARGIN          = 20
ifneq ($(filter do-5_1%,$(MAKECMDGOALS)),)
export SLEW_MARGIN          = 40
endif
export CAP_MARGIN           = 15
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_LIB_FF) \
                              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export PRE_CTS_TCL          = $(DJE_SCRIPTS)/top_cts.tcl
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
# As in the slice, every clock gate drives its flops directly: split into parts of at most 16 flops within 15 um,
# each sized for its flops, and only clk and hclk get a tree, with the gates' clock pins clustered by eight within
# 20 um. With clk alone listed, hclk was left without a tree: its 48 AHB registers saw a 427 ps clock edge at TT and
# its port met logic with no buffer (signoff_run18).
# A gate's balancing delay stands in front of its clock pin (flow/scripts/top_cts.tcl, top_cts_repair.tcl).
export DJE_TOP_GATE_SPAN    = 15
export DJE_TOP_GATE_FLOPS   = 16
export DJE_TOP_GATE_RULE    = both
# One size step for every four flops, as in the slice: with one for every six, ten flops of a dispatcher slot gate
# reached 60.7 ps of clock slew at TT once routed, against sign-off's 60 ps (runs/top_gate_size.rst).
export DJE_TOP_GATE_SIZE    = 4
export DJE_TOP_BALANCE_PLACE = gates
# A buffer that drives registers spread over more than 40 um (half-perimeter) gets a copy for each part of at most
# 20 um (flow/scripts/top_cts_repair.tcl): in signoff_run22 four registers over 77 um behind one balancing cell saw
# 99.7 ps of clock slew at TT once routed.
export DJE_TOP_LEAF_SPAN    = 40
# No dummy loads: with the gates sized for four flops, the tree builder put a CKINVDCx20 load (2 um wide) between the
# lookup macros, where detailed placement found no room within 27 um (DPL-0036, signoff_run21). Without them, from
# the same placed top: setup +9.0 ps, hold +40.8 ps, spread 20.1 ps, 8,622 hold buffers.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -clk_nets {clk hclk} \
                              -macro_clustering_size 8 -macro_clustering_max_diameter 20 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(DJE_SCRIPTS)/top_cts_repair.tcl
export DJE_TOP_SDC          = $(DJE_ROOT)/constraints/malaga_dje.sdc

# Global and detailed route
# The router's own repair passes are gone: a second detailed_route routes every net again (runs/route_repair_first.rst).
export PRE_GLOBAL_ROUTE_TCL  = $(DJE_SCRIPTS)/top_grt_layers.tcl
# The top's repair after global routing ends with useful skew at the registers that it leaves failing
# (flow/scripts/useful_skew.tcl).
export POST_GLOBAL_ROUTE_TCL = $(DJE_SCRIPTS)/top_grt_repair.tcl

# Final report
# Its session sets the mesh layers' resistance and applies the clock trim's swaps first.
export PRE_FINAL_REPORT_TCL = $(DJE_SCRIPTS)/top_final_report.tcl

# Rerun a stage when one of its own scripts changes
dje_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(dje_results)/clock_period.txt: $(wildcard $(DJE_ROOT)/constraints/malaga_dje*.sdc)
$(dje_results)/1_2_yosys.v: $(DJE_SCRIPTS)/synth.tcl $(SLICE_LIB_SS)
$(dje_results)/1_synth.odb: $(DJE_SCRIPTS)/scan_swap.tcl
$(dje_results)/2_1_floorplan.odb: $(DJE_SCRIPTS)/top_outline.tcl $(DJE_SCRIPTS)/top_floorplan.py \
                                  $(DJE_SCRIPTS)/top_pins.tcl $(DJE_TOP_FLOORPLAN)
$(dje_results)/2_2_floorplan_macro.odb: $(DJE_SCRIPTS)/top_macros.tcl
$(dje_results)/2_4_floorplan_pdn.odb: $(DJE_SCRIPTS)/top_pdn.tcl
$(dje_results)/3_3_place_gp.odb: $(DJE_SCRIPTS)/top_scan_stitch.tcl $(DJE_SCRIPTS)/scan_port_buffer.tcl
$(dje_results)/3_5_place_dp.odb: $(DJE_SCRIPTS)/place_repair.tcl
$(dje_results)/4_1_cts.odb: $(DJE_SCRIPTS)/top_cts.tcl $(DJE_SCRIPTS)/cts_setup.tcl $(DJE_SCRIPTS)/cts_balance.tcl \
                             $(DJE_SCRIPTS)/scan_reorder.tcl $(DJE_SCRIPTS)/top_cts_repair.tcl $(DJE_SCRIPTS)/mode_repair.tcl \
                             $(DJE_SCRIPTS)/top_clock_align.tcl
$(dje_results)/5_1_grt.odb: $(DJE_SCRIPTS)/grt_repair.tcl $(DJE_SCRIPTS)/mode_repair.tcl $(DJE_SCRIPTS)/top_grt_repair.tcl \
                             $(DJE_SCRIPTS)/useful_skew.tcl $(DJE_SCRIPTS)/cts_balance.tcl
