# Head partition settings

export DESIGN_NAME = mla_head
export DESIGN_NICKNAME = head
export PLATFORM = asap7

# Corner, cell flavours and SRAM views
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Floorplan, 197.64 um square for 54% at 16 lanes, with the core two rows in
export DIE_AREA = 0 0 197.64 197.64
export CORE_AREA = 0.54 0.54 197.10 197.10
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../common/post_floorplan.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))../common/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Grid
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))post_pdn.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))../common/scan_stitch.tcl

# Repair at both corners, with the SRAMs' single view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))../common/parasitics.tcl

# Clock tree of SLVT buffers, which cut the insertion from about 320 ps to
# 210 ps, then repair against port budgets that follow it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))../common/pre_cts.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../common/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 25

# Reports
export SKIP_REPORT_METRICS = 1
