include flow/block.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
BLOCK_PLACED = $(BLOCK_RESULTS)/$(CI_STAGE).odb
COLUMN_WORK = $(BLOCK_ROOT)/build/column

.PHONY: ci bench bench-ci mutants early-ci column-synth fourstate fourstate-negative \
	scan-shift scan-shift-negative views compare-views compare-views-negative signoff clean

# BENCHES IN SIGN-OFF
bench:
	$(SIGNOFF) run signoff/bergamot_rdo.toml --only lock,design,bench --out build/signoff/bench-bergamot_rdo
	$(SIGNOFF) run signoff/rdo_column.toml --only lock,design,bench --out build/signoff/bench-rdo_column

bench-ci:
	$(SIGNOFF) run signoff/bergamot_rdo.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci-bergamot_rdo
	$(SIGNOFF) run signoff/rdo_column.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci-rdo_column

# COLUMN NETLIST
# The copies stay black boxes: the column's own logic is only its wiring.
column-synth:
	mkdir -p $(COLUMN_WORK)
	COLUMN_RTL_FILES="$(BLOCK_RTL_FILES) $(BLOCK_ROOT)/rtl/rdo_column.sv" COLUMN_WORK=$(COLUMN_WORK) \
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

# SCAN SHIFT
SCAN_DB ?= $(BLOCK_RESULTS)/6_final.odb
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

# CI
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
