# BLOCK VIEWS
# The column places and times the copies from these. Development runs point
# BLOCK_VIEW_STAGE at an earlier stage of the block, such as 3_place.odb.
# By default the views come from the final database (FINAL_RESULTS), the one
# that make signoff builds and judges.
BLOCK_VIEW_STAGE ?= 6_final.odb
BLOCK_VIEW_RESULTS ?= $(FINAL_RESULTS)
BLOCK_VIEW_DB = $(BLOCK_VIEW_RESULTS)/$(BLOCK_VIEW_STAGE)
VIEWS_DIR = $(BLOCK_ROOT)/build/views
VIEW_CORNERS = slow typical fast

# VIEW_DIR writes the views elsewhere, for trials, while the column keeps
# reading VIEWS_DIR.
VIEW_DIR ?= $(VIEWS_DIR)

.PHONY: block-views

block-views: $(addprefix block-view-,$(VIEW_CORNERS))

block-view-%:
	@test -f $(BLOCK_VIEW_DB) || { echo "missing $(BLOCK_VIEW_DB)"; exit 1; }
	@mkdir -p $(VIEW_DIR)
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/flow/rdo_column/views.tcl RUN_LOG_NAME_STEM=7_views_$* \
		VIEW_CORNER=$* BLOCK_VIEW_DB=$(BLOCK_VIEW_DB) VIEWS_DIR=$(abspath $(VIEW_DIR))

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

# COLUMN FLOW
# Every strip is 8.64 um wide, the least common multiple of the row height
# and of the track pitches of M1 to M9, so u_plane2 lies on the column's
# tracks on every layer and the other copies on the vertical layers. A strip
# holds the port buffers of its edge and, in the west, the column's clock and
# reset distribution.
COLUMN_STRIP_UM ?= 8.64
COLUMN_VARIANT ?= base
COLUMN_CORES ?= 2
COLUMN_RESULTS = $(BLOCK_WORK)/results/asap7/rdo_column/$(COLUMN_VARIANT)
COLUMN_REPORTS = $(BLOCK_WORK)/reports/asap7/rdo_column/$(COLUMN_VARIANT)
COLUMN_LOGS = $(BLOCK_WORK)/logs/asap7/rdo_column/$(COLUMN_VARIANT)
COLUMN_OUTLINE = $(COLUMN_RESULTS)/outline.mk
COLUMN_NETLIST = $(BLOCK_ROOT)/build/column/synth.v
BLOCK_GDS = $(BLOCK_VIEW_RESULTS)/6_final.gds

# The platform sets MAKE_TRACKS after the design config, so it is given on
# the command line, as DONT_USE_CELLS is.
COLUMN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BLOCK_ROOT)/flow/rdo_column/config.mk \
	WORK_HOME=$(BLOCK_WORK) FLOW_VARIANT=$(COLUMN_VARIANT) NUM_CORES=$(COLUMN_CORES) \
	BLOCK_ROOT=$(BLOCK_ROOT) VIEWS_DIR=$(VIEWS_DIR) BLOCK_GDS=$(BLOCK_GDS) \
	COLUMN_NETLIST=$(COLUMN_NETLIST) COLUMN_OUTLINE=$(COLUMN_OUTLINE) COLUMN_STRIP_UM=$(COLUMN_STRIP_UM) \
	MAKE_TRACKS=$(BLOCK_ROOT)/flow/rdo_column/make_tracks.tcl DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

.PHONY: column-outline column-floorplan column-place column-cts column-route column-final

$(COLUMN_OUTLINE): $(VIEWS_DIR)/bergamot_rdo.lef
	@mkdir -p $(COLUMN_RESULTS)
	tclsh $(BLOCK_ROOT)/flow/rdo_column/outline.tcl $< $(COLUMN_STRIP_UM) $@

column-outline: $(COLUMN_OUTLINE)

$(COLUMN_NETLIST):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) column-synth

