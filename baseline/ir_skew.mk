# ============================================================================
# ir_skew.mk : baseline of the top's static drop and boundary skew
# ============================================================================
# The drop is read from the top's sign-off run, BASELINE_SIGNOFF, for the
# layouts of LAYOUT_BUILD, and written to its checks folder.
BASELINE         := $(CHECKS)/baseline
BASELINE_SIGNOFF ?= $(TOP_SIGNOFF)

IR_INPUTS = --ir $(1)/ir --power $(BASELINE_SIGNOFF)/power --def $(TOP_DEF) --lef-dir $(LEF_DIR) \
            --lef-dir $(SLICE_VIEW_DIR) --limits signoff/tpe_top.limits.toml \
            --run '$(RUN_NAME)' --commit $(RUN_COMMIT)

.PHONY: baseline baseline-ir

baseline: baseline-ir

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
$(BASELINE)/ir_points.txt: FORCE
	$(call begin_log,$(BASELINE)/ir.log,'layout: $(TOP_DEF)' 'signoff: $(BASELINE_SIGNOFF)')
	python3 scripts/ir_drop.py $(call IR_INPUTS,$(BASELINE_SIGNOFF)) --out $(BASELINE) | tee -a $(BASELINE)/ir.log

# The picture must stay small enough to commit beside a run record
$(BASELINE)/ir_map.png: $(BASELINE)/ir_points.txt scripts/ir_map.py
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/ir_map.py -rd map_file=$(BASELINE)/ir_map.txt \
	    -rd picture_file=$@ -rd title='tpe_top VDD drop' > $(BASELINE)/ir_map.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 102400 || { echo "$@ is over 100 KB"; exit 1; }

baseline-ir: $(BASELINE)/ir_map.png
