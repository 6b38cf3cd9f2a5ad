include flow/block.mk
include flow/rdo_column/column.mk
include flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
BLOCK_PLACED = $(BLOCK_RESULTS)/$(CI_STAGE).odb
COLUMN_WORK = $(BLOCK_ROOT)/build/column

.PHONY: ci bench bench-ci mutants early-ci column-synth fourstate fourstate-negative \
	scan-shift scan-shift-negative dct-assert-negative compare-views compare-views-negative signoff clean

# BENCHES IN SIGN-OFF
bench:
	$(SIGNOFF) run signoff/bergamot_rdo.toml --only lock,design,bench --out build/signoff/bench-bergamot_rdo
	$(SIGNOFF) run signoff/rdo_column.toml --only lock,design,bench --out build/signoff/bench-rdo_column

bench-ci:
	$(SIGNOFF) run signoff/bergamot_rdo.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bergamot_rdo
	$(SIGNOFF) run signoff/rdo_column.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/ci-rdo_column

# COLUMN NETLIST
# The copies stay black boxes: the column's own logic is only its wiring.
column-synth:
	mkdir -p $(COLUMN_WORK)
	FLOW_HOME=$(FLOW_HOME) COLUMN_RTL_FILES="$(BLOCK_RTL_FILES) $(BLOCK_ROOT)/rtl/rdo_column.sv" COLUMN_WORK=$(COLUMN_WORK) \
		yosys -q -l $(COLUMN_WORK)/synth.log -c flow/rdo_column/synth.tcl

# EARLY SIGN-OFF
early-ci: column-synth
	test -f $(BLOCK_PLACED)
	$(SIGNOFF) run signoff/bergamot_rdo.toml --early $(BLOCK_PLACED) --out build/signoff/early-bergamot_rdo
	$(SIGNOFF) run signoff/rdo_column.toml --early $(COLUMN_WORK)/synth.v --out build/signoff/early-rdo_column

# FOUR-STATE RUN
fourstate:
	bash scripts/fourstate.sh

# Without a reset pulse every control output must read unknown.
fourstate-negative:
	@mkdir -p build/fourstate_negative
	@if FOURSTATE_DEFINES=-DFOURSTATE_SKIP_RESET FOURSTATE_WORK=$(BLOCK_ROOT)/build/fourstate_negative \
		bash scripts/fourstate.sh > build/fourstate_negative/run.out 2>&1; then \
		echo "fourstate-negative: the skipped reset was not detected"; exit 1; \
	fi
	@grep -q '^FAIL cycle 4: in_ready is x' build/fourstate_negative/run.out || \
		{ echo "fourstate-negative: the check failed for another reason"; tail -20 build/fourstate_negative/run.out; exit 1; }
	@echo "fourstate-negative: unknown in_ready detected without reset"

# DCT PART CHECK
# The DCT path asserts that no part lands while the second group of an 8x8
# column waits for its lanes. The case forces two 8x8 operands in a row: the
# assertion must fire there, and stay quiet on the same run without them.
DCT_ASSERT = $(BLOCK_ROOT)/build/dct_assert
DCT_ASSERT_FILES = rtl/rdo_clock_gate.sv rtl/rdo_register_copy.sv rtl/rdo_dct_path.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv tests/cases/dct_part_overlap_tb.sv

dct-assert-negative:
	@mkdir -p $(DCT_ASSERT)
	@line=$$(grep -n 'assert (!(part_valid && coefficient_valid && coefficient_size))' rtl/rdo_dct_path.sv | cut -d: -f1); \
	test -n "$$line" || { echo "dct-assert-negative: the assertion is missing"; exit 1; }; \
	iverilog -g2012 -gsupported-assertions -o $(DCT_ASSERT)/clean -s dct_part_overlap_tb $(DCT_ASSERT_FILES) > $(DCT_ASSERT)/compile.log 2>&1 && \
	iverilog -g2012 -gsupported-assertions -DPART_OVERLAP -o $(DCT_ASSERT)/overlap -s dct_part_overlap_tb $(DCT_ASSERT_FILES) >> $(DCT_ASSERT)/compile.log 2>&1 || \
		{ echo "dct-assert-negative: iverilog failed"; exit 1; }; \
	vvp -n $(DCT_ASSERT)/clean > $(DCT_ASSERT)/clean.out 2>&1; \
	vvp -n $(DCT_ASSERT)/overlap > $(DCT_ASSERT)/overlap.out 2>&1; \
	grep -q 'DCT_PART_OVERLAP DONE' $(DCT_ASSERT)/clean.out && grep -q 'DCT_PART_OVERLAP DONE' $(DCT_ASSERT)/overlap.out || \
		{ echo "dct-assert-negative: a run did not finish"; exit 1; }; \
	! grep -q '^ERROR' $(DCT_ASSERT)/clean.out || { echo "dct-assert-negative: the run without overlap fails"; exit 1; }; \
	grep -q "^ERROR: rtl/rdo_dct_path.sv:$$line:" $(DCT_ASSERT)/overlap.out || \
		{ echo "dct-assert-negative: the overlap was not detected"; exit 1; }; \
	echo "dct-assert-negative: overlapping parts detected at rtl/rdo_dct_path.sv:$$line, none without them"

