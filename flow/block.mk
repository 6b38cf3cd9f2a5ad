# BLOCK FLOW SETTINGS
BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LANES ?= 6
BLOCK_CORES ?= 8
BLOCK_DESIGN ?= $(BLOCK_ROOT)/designs/bergamot_rdo.json
BLOCK_VARIANT ?= lanes$(LANES)
BLOCK_WORK = $(BLOCK_ROOT)/build/flow
BLOCK_RESULTS = $(BLOCK_WORK)/results/asap7/bergamot_rdo/$(BLOCK_VARIANT)
BLOCK_REPORTS = $(BLOCK_WORK)/reports/asap7/bergamot_rdo/$(BLOCK_VARIANT)
BLOCK_LOGS = $(BLOCK_WORK)/logs/asap7/bergamot_rdo/$(BLOCK_VARIANT)

BLOCK_RTL_FILES = $(addprefix $(BLOCK_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BLOCK_DESIGN)))

# Synthesis reads a copy of the RTL taken by 'make synth', so that later
# stages do not start synthesis again when a source changes under a run.
BLOCK_SNAPSHOT = $(BLOCK_RESULTS)/rtl
BLOCK_SNAPSHOT_FILES = $(addprefix $(BLOCK_SNAPSHOT)/,$(notdir $(BLOCK_RTL_FILES)))

# The platform sets DONT_USE_CELLS after the design config, so it is given
# here on the command line. Synthesis must not pick DFFHQx4, which has no
# scan twin, nor scan flops and clock gates. It maps to LVT alone: with RVT
# offered, ABC took RVT for three quarters of the cells, and SLVT is capped
# at 32% of the cells, so only timing repair brings it in where a path needs
# it. RVT stays in the libraries for leakage recovery after the tree. After synthesis the resizer may
# size the scan flops and the clock gates that the RTL instantiates.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG*DC* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BLOCK_ROOT)/flow/bergamot_rdo/config.mk \
	WORK_HOME=$(BLOCK_WORK) FLOW_VARIANT=$(BLOCK_VARIANT) NUM_CORES=$(BLOCK_CORES) \
	BLOCK_ROOT=$(BLOCK_ROOT) BLOCK_RTL_FILES="$(BLOCK_SNAPSHOT_FILES)" LANES=$(LANES) \
	BLOCK_OUTLINE=$(BLOCK_RESULTS)/outline.mk
