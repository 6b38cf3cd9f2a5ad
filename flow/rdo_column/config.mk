# DESIGN
export DESIGN_NAME = rdo_column
export DESIGN_NICKNAME = rdo_column
export PLATFORM = asap7

# The netlist is the one of 'make column-synth', with its port buffers, so
# the flow places what the column's early sign-off has read.
export VERILOG_FILES = $(BLOCK_ROOT)/rtl/rdo_column.sv
export SYNTH_NETLIST_FILES = $(COLUMN_NETLIST)
export SDC_FILE = $(BLOCK_ROOT)/constraints/rdo_column.sdc
export COLUMN_SDC = $(SDC_FILE)
export COLUMN_FLOW_DIR = $(BLOCK_ROOT)/flow/rdo_column

# HARDENED COPIES
# The copies are placed from the block's abstract and timed with its views.
# Without the block's GDS (an interim abstract) the merge leaves them empty.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/bergamot_rdo.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/bergamot_rdo_ss.lib
ifneq ($(wildcard $(BLOCK_GDS)),)
export ADDITIONAL_GDS = $(BLOCK_GDS)
else
export GDS_ALLOW_EMPTY = bergamot_rdo
endif

# CORNERS
# The port buffers are LVT, as in the block.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS_DIR)/bergamot_rdo_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS_DIR)/bergamot_rdo_ff.lib

# FLOORPLAN
# The outline follows the block's abstract, so it is derived from the LEF.
ifneq ($(wildcard $(COLUMN_OUTLINE)),)
include $(COLUMN_OUTLINE)
endif
export COLUMN_STRIP_UM
export MACRO_PLACEMENT_TCL = $(COLUMN_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(COLUMN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COLUMN_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The netlist already buffers every port but clk.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY ?= 0.40
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# The copies' Liberty views leave out the block's 5% OCV (make compare-views:
# hold arcs up to 26.6 ps off at SS and 18.1 ps at FF), and the pass-through
# registers behind the column's inputs arrive up to 44 ps after the copies'
# mean arrival, which sets the budget clock. With a margin of 10 ps the
# column met hold on the views, while flat timing of the routed block under
# it read -10.2 ps at SS and -27.2 ps at FF at the column's inputs; with 50
# ps, -3.9 ps at FF (pt_in_data[98], whose register arrives 37 ps after the
# budget clock). Hold is repaired to 65 ps on the views.
export HOLD_SLACK_MARGIN = 65
# For the same reason (setup arcs up to 40.1 ps off at SS), rst_n met its
# 455 ps budget to the copies' synchronizers on the views and missed it by
# 12.3 ps in flat timing (shift mode, SS): setup is repaired to 25 ps.
export SETUP_SLACK_MARGIN = 25

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COLUMN_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COLUMN_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# GLOBAL ROUTE
# No signal wire on M7 along the west and east edges (V6 spacing at the
# M6 pins, see the hook).
export PRE_GLOBAL_ROUTE_TCL = $(COLUMN_FLOW_DIR)/pre_global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(COLUMN_FLOW_DIR)/pre_final_report.tcl
