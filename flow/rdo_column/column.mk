# BLOCK VIEWS
# The column places and times the copies from these. Development runs point
# BLOCK_VIEW_STAGE at an earlier stage of the block, such as 3_place.odb.
BLOCK_VIEW_STAGE ?= 6_final.odb
BLOCK_VIEW_RESULTS ?= $(BLOCK_RESULTS)
BLOCK_VIEW_DB = $(BLOCK_VIEW_RESULTS)/$(BLOCK_VIEW_STAGE)
VIEWS_DIR = $(BLOCK_ROOT)/build/views
VIEW_CORNERS = slow typical fast

.PHONY: block-views

block-views: $(addprefix block-view-,$(VIEW_CORNERS))

block-view-%:
	@test -f $(BLOCK_VIEW_DB) || { echo "missing $(BLOCK_VIEW_DB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/flow/rdo_column/views.tcl RUN_LOG_NAME_STEM=7_views_$* \
		VIEW_CORNER=$* BLOCK_VIEW_DB=$(BLOCK_VIEW_DB) VIEWS_DIR=$(VIEWS_DIR)

# TWIN PINS
.PHONY: check-twins check-twins-negative

check-twins:
	tclsh $(BLOCK_ROOT)/scripts/check_twins.tcl $(VIEWS_DIR)/bergamot_rdo.lef

# The checker must reject an abstract whose pt_out_side[0] left its twin's x.
check-twins-negative:
	@if tclsh $(BLOCK_ROOT)/scripts/check_twins.tcl $(BLOCK_ROOT)/tests/cases/twins_moved_pin.lef \
		> $(BLOCK_ROOT)/build/check_twins_negative.out 2>&1; then \
		echo "check-twins-negative: the moved pin was not detected"; exit 1; \
	fi
	@grep -q "^FAIL twin: pt_in_side\[0\] and pt_out_side\[0\] differ in x" $(BLOCK_ROOT)/build/check_twins_negative.out || \
		{ echo "check-twins-negative: the checker failed for another reason"; \
		  cat $(BLOCK_ROOT)/build/check_twins_negative.out; exit 1; }
	@echo "check-twins-negative: moved twin pin detected"