ORFS_SYNTH = $(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_LAYOUT = $(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

.PHONY: synth outline outline-check floorplan place-gp place place-repair cts grt route finish eco eco2 clock-tree clock-tree-negative flow-ci lanes-count \
	check-floorplan check-floorplan-negative check-flow slvt-share place-picture clean-flow flow-script

# STAGES
synth:
	@test -f $(BLOCK_DESIGN) || { echo "missing $(BLOCK_DESIGN)"; exit 1; }
	@mkdir -p $(BLOCK_SNAPSHOT)
	@for file in $(BLOCK_RTL_FILES); do \
		cmp -s $$file $(BLOCK_SNAPSHOT)/$$(basename $$file) || cp -p $$file $(BLOCK_SNAPSHOT)/; \
	done
	$(ORFS_SYNTH) synth
	@grep 'Chip area for top module' $(BLOCK_REPORTS)/synth_stat.txt

$(BLOCK_RESULTS)/1_synth.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth

# The outline is fixed at RTL freeze (flow/bergamot_rdo/outline.mk). The
# copy keeps its date while its content is unchanged, so that no stage
# starts again for a new checkout.
FROZEN_OUTLINE = $(BLOCK_ROOT)/flow/bergamot_rdo/outline.mk

$(BLOCK_RESULTS)/outline.mk: $(FROZEN_OUTLINE)
	@mkdir -p $(BLOCK_RESULTS)
	@cmp -s $< $@ || cp $< $@

# The plan's rule applied again to the current netlist, for comparison with
# the frozen outline.
outline-check: $(BLOCK_RESULTS)/1_synth.odb
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/outline.tcl RUN_LOG_NAME_STEM=1_3_outline \
		BLOCK_OUTLINE=$(BLOCK_RESULTS)/outline_check.mk
	@cat $(BLOCK_RESULTS)/outline_check.mk

# Synthesis runs from its own target, with its own list of cells not to use,
# ahead of every layout stage. Left to the layout stages, a changed SDC
# made the flow synthesize again with the layout's list, which offers RVT
# and SLVT.
outline: synth $(BLOCK_RESULTS)/outline.mk

floorplan: outline
	$(ORFS_LAYOUT) floorplan

place-gp: floorplan
	$(ORFS_LAYOUT) $(BLOCK_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS_LAYOUT) place

place-repair: place
	$(ORFS_LAYOUT) place_repair_timing

cts: place
	$(ORFS_LAYOUT) cts

grt: cts
	$(ORFS_LAYOUT) grt

route: grt
	$(ORFS_LAYOUT) route

finish: route
	$(ORFS_LAYOUT) finish

# ECO
# The last violations are repaired on the routed database by a script of
# its own, in a variant of its own: eco_extract.tcl extracts the routed
# wires in a session of its own, eco.tcl repairs and routes the changed
# nets again (every net with ECO_REROUTE_ALL=1, which a second session
# takes if the first stops in routing), eco_vt.tcl then swaps cells of paths that still fail setup to SLVT
# without touching the wires. The variant then takes the flow's final
# report and GDS steps. Sign-off reads this variant's database.
ECO_VARIANT = $(BLOCK_VARIANT)_eco
ECO_RESULTS = $(BLOCK_WORK)/results/asap7/bergamot_rdo/$(ECO_VARIANT)
ECO2_VARIANT = $(BLOCK_VARIANT)_eco2
ECO2_RESULTS = $(BLOCK_WORK)/results/asap7/bergamot_rdo/$(ECO2_VARIANT)
ECO_SCRIPTS = $(addprefix $(BLOCK_ROOT)/flow/bergamot_rdo/,eco_extract.tcl eco.tcl eco_route.tcl eco_route.sh eco_wires.tcl eco_vt.tcl)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BLOCK_ROOT)/flow/bergamot_rdo/config.mk \
	WORK_HOME=$(BLOCK_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(BLOCK_CORES) \
	BLOCK_ROOT=$(BLOCK_ROOT) BLOCK_RTL_FILES="$(BLOCK_SNAPSHOT_FILES)" LANES=$(LANES) \
	BLOCK_OUTLINE=$(BLOCK_RESULTS)/outline.mk DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# One round: $(call eco_round,SOURCE_RESULTS,VARIANT,SETTINGS). The second
# round gives the useful skew first, lets it reach the tree's latest
# register arrival, sizes each skew buffer by its measured delay, and
# leaves hold to the hold repair that follows it (eco.tcl, USEFUL SKEW).
ECO2_SETTINGS = ECO_SKEW_FIRST=1 ECO_SKEW_LIMIT=tree ECO_SKEW_HOLD_ROOM=0 ECO_SKEW_MEASURED=1 ECO_ROUTE_APART=1

# The first round routes in a session of its own too: the repair session
# holds both corners' parasitics of the routed block, and the two together
# went over the machine's memory on the fourth pass's second round.
ECO1_SETTINGS = ECO_ROUTE_APART=1

# The repair session, and with ECO_ROUTE_APART=1 among the settings the
# routing session of its own: $(call eco_session,SOURCE_RESULTS,VARIANT,STEM,SETTINGS)
# eco_route.sh runs the routing session again where the router stops on a
# pin without access (DRT-1231), with that pin's surroundings routed again.
eco_session = { $(call ORFS_ECO,$(2)) run RUN_SCRIPT=$(BLOCK_ROOT)/flow/bergamot_rdo/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_SOURCE_DIR=$(1) $(4) \
	$(if $(findstring ECO_ROUTE_APART=1,$(4)),&& $(BLOCK_ROOT)/flow/bergamot_rdo/eco_route.sh \
		$(BLOCK_WORK)/results/asap7/bergamot_rdo/$(2)/eco_route_pins.txt $(BLOCK_WORK)/logs/asap7/bergamot_rdo/$(2)/$(3)_route.log \
		$(call ORFS_ECO,$(2)) run RUN_SCRIPT=$(BLOCK_ROOT)/flow/bergamot_rdo/eco_route.tcl RUN_LOG_NAME_STEM=$(3)_route $(4)); }
define eco_round
	@mkdir -p $(BLOCK_WORK)/results/asap7/bergamot_rdo/$(2)
	cp $(BLOCK_RESULTS)/1_2_yosys.v $(BLOCK_RESULTS)/1_synth.sdc $(BLOCK_RESULTS)/scan_chains.txt $(BLOCK_WORK)/results/asap7/bergamot_rdo/$(2)/
	$(call ORFS_ECO,$(2)) run RUN_SCRIPT=$(BLOCK_ROOT)/flow/bergamot_rdo/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract ECO_SOURCE_DIR=$(1)
	$(call eco_session,$(1),$(2),6_0_eco,$(3)) || $(call eco_session,$(1),$(2),6_0_eco_all,ECO_REROUTE_ALL=1 $(3))
	$(call ORFS_ECO,$(2)) run RUN_SCRIPT=$(BLOCK_ROOT)/flow/bergamot_rdo/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(call ORFS_ECO,$(2)) do-6_report do-gds
endef

eco: finish
	$(call eco_round,$(BLOCK_RESULTS),$(ECO_VARIANT),$(ECO1_SETTINGS))

# A second round on the first round's database (eco2), for what its
# routing left. The rounds' databases are files, so that a second round
# starts the first only when it is missing or older than its inputs.
$(BLOCK_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish

$(ECO_RESULTS)/6_final.odb: $(BLOCK_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call eco_round,$(BLOCK_RESULTS),$(ECO_VARIANT),$(ECO1_SETTINGS))

$(ECO2_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call eco_round,$(ECO_RESULTS),$(ECO2_VARIANT),$(ECO2_SETTINGS))

eco2: $(ECO2_RESULTS)/6_final.odb

# FINAL DATABASE
# The database that make signoff builds and judges, and that the views, the
# column, the hand-off and the own scripts read by default: the second ECO
# round's. The clock round of the fourth pass (flow/bergamot_rdo/eco_clock.tcl)
# is outside the build; it runs at commit e560ca6 as make eco3.
FINAL_VARIANT = $(ECO2_VARIANT)
FINAL_RESULTS = $(ECO2_RESULTS)

# CHECKS
check-flow:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_9_check_flow_flow CHECK_MODE=flow
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_9_check_flow_func CHECK_MODE=func
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_9_check_flow_shift CHECK_MODE=shift

check-floorplan:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

slvt-share:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=3_9_slvt_share

CLOCK_STAGE ?= 6_final

clock-tree:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=9_clock_tree_$(CLOCK_STAGE) CLOCK_STAGE=$(CLOCK_STAGE)

# The check must fail on insertion and skew where one leaf buffer is made
# six times slower.
clock-tree-negative:
	@if $(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/clock_tree.tcl \
		RUN_LOG_NAME_STEM=9_clock_tree_negative CLOCK_STAGE=$(CLOCK_STAGE) \
		CLOCK_TREE_CASE=$(BLOCK_ROOT)/tests/cases/clock_tree_slow_leaf.tcl \
		> $(BLOCK_LOGS)/clock_tree_negative.out 2>&1; then \
		echo "clock-tree-negative: the slow leaf was not detected"; exit 1; \
	fi
	@grep -q "^FAIL insertion" $(BLOCK_LOGS)/clock_tree_negative.out && grep -q "^FAIL skew" $(BLOCK_LOGS)/clock_tree_negative.out || \
		{ echo "clock-tree-negative: the check failed for another reason"; \
		  tail -20 $(BLOCK_LOGS)/clock_tree_negative.out; exit 1; }
	@echo "clock-tree-negative: slow leaf detected"

# The checker must reject a placed design whose pt_out_data[5] lost its
# twin position. The case moves the pin in a copy of the database.
check-floorplan-negative:
	@if $(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=3_9_check_floorplan_negative \
		CHECK_FLOORPLAN_CASE=$(BLOCK_ROOT)/tests/cases/floorplan_moved_pin.tcl \
		> $(BLOCK_LOGS)/check_floorplan_negative.out 2>&1; then \
		echo "check-floorplan-negative: the moved pin was not detected"; exit 1; \
	fi
	@grep -q "FAIL pins: pt_in_data\[5\]" $(BLOCK_LOGS)/check_floorplan_negative.out || \
		{ echo "check-floorplan-negative: the checker failed for another reason"; \
		  tail -20 $(BLOCK_LOGS)/check_floorplan_negative.out; exit 1; }
	@echo "check-floorplan-negative: moved twin pin detected"

# Cells by unit, macros, pins and clock trunk of one database, for example
# make place-picture PICTURE_DB=path/6_final.odb PICTURE_PNG=path/block.png
PICTURE_STAGE ?= 3_place
PICTURE_DB ?= $(BLOCK_RESULTS)/$(PICTURE_STAGE).odb
PICTURE_PNG ?= $(BLOCK_WORK)/bergamot_rdo_$(BLOCK_VARIANT)_$(PICTURE_STAGE).png
PICTURE_BOXES = $(basename $(abspath $(PICTURE_PNG))).boxes.tsv

place-picture:
	@mkdir -p $(dir $(abspath $(PICTURE_PNG)))
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(BLOCK_ROOT)/scripts/place_picture.tcl RUN_LOG_NAME_STEM=3_9_picture \
		PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_BOXES=$(PICTURE_BOXES)
	$(PYTHON) $(BLOCK_ROOT)/scripts/place_picture.py $(PICTURE_BOXES) $(abspath $(PICTURE_PNG))

# CI runs the flow through detailed placement, with the chains stitched, and
# holds that database to the constraint, supply and floorplan checks. At
# global placement, which does not legalize, five u_decide cells stood in
# an SRAM's keep-out that detailed placement clears, so the keep-out rule
# is judged on the legal placement.
CI_STAGE = 3_place

flow-ci: place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flow check-floorplan check-floorplan-negative slvt-share \
		CHECK_STAGE=$(CI_STAGE) PLACED_STAGE=$(CI_STAGE) SLVT_STAGE=$(CI_STAGE)

# LANE COUNT
# Each lane count synthesizes into a variant of its own, apart from the
# layout's variant. Run with -j4 to take the four at once from one RTL state.
LANE_COUNTS = 4 5 6 8

lanes-count: $(addprefix lanes-synth-,$(LANE_COUNTS))
	@for lanes in $(LANE_COUNTS); do \
		stat=$(BLOCK_WORK)/reports/asap7/bergamot_rdo/count_lanes$$lanes/synth_stat.txt; \
		test -f $$stat || { echo "missing $$stat"; exit 1; }; \
		printf "LANES=%s cells %s area %s um2\n" $$lanes \
			"$$(grep -A6 'design hierarchy' $$stat | awk '$$3 == "bergamot_rdo" {print $$1}')" \
			"$$(grep 'Chip area for top module' $$stat | awk '{print $$NF}')"; \
	done

lanes-synth-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth LANES=$* BLOCK_VARIANT=count_lanes$*

clean-flow:
	rm -rf $(BLOCK_WORK)/*/asap7/bergamot_rdo/$(BLOCK_VARIANT)

# Any openroad script in the flow's environment: make flow-script SCRIPT=path
flow-script:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=9_$(basename $(notdir $(SCRIPT)))
