# ============================================================================
# hold_power.mk : baseline tables of hold cells and power by group
# ============================================================================
# The tables judge the layouts and sign-off runs of LAYOUT_BUILD, as the
# project checks do, and go to their own folder beside those checks.
BASELINE := $(CHECKS)/baseline

.PHONY: baseline hold-baseline hold-cells-top hold-cells-top-test hold-cells-slice-baseline

baseline: hold-baseline

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# The top counts every delay cell as a hold cell, as its stage summary does.
# Its cells are dated by the netlists of the start's stages.
HOLD_TOP         := $(BASELINE)/hold_top
HOLD_TOP_PATTERN ?= hold[0-9]*
HOLD_TOP_MASTERS ?= HB*
HOLD_TOP_CLASSES ?=

HOLD_TOP_SETTINGS = HOLD_LEVEL=tpe_top HOLD_DB=$(TOP_DB) HOLD_STAGES=$(START_BUILD)/tpe_top \
                    SLICE_VIEWS=$(SLICE_VIEW_DIR) HOLD_DIR=$(HOLD_TOP) HOLD_PATTERN='$(HOLD_TOP_PATTERN)' \
                    HOLD_MASTERS='$(HOLD_TOP_MASTERS)' HOLD_CLASSES='$(HOLD_TOP_CLASSES)' HOLD_THREADS=$(THREADS)

# $(call hold_summary,LEVEL,FOLDER)
define hold_summary
	python3 scripts/hold_summary.py --level $(1) --hold $(2) --run '$(RUN_NAME)' --commit $(RUN_COMMIT) \
	    --text $(BASELINE)/hold_$(1).txt --rst $(BASELINE)/hold_$(1).rst
endef

hold-cells-top:
	$(call layout,scripts/hold_cells.tcl,$(HOLD_TOP)/hold_cells.log,$(HOLD_TOP_SETTINGS))
	$(call hold_summary,tpe_top,$(HOLD_TOP))

# The slice's own table, written here for the baseline
HOLD_SLICE_BASELINE := $(BASELINE)/hold_slice

hold-cells-slice-baseline:
	$(call layout,scripts/hold_cells.tcl,$(HOLD_SLICE_BASELINE)/hold_cells.log,$(HOLD_SETTINGS) \
	    HOLD_DIR=$(HOLD_SLICE_BASELINE))
	$(call hold_summary,tpe_slice,$(HOLD_SLICE_BASELINE))

hold-baseline: hold-cells-slice-baseline hold-cells-top

# The top table's own test: with slice_to_flop left out of its classes, the
# totals must miss that class's cells, and the run must fail with that message.
HOLD_TOP_TEST         := $(HOLD_TOP)/test
HOLD_TOP_TEST_CLASSES := scan_shift flop_to_flop input_to_flop flop_to_slice input_to_slice \
                         slice_to_output to_output repair_buffer other

hold-cells-top-test:
	mkdir -p $(HOLD_TOP_TEST)
	$(MAKE) --no-print-directory hold-cells-top HOLD_TOP=$(HOLD_TOP_TEST) HOLD_TOP_CLASSES='$(HOLD_TOP_TEST_CLASSES)' \
	    BASELINE=$(HOLD_TOP_TEST) > $(HOLD_TOP_TEST)/make.log 2>&1 \
	    && echo 0 > $(HOLD_TOP_TEST)/status || echo $$? > $(HOLD_TOP_TEST)/status
	status=$$(cat $(HOLD_TOP_TEST)/status); \
	message=$$(grep -m 1 -o 'hold cell classes: classes hold [0-9]* cells, the chains [0-9]*' \
	           $(HOLD_TOP_TEST)/make.log || true); \
	printf '%s\n' 'database: $(TOP_DB)' "status $$status" "message $${message:-none}" \
	    | tee $(HOLD_TOP_TEST)/judge.txt; \
	test "$$status" != 0 && test -n "$$message"
