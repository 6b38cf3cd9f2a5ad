include flow/block.mk
include flow/rdo_column/column.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
BLOCK_PLACED = $(BLOCK_RESULTS)/$(CI_STAGE).odb
COLUMN_WORK = $(BLOCK_ROOT)/build/column

.PHONY: ci bench bench-ci mutants early-ci column-synth fourstate signoff clean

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
# Icarus skips the concurrent assertions, which the Verilator benches check.
FOURSTATE_WORK = $(BLOCK_ROOT)/build/fourstate
FOURSTATE_MODELS = $(addprefix $(BLOCK_ROOT)/tb/models/,ICGx1_ASAP7_75t_L.sv fakeram_256x64.sv fakeram7_256x32.sv)

fourstate:
	mkdir -p $(FOURSTATE_WORK)
	iverilog -g2012 -gsupported-assertions -o $(FOURSTATE_WORK)/sim $(FOURSTATE_MODELS) $(BLOCK_RTL_FILES) $(BLOCK_ROOT)/tb/fourstate_tb.sv
	vvp -n $(FOURSTATE_WORK)/sim > $(FOURSTATE_WORK)/sim.log
	grep FOURSTATE $(FOURSTATE_WORK)/sim.log
	grep -q '^FOURSTATE PASS' $(FOURSTATE_WORK)/sim.log

# CI
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
