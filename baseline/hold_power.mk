# ============================================================================
# hold_power.mk : baseline tables of hold cells and power by group
# ============================================================================
# The tables judge the layouts and sign-off runs of LAYOUT_BUILD, as the
# project checks do, and go to their own folder beside those checks.
BASELINE := $(CHECKS)/baseline

.PHONY: baseline hold-baseline hold-cells-top hold-cells-top-test hold-cells-slice-baseline \
        power-groups power-groups-test

baseline: hold-baseline power-groups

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

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# From each level's sign-off power run of the grade: its instance table,
# clock and register groups and netlist. The slice's limits give the SRAMs' fixed
# power, and the top takes each slice at the slice run's total.
POWER_LIMITS := signoff/tpe_slice$(GRADE).limits.toml

# $(call power_groups,LEVEL,SIGNOFF,OUT[,OPTIONS])
define power_groups
	mkdir -p $(3)
	python3 scripts/power_groups.py --level $(1) --signoff $(2) --limits $(POWER_LIMITS) \
	    --slice-signoff $(SLICE_SIGNOFF) --run '$(RUN_NAME)' --commit $(RUN_COMMIT) \
	    --text $(3)/power_$(1)$(GRADE).txt --rst $(3)/power_$(1)$(GRADE).rst $(4) 2>&1 | tee $(3)/power_$(1)$(GRADE).log
endef

power-groups:
	$(call power_groups,tpe_slice,$(SLICE_SIGNOFF),$(BASELINE))
	$(call power_groups,tpe_top,$(TOP_SIGNOFF),$(BASELINE))

# The groups' own test: the top's table without its most powerful cell of
# its own must no longer add up to the report's total, and the run must fail
# with that message.
POWER_TEST := $(BASELINE)/power_test

power-groups-test:
	mkdir -p $(POWER_TEST)
	awk -F'\t' 'NR > 1 && $$2 !~ /^(fakeram|tpe_slice)/ && $$6 > most {most = $$6; line = NR} \
	    END {print line}' $(TOP_SIGNOFF)/power/instances.tsv > $(POWER_TEST)/dropped_line
	awk -v dropped=$$(cat $(POWER_TEST)/dropped_line) 'NR != dropped' \
	    $(TOP_SIGNOFF)/power/instances.tsv > $(POWER_TEST)/instances.tsv
	$(call power_groups,tpe_top,$(TOP_SIGNOFF),$(POWER_TEST),--instances $(POWER_TEST)/instances.tsv) \
	    > /dev/null && echo 0 > $(POWER_TEST)/status || echo $$? > $(POWER_TEST)/status
	status=$$(cat $(POWER_TEST)/status); \
	message=$$(grep -m 1 -o 'groups and parts apart add up to [0-9.]* mW' $(POWER_TEST)/power_tpe_top$(GRADE).log || true); \
	printf '%s\n' 'signoff: $(TOP_SIGNOFF)' "dropped line $$(cat $(POWER_TEST)/dropped_line)" \
	    "status $$status" "message $${message:-none}" | tee $(POWER_TEST)/judge.txt; \
	test "$$status" != 0 && test -n "$$message"
