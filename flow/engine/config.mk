# Engine settings

export DESIGN_NAME = mla_engine
export DESIGN_NICKNAME = engine
export PLATFORM = asap7

# Corner, cell flavours and the heads' views
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDITIONAL_LEFS += $(WORK_HOME)/../head/results/asap7/head/base/mla_head.lef
export ADDITIONAL_LIBS += $(WORK_HOME)/../head/results/asap7/head/base/mla_head_$(CORNER).lib
export ADDITIONAL_GDS += $(WORK_HOME)/../head/results/asap7/head/base/6_final.gds

# Floorplan, heads in two rows of four around a 40 um spine, a 40 um column west
export DIE_AREA = 0 0 861.84 437.4
export CORE_AREA = 0.54 0.54 861.30 436.86
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../common/post_floorplan.tcl

# Heads, with a row cut of 5 um that closes the 10 um channels to cells
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2

# Grid
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl

# Repair at both corners, with the heads' view of each
HEAD_VIEWS = $(WORK_HOME)/../head/results/asap7/head/base/mla_head
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HEAD_VIEWS)_WC.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HEAD_VIEWS)_BC.lib
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))../common/parasitics.tcl

# Clock tree to the heads' clock pins and the spine's flops, balanced
# against the heads' own insertion, with the largest SLVT buffers and a
# slew aim of 60 ps. The heads then move to a trunk of their own after the
# tree is built (post_cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 60 \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))../common/pre_cts.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 25
# Setup margin that timing repair keeps for later ECOs
export SETUP_SLACK_MARGIN = 40

# M8 and M9 need a resistance for the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))layer_rc.tcl
export SKIP_REPORT_METRICS = 1
