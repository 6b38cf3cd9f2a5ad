# DESIGN
export DESIGN_NAME = rdo_column
export DESIGN_NICKNAME = rdo_column
export PLATFORM = asap7

export VERILOG_FILES = $(BLOCK_ROOT)/rtl/rdo_column.sv
export SDC_FILE = $(BLOCK_ROOT)/constraints/rdo_column.sdc
export SYNTH_HDL_FRONTEND = slang

# HARDENED COPIES
# The copies are placed from the block's abstract and timed with its views.
export SYNTH_BLACKBOXES = bergamot_rdo
export ADDITIONAL_LEFS = $(BLOCK_ROOT)/build/views/bergamot_rdo.lef
export ADDITIONAL_LIBS = $(BLOCK_ROOT)/build/views/bergamot_rdo_ss.lib
export ADDITIONAL_GDS = $(BLOCK_ROOT)/build/flow/results/asap7/bergamot_rdo/lanes6/6_final.gds

# CORNERS
export CORNER = WC