# ORFS runs no synthesis on a given netlist and so never writes the
# canonical RTLIL that its later stages depend on. Without it every stage
# would start again from synthesis, so the netlist is handed over here, with
# a marker in place of the RTLIL. The files are written in the order of
# ORFS's own dependencies (clock period, RTLIL, netlist and SDC).
$(COLUMN_RESULTS)/1_2_yosys.v: $(COLUMN_NETLIST) $(BLOCK_ROOT)/constraints/rdo_column.sdc $(VIEWS_DIR)/bergamot_rdo_ss.lib
	@mkdir -p $(COLUMN_RESULTS)
	echo > $(COLUMN_RESULTS)/clock_period.txt
	echo "# netlist from make column-synth" > $(COLUMN_RESULTS)/1_1_yosys_canonicalize.rtlil
	cp $(COLUMN_NETLIST) $@
	cp $(BLOCK_ROOT)/constraints/rdo_column.sdc $(COLUMN_RESULTS)/1_2_yosys.sdc

column-floorplan: column-outline $(COLUMN_RESULTS)/1_2_yosys.v
	$(COLUMN_ORFS) floorplan

column-place: column-floorplan
	$(COLUMN_ORFS) place

column-cts: column-place
	$(COLUMN_ORFS) cts

column-route: column-cts
	$(COLUMN_ORFS) route

column-final: column-route
	$(COLUMN_ORFS) finish

