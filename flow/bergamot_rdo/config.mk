# DESIGN
export DESIGN_NAME = bergamot_rdo
export DESIGN_NICKNAME = bergamot_rdo
export PLATFORM = asap7

export VERILOG_FILES = $(BLOCK_RTL_FILES)
export SDC_FILE = $(BLOCK_ROOT)/constraints/bergamot_rdo.sdc
export BLOCK_SDC = $(SDC_FILE)
export BLOCK_FLOW_DIR = $(BLOCK_ROOT)/flow/bergamot_rdo
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both corners,
# each with the SRAM views, which are typical only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the pre-mapping in synth are slow at
# the slow corner, so both are left out and ABC maps the arithmetic.
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(BLOCK_FLOW_DIR)/canonicalize.tcl

# REPORTS
# The stock metric reports take minutes a stage at this size. Timing and
# clock figures come from the project's own report scripts.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
ifneq ($(wildcard $(BLOCK_OUTLINE)),)
include $(BLOCK_OUTLINE)
endif
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BLOCK_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_FLOW_DIR)/regions.tcl
export POST_PDN_TCL = $(BLOCK_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
# CI places only for the structural checks, without the timing-driven
# passes, which take most of its placement time. Timing is judged on the
# full flow.
ifeq ($(CI_PLACEMENT),1)
export GPL_TIMING_DRIVEN = 0
endif
export GPL_ROUTABILITY_DRIVEN = 1
# improve_placement moves cells across the estimator's fence, which the
# legality check then rejects, so the detailed placer runs without it.
export ENABLE_DPO = 0
# The pass-through registers and their port buffers are fixed in the gap
# between the SRAM sets before global placement, which inserts the other
# port buffers itself.
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/passthru_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW_DIR)/post_place.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Repair keeps a fifth of the slew and capacitance limits spare, since routed
# nets come out longer than estimated: the routed block of fd63276 had 614
# pins over the 320 ps slew limit at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_FLOW_DIR)/post_cts.tcl
# The tree is built in SLVT, whose buffers are about a fifth faster than
# LVT at the slow corner, and leaves take up to 30 registers within 40 um, so
# that the tree needs fewer levels.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
# pre_cts.tcl builds the gated branches and the root buffer, so the tree
# builder is given the root net alone. CTS_ARGS replaces the settings above,
# which it repeats.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-buf_list {$(CTS_BUF_LIST)} -clk_nets clk_root
# Clock nets are routed from M5 up; leaf nets reach their register pins from
# below, and pre_cts.tcl takes the clock wire's values from the layers that
# the routed clock uses.
export MIN_CLK_ROUTING_LAYER = M5
# Repair after the tree works on the worst path alone: at 140,000 cells a
# full TNS pass and the last gasp take hours a stage. The ECO stage on the
# routed database repairs every failing endpoint.
export TNS_END_PERCENT = 0
export SKIP_LAST_GASP = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Timing repair at global route, on every failing endpoint (the stage's
# hook raises TNS_END_PERCENT). Without it the routed block of fd63276 read
# -413.8 ps of setup in sign-off where the placement estimate after the tree
# had read -29.4 ps: repair had never seen the nets that global routing
# made long. The ECO stage repairs what is left on the routed database.
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE AND FINISH
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