# SCAN SHIFT
SCAN_DB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_NEGATIVE = $(BLOCK_ROOT)/build/scan_shift_negative

scan-shift:
	SCAN_DB=$(SCAN_DB) FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh

# The check must reject a netlist in which chains 2 and 5 cross.
scan-shift-negative:
	@mkdir -p $(SCAN_NEGATIVE)
	@if SCAN_DB=$(SCAN_DB) SCAN_WORK=$(SCAN_NEGATIVE) FLOW_HOME=$(FLOW_HOME) \
		SCAN_CASE=$(BLOCK_ROOT)/tests/cases/scan_crossed_chains.tcl \
		bash scripts/scan_shift.sh > $(SCAN_NEGATIVE)/run.out 2>&1; then \
		echo "scan-shift-negative: the crossed chains were not detected"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(SCAN_NEGATIVE)/run.out
	@grep -q '^FAIL trace chain 2:' $(SCAN_NEGATIVE)/run.out && grep -q '^FAIL shift chain 5:' $(SCAN_NEGATIVE)/run.out || \
		{ echo "scan-shift-negative: the check failed for another reason"; tail -20 $(SCAN_NEGATIVE)/run.out; exit 1; }
	@echo "scan-shift-negative: crossed chains detected"

# LIBERTY VIEWS
# The hand-off views come from block-views (flow/rdo_column/column.mk), one
# openroad session a corner. Each comparison reads one corner too.
VIEW_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEW_DIR ?= $(BLOCK_ROOT)/build/views
VIEW_CORNERS = slow typical fast
VIEW_LIBERTY_slow = WC
VIEW_LIBERTY_typical = TC
VIEW_LIBERTY_fast = BC
VIEW_SUFFIX_slow = ss
VIEW_SUFFIX_typical = tt
VIEW_SUFFIX_fast = ff
VIEW_SESSION = $(ORFS_LAYOUT) run CORNERS= VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR)

# The views against the block's own STA, within 5 ps, every corner in a
# session of its own. Every corner runs before the target fails.
compare-views:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(MAKE) --no-print-directory compare-view-$$corner || status=1; \
	done; \
	exit $$status

compare-view-%:
	$(VIEW_SESSION) CORNER=$(VIEW_LIBERTY_$*) VIEW_CORNER=$* VIEW_FILE=$(VIEW_DIR)/bergamot_rdo_$(VIEW_SUFFIX_$*).lib \
		RUN_SCRIPT=$(BLOCK_ROOT)/scripts/compare_views.tcl RUN_LOG_NAME_STEM=9_compare_views_$*

# The comparison must reject a slow view with an edited setup value, an
# arc of a type that it does not read and two clock-to-output arcs that a
# top merges, and a column SDC whose late cell derate is not the one that
# the views assume.
VIEW_NEGATIVE = $(BLOCK_ROOT)/build/compare_views_negative

compare-views-negative:
	@mkdir -p $(VIEW_NEGATIVE)
	$(PYTHON) tests/cases/view_edited_arc.py $(VIEW_DIR)/bergamot_rdo_ss.lib $(VIEW_NEGATIVE)/bergamot_rdo_ss.lib
	sed 's/^set_timing_derate -late 1.05 -cell_delay$$/set_timing_derate -late 1.03 -cell_delay/' constraints/rdo_column.sdc > $(VIEW_NEGATIVE)/rdo_column.sdc
	@if $(VIEW_SESSION) CORNER=WC VIEW_CORNER=slow VIEW_FILE=$(VIEW_NEGATIVE)/bergamot_rdo_ss.lib \
		VIEW_COLUMN_SDC=$(VIEW_NEGATIVE)/rdo_column.sdc \
		RUN_SCRIPT=$(BLOCK_ROOT)/scripts/compare_views.tcl RUN_LOG_NAME_STEM=9_compare_views_negative \
		> $(VIEW_NEGATIVE)/run.out 2>&1; then \
		echo "compare-views-negative: the edited arcs were not detected"; exit 1; \
	fi
	@grep -E '^FAIL (parse|setup: in_valid rise|reading: rec_valid)' $(VIEW_NEGATIVE)/run.out || true
	@grep -q '^FAIL setup: in_valid rise_constraint: view 999.00 ps' $(VIEW_NEGATIVE)/run.out && \
		grep -q "^FAIL parse: scan_en: timing type 'removal_rising' is not compared" $(VIEW_NEGATIVE)/run.out && \
		grep -q "^FAIL parse: rec_valid: two rising_edge arcs in the same mode" $(VIEW_NEGATIVE)/run.out && \
		grep -q "^FAIL reading: rec_valid cell_rise max: OpenSTA" $(VIEW_NEGATIVE)/run.out && \
		grep -q "^FAIL parse: rdo_column.sdc does not derate every cell late by 1.05" $(VIEW_NEGATIVE)/run.out || \
		{ echo "compare-views-negative: the check failed for another reason"; tail -20 $(VIEW_NEGATIVE)/run.out; exit 1; }
	@echo "compare-views-negative: edited value, unread arc, merged arcs and column derate detected"

# SIGN-OFF
# Every level from the sources to GDS, the ECO included, then the sign-off
# command on both levels and the project's own scripts. It takes hours.
signoff:
	bash scripts/signoff.sh

# CI
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