# Any openroad script in the column's flow environment
column-script:
	$(COLUMN_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=9_$(basename $(notdir $(SCRIPT)))

# FLAT TIMING
# The block's final netlist three times under the column's, with each copy's
# SPEF, in both modes at the slow and the fast corner, one corner a session.
# FLAT_ESTIMATE=1 with both SPEF names empty allows a run without SPEF and
# trees, as an estimate.
FLAT_BLOCK_NETLIST ?= $(BLOCK_VIEW_RESULTS)/6_final.v
FLAT_COLUMN_NETLIST ?= $(COLUMN_RESULTS)/6_final.v
FLAT_BLOCK_SPEF ?= $(BLOCK_VIEW_RESULTS)/6_final.spef
FLAT_COLUMN_SPEF ?= $(COLUMN_RESULTS)/6_final.spef
FLAT_ESTIMATE ?= 0
FLAT_OUT = $(BLOCK_ROOT)/build/flat_timing
FLAT_RUNS = func-slow func-fast shift-slow shift-fast

# The column's SPEF is read joined with the copies' sides of the nets that
# cross their edges (scripts/flat_spef.py); a run without SPEF reads none.
FLAT_JOINED_SPEF = $(FLAT_OUT)/column_joined.spef
FLAT_READ_SPEF = $(if $(strip $(FLAT_COLUMN_SPEF)),$(FLAT_JOINED_SPEF))

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_COLUMN_NETLIST=$(FLAT_COLUMN_NETLIST) \
	FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_COLUMN_SPEF=$(FLAT_READ_SPEF) FLAT_ESTIMATE=$(FLAT_ESTIMATE)

.PHONY: flat-timing flat-timing-negative

flat-timing:
	@mkdir -p $(FLAT_OUT)
	$(if $(FLAT_READ_SPEF),python3 $(BLOCK_ROOT)/scripts/flat_spef.py $(FLAT_BLOCK_SPEF) $(FLAT_COLUMN_SPEF) $(FLAT_COLUMN_NETLIST) $(FLAT_JOINED_SPEF))
	@failed=""; \
	for run in $(FLAT_RUNS); do \
		mode=$${run%-*}; corner=$${run#*-}; \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT)/$$run \
			sta -no_splash -exit $(BLOCK_ROOT)/scripts/flat_timing.tcl > $(FLAT_OUT)/$$run.log 2>&1 && \
			grep -q '^PASS flat_timing' $(FLAT_OUT)/$$run.log || failed="$$failed $$run"; \
		grep -E '^(PASS|FAIL|note)' $(FLAT_OUT)/$$run.log || echo "FAIL flat_timing: $$run printed no verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing failed:$$failed"; exit 1; fi

# The script must refuse a run whose block SPEF is missing, a block SPEF
# without port nets, a column SPEF not joined to the copies' sides, and
# a res_ready that arrives 45 ps after its budget.
flat-timing-negative:
	@mkdir -p $(FLAT_OUT)
	@if $(FLAT_ENV) FLAT_BLOCK_SPEF=$(BLOCK_ROOT)/build/missing.spef FLAT_MODE=func FLAT_CORNER=slow \
		FLAT_OUT=$(FLAT_OUT)/negative sta -no_splash -exit $(BLOCK_ROOT)/scripts/flat_timing.tcl \
		> $(FLAT_OUT)/negative.log 2>&1; then \
		echo "flat-timing-negative: the missing SPEF was not detected"; exit 1; \
	fi
	@grep -q "^FAIL flat_timing: cannot read '.*missing.spef'" $(FLAT_OUT)/negative.log || \
		{ echo "flat-timing-negative: the script failed for another reason"; tail -5 $(FLAT_OUT)/negative.log; exit 1; }
	@echo "flat-timing-negative: missing SPEF detected"
	@if python3 $(BLOCK_ROOT)/scripts/flat_spef.py $(BLOCK_ROOT)/tests/cases/flat_spef_no_ports.spef $(FLAT_COLUMN_SPEF) \
		$(FLAT_COLUMN_NETLIST) $(FLAT_OUT)/negative_joined.spef > $(FLAT_OUT)/negative_join.log 2>&1; then \
		echo "flat-timing-negative: a block SPEF without the copies' port nets was joined"; exit 1; \
	fi
	@grep -q "copy ports have no net in" $(FLAT_OUT)/negative_join.log || \
		{ echo "flat-timing-negative: flat_spef.py failed for another reason"; tail -5 $(FLAT_OUT)/negative_join.log; exit 1; }
	@echo "flat-timing-negative: a block SPEF without port nets refused"
	@if $(FLAT_ENV) FLAT_COLUMN_SPEF=$(FLAT_COLUMN_SPEF) FLAT_MODE=func FLAT_CORNER=slow \
		FLAT_OUT=$(FLAT_OUT)/negative sta -no_splash -exit $(BLOCK_ROOT)/scripts/flat_timing.tcl \
		> $(FLAT_OUT)/negative_unjoined.log 2>&1; then \
		echo "flat-timing-negative: the column SPEF without the copies' sides was accepted"; exit 1; \
	fi
	@grep -q "^FAIL flat_timing: .* drivers are partially annotated" $(FLAT_OUT)/negative_unjoined.log || \
		{ echo "flat-timing-negative: the script failed for another reason"; tail -5 $(FLAT_OUT)/negative_unjoined.log; exit 1; }
	@echo "flat-timing-negative: an unjoined column SPEF refused"
	@test -f $(FLAT_JOINED_SPEF) || { echo "flat-timing-negative: no joined SPEF: run make flat-timing first"; exit 1; }
	@if $(FLAT_ENV) FLAT_CASE=$(BLOCK_ROOT)/tests/cases/flat_res_ready_late.tcl FLAT_MODE=func FLAT_CORNER=slow \
		FLAT_OUT=$(FLAT_OUT)/negative sta -no_splash -exit $(BLOCK_ROOT)/scripts/flat_timing.tcl \
		> $(FLAT_OUT)/negative_res_ready.log 2>&1; then \
		echo "flat-timing-negative: res_ready 45 ps over its budget was accepted"; exit 1; \
	fi
	@grep -q "^FAIL setup func slow column inputs: slack -" $(FLAT_OUT)/negative_res_ready.log || \
		{ echo "flat-timing-negative: the script failed for another reason"; tail -5 $(FLAT_OUT)/negative_res_ready.log; exit 1; }
	@echo "flat-timing-negative: res_ready over its budget fails the column inputs"
