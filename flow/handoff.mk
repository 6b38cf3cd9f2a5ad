# HAND-OFF SET
# Another database takes HANDOFF_RESULTS and a sign-off run of the block on
# it in HANDOFF_SIGNOFF, since the SPEF and SDC come from that run.
HANDOFF_RESULTS ?= $(FINAL_RESULTS)
HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DIR ?= $(BLOCK_ROOT)/build/handoff/bergamot_rdo
HANDOFF_SIGNOFF ?= $(BLOCK_ROOT)/build/signoff/bergamot_rdo
HANDOFF_COLUMN_SIGNOFF ?= $(BLOCK_ROOT)/build/signoff/rdo_column

# The views of each database go to a folder of their own, and the flow's
# sessions log under build/handoff_flow, so that build/views and the
# block's own logs stay as they are.
HANDOFF_VIEWS = $(BLOCK_ROOT)/build/handoff_views/$(notdir $(HANDOFF_RESULTS))
HANDOFF_WORK = $(BLOCK_ROOT)/build/handoff_flow
HANDOFF_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	HANDOFF_RESULTS=$(HANDOFF_RESULTS) BLOCK_WORK=$(HANDOFF_WORK)

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_VIEW_CORNER_ss = slow
HANDOFF_VIEW_CORNER_tt = typical
HANDOFF_VIEW_CORNER_ff = fast
uppercase = $(shell echo $(1) | tr a-z A-Z)

# Each file of the set as NAME=SOURCE. The script names the view of each
# file from its name.
HANDOFF_FILES = \
	bergamot_rdo.gds=$(HANDOFF_RESULTS)/6_final.gds \
	bergamot_rdo.lef=$(HANDOFF_VIEWS)/bergamot_rdo.lef \
	$(foreach corner,$(HANDOFF_CORNERS),bergamot_rdo_$(corner).lib=$(HANDOFF_VIEWS)/bergamot_rdo_$(corner).lib) \
	bergamot_rdo.v=$(HANDOFF_RESULTS)/6_final.v \
	$(foreach corner,$(HANDOFF_CORNERS),bergamot_rdo_$(corner).spef=$(HANDOFF_SIGNOFF)/parasitics/$(call uppercase,$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		bergamot_rdo_$(mode)_$(corner).sdc=$(HANDOFF_SIGNOFF)/timing/$(mode)/$(call uppercase,$(corner))/effective.sdc))

HANDOFF_MANIFEST = $(PYTHON) $(BLOCK_ROOT)/scripts/handoff_manifest.py \
	--root $(BLOCK_ROOT) --database $(HANDOFF_DB) --signoff $(HANDOFF_SIGNOFF) \
	--column-signoff $(HANDOFF_COLUMN_SIGNOFF)

.PHONY: handoff handoff-check handoff-check-negative

# VIEWS OF THE DATABASE
# block-views (flow/rdo_column/column.mk), one session a corner. The slow
# session also writes the abstract. The views follow a record of the
# database's and the view scripts' contents rather than their dates. The
# database has a rule of its own in flow/block.mk, and in a fresh checkout
# every script is newer than it, so a date would start the ECO rounds again.
HANDOFF_VIEW_INPUTS = $(HANDOFF_DB) $(BLOCK_ROOT)/flow/rdo_column/views.tcl \
	$(BLOCK_ROOT)/scripts/view_sta.tcl $(BLOCK_ROOT)/constraints/bergamot_rdo.sdc

$(HANDOFF_VIEWS)/inputs.sha256: FORCE
	@test -f $(HANDOFF_DB) || { echo "handoff: missing $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(HANDOFF_VIEWS)
	@sha256sum $(HANDOFF_VIEW_INPUTS) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_VIEWS)/bergamot_rdo_%.lib: $(HANDOFF_VIEWS)/inputs.sha256
	@test -n "$(HANDOFF_VIEW_CORNER_$*)" || { echo "handoff: no corner for $@"; exit 1; }
	rm -f $@ $(if $(filter ss,$*),$(HANDOFF_VIEWS)/bergamot_rdo.lef)
	$(HANDOFF_SUBMAKE) block-view-$(HANDOFF_VIEW_CORNER_$*) \
		BLOCK_VIEW_RESULTS=$(HANDOFF_RESULTS) BLOCK_VIEW_STAGE=6_final.odb VIEWS_DIR=$(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF_VIEWS)
	@test -s $@ || { echo "handoff: block-view-$(HANDOFF_VIEW_CORNER_$*) wrote no $(notdir $@)"; exit 1; }

$(HANDOFF_VIEWS)/bergamot_rdo.lef: $(HANDOFF_VIEWS)/bergamot_rdo_ss.lib
	@test -s $@ || { echo "handoff: block-view-slow wrote no $(notdir $@)"; exit 1; }

FORCE:

# THE SET
# The script checks the block's sign-off run against the database and the
# committed SDC before it replaces an earlier set, and writes the MANIFEST
# last.
handoff: $(addprefix $(HANDOFF_VIEWS)/,bergamot_rdo.lef $(foreach corner,$(HANDOFF_CORNERS),bergamot_rdo_$(corner).lib))
	$(HANDOFF_MANIFEST) write $(HANDOFF_DIR) $(HANDOFF_FILES)

# CHECKS ON THE SET
# The files against the MANIFEST, their sources and both sign-off runs,
# the twin rule on the abstract, the netlist, SPEF and SDC of each mode and
# corner timed in sta against sign-off's slack, and the Liberty views
# against the block's own STA (compare-views, one session a corner). Every
# part runs before the target fails. A comparison that fails only on items
# listed in signoff/pending as compare_views.ITEM leaves the set open, as
# in CI.
HANDOFF_CHECKS = $(BLOCK_ROOT)/build/handoff_check

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=""; open=""; \
	$(HANDOFF_MANIFEST) check $(HANDOFF_DIR) $(HANDOFF_FILES) > $(HANDOFF_CHECKS)/files.out 2>&1 && \
		grep -q '^handoff_manifest: PASS' $(HANDOFF_CHECKS)/files.out || failed="$$failed files"; \
	grep -E '^FAIL |^PASS (signoff|constraints|netlist|gds|column): |^handoff_manifest: ' $(HANDOFF_CHECKS)/files.out || \
		echo "FAIL files: no verdict"; \
	\
	$(HANDOFF_SUBMAKE) check-twins VIEWS_DIR=$(HANDOFF_DIR) > $(HANDOFF_CHECKS)/twins.out 2>&1 && \
		grep -q '^PASS twins: ' $(HANDOFF_CHECKS)/twins.out || failed="$$failed check-twins"; \
	grep -E '^(PASS|FAIL) ' $(HANDOFF_CHECKS)/twins.out || echo "FAIL twins: no verdict"; \
	\
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_CHECKS)/timing_$${mode}_$$corner.out; \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			sta -no_splash -exit $(BLOCK_ROOT)/scripts/handoff_timing.tcl > $$log 2>&1 && \
			test $$(grep -c '^PASS timing: ' $$log) -eq 2 || failed="$$failed timing-$$mode-$$corner"; \
		grep -E '^(PASS|FAIL) timing: ' $$log || echo "FAIL timing: $$mode $$corner printed no verdict"; \
	done; done; \
	\
	if $(HANDOFF_SUBMAKE) compare-views VIEW_DIR=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) > $(HANDOFF_CHECKS)/views.out 2>&1; then \
		verdict=passed; \
	else \
		items=$$(grep -oE '^FAIL [a-z_]+:' $(HANDOFF_CHECKS)/views.out | sed -E 's/^FAIL ([a-z_]+):/\1/' | sort -u); \
		verdict=open; [ -n "$$items" ] || verdict=failed; \
		for item in $$items; do grep -qE "^compare_views\.$$item " $(BLOCK_ROOT)/signoff/pending || verdict=failed; done; \
	fi; \
	grep -E '^(PASS|FAIL) [a-z_]+: |^compare_views: ' $(HANDOFF_CHECKS)/views.out | grep -vE ': view [-0-9.]+ ps, block |: [0-9]+ more$$'; \
	for corner in slow typical fast; do \
		grep -qE "^compare_views: .* at $$corner$$" $(HANDOFF_CHECKS)/views.out || { echo "FAIL views: no verdict at $$corner"; verdict=failed; }; \
	done; \
	case $$verdict in \
		failed) failed="$$failed compare-views" ;; \
		open) for item in $$items; do open="$$open compare_views.$$item"; done ;; \
	esac; \
	\
	if [ -n "$$failed" ]; then echo "handoff-check failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "handoff-check open, listed in signoff/pending:$$open"; exit 0; fi; \
	echo "handoff-check: every file of the set holds"

# The check must reject a set whose netlist was cut short, with its MANIFEST
# row rewritten to match, and whose slow SPEF is missing. The case links
# the other files of the set rather than copying them, and is removed once
# the check has rejected it.
HANDOFF_NEGATIVE = $(BLOCK_ROOT)/build/handoff_negative

handoff-check-negative:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "handoff-check-negative: no hand-off set in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_NEGATIVE)
	@bash $(BLOCK_ROOT)/tests/cases/handoff_tampered.sh $(HANDOFF_DIR) $(HANDOFF_NEGATIVE)/bergamot_rdo
	@if $(HANDOFF_MANIFEST) check $(HANDOFF_NEGATIVE)/bergamot_rdo $(HANDOFF_FILES) > $(HANDOFF_NEGATIVE)/run.out 2>&1; then \
		echo "handoff-check-negative: the cut netlist and the missing SPEF were not detected"; exit 1; \
	fi
	@grep -E '^FAIL ' $(HANDOFF_NEGATIVE)/run.out || true
	@grep -q '^FAIL netlist: bergamot_rdo.v differs from the proved ' $(HANDOFF_NEGATIVE)/run.out && \
		grep -q '^FAIL files: bergamot_rdo.v differs from ' $(HANDOFF_NEGATIVE)/run.out && \
		grep -q '^FAIL files: bergamot_rdo_ss.spef: missing$$' $(HANDOFF_NEGATIVE)/run.out || \
		{ echo "handoff-check-negative: the check failed for another reason"; tail -20 $(HANDOFF_NEGATIVE)/run.out; exit 1; }
	@rm -rf $(HANDOFF_NEGATIVE)/bergamot_rdo
	@echo "handoff-check-negative: cut netlist and missing SPEF detected"
