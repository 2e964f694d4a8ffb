# ============================================================================
# ir_skew.mk : baseline of the top's static drop and boundary skew
# ============================================================================
# Both judge the layouts of LAYOUT_BUILD and write to its checks folder. The
# drop is read from the top's sign-off run, BASELINE_SIGNOFF, and the skew
# check reads the flat timing figures of the same layouts without making
# them, so flat-timing runs first.
BASELINE         := $(CHECKS)/baseline
BASELINE_SIGNOFF ?= $(TOP_SIGNOFF)
BASELINE_CLOCKS  := $(BASELINE)/clocks
BASELINE_TEST    := $(BASELINE)/test
BASELINE_CORNERS := SS FF

# The clock stage's delay cell at a slice pin, and the cells it is weighed
# against
SLICE_STEP_CELL := $(shell awk '$$1 == "set" && $$2 == "slice_delay_cell" {print $$3}' flow/tpe_top/config.tcl)
STEP_CELLS      := $(SLICE_STEP_CELL) BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R \
                   BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R

IR_INPUTS = --ir $(1)/ir --power $(BASELINE_SIGNOFF)/power --def $(TOP_DEF) --lef-dir $(LEF_DIR) \
            --lef-dir $(SLICE_VIEW_DIR) --limits signoff/tpe_top.limits.toml \
            --run '$(RUN_NAME)' --commit $(RUN_COMMIT)

SKEW_INPUTS = --flat $(FLAT) --slice-views $(SLICE_VIEW_DIR) --wire-rc $(WIRE_RC) \
              --step-cell $(SLICE_STEP_CELL) --run '$(RUN_NAME)' --commit $(RUN_COMMIT)

.PHONY: baseline baseline-ir baseline-skew baseline-test

baseline: baseline-ir baseline-skew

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

# ----------------------------------------------------------------------------
# Boundary skew
# ----------------------------------------------------------------------------
# One corner a session. The slice's session times its port registers once
# for each slice, behind the early and late clock slews that the top's session
# of the same corner finds at that slice's pin.
$(BASELINE_CLOCKS)/clocks_tpe_top_%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	CLOCK_LEVEL=tpe_top CLOCK_CORNER=$* CLOCK_DEF=$(TOP_DEF) CLOCK_SPEF=$(TOP_SPEF) \
	    SLICE_VIEWS=$(SLICE_VIEW_DIR) CLOCK_STEP_CELLS='$(STEP_CELLS)' CLOCK_OUT=$@.part \
	    openroad -no_splash -threads 1 -exit scripts/boundary_clocks.tcl > $(@D)/tpe_top_$*.log 2>&1 \
	    || { tail -n 5 $(@D)/tpe_top_$*.log; exit 1; }
	mv $@.part $@

$(BASELINE_CLOCKS)/clocks_tpe_slice_%.txt: $(BASELINE_CLOCKS)/clocks_tpe_top_%.txt
	rm -f $@
	CLOCK_LEVEL=tpe_slice CLOCK_CORNER=$* CLOCK_DEF=$(SLICE_DEF) CLOCK_SPEF=$(SLICE_SPEF) \
	    CLOCK_TOP_SESSION=$< CLOCK_OUT=$@.part \
	    openroad -no_splash -threads 1 -exit scripts/boundary_clocks.tcl > $(@D)/tpe_slice_$*.log 2>&1 \
	    || { tail -n 5 $(@D)/tpe_slice_$*.log; exit 1; }
	mv $@.part $@

BASELINE_SESSIONS := $(foreach corner,$(BASELINE_CORNERS),$(BASELINE_CLOCKS)/clocks_tpe_top_$(corner).txt \
                       $(BASELINE_CLOCKS)/clocks_tpe_slice_$(corner).txt)

baseline-skew: $(BASELINE_SESSIONS)
	$(call begin_log,$(BASELINE)/skew.log,'layout: $(SLICE_DEF)' 'layout: $(TOP_DEF)' 'flat: $(FLAT)')
	python3 scripts/boundary_skew.py --clocks $(BASELINE_CLOCKS) $(SKEW_INPUTS) --out $(BASELINE) \
	    | tee -a $(BASELINE)/skew.log

# ----------------------------------------------------------------------------
# Own test
# ----------------------------------------------------------------------------
# A voltage file with one unreadable line and a top session without its end
# line must each fail, with the reader's message, and so must flat figures
# with u_slice2's SS pair skew 5 ps over the recorded one, with its miss.
baseline-test: baseline-ir baseline-skew
	rm -rf $(BASELINE_TEST)
	mkdir -p $(BASELINE_TEST)/ir $(BASELINE_TEST)/clocks
	cp $(BASELINE_SIGNOFF)/ir/VDD.log $(BASELINE_SIGNOFF)/ir/VDD.tcl $(BASELINE_TEST)/ir/
	sed '5s/,[^,]*$$/,unknown/' $(BASELINE_SIGNOFF)/ir/VDD.voltage.csv > $(BASELINE_TEST)/ir/VDD.voltage.csv
	if python3 scripts/ir_drop.py $(call IR_INPUTS,$(BASELINE_TEST)) --out $(BASELINE_TEST)/ir_out \
	    > $(BASELINE_TEST)/ir.log 2>&1; then echo "ir_drop.py read a broken voltage file"; exit 1; fi
	grep -m 1 'line 5 cannot be read' $(BASELINE_TEST)/ir.log | tee $(BASELINE_TEST)/judge.txt
	cp $(BASELINE_SESSIONS) $(BASELINE_TEST)/clocks/
	sed -i '/^end$$/d' $(BASELINE_TEST)/clocks/clocks_tpe_top_FF.txt
	if python3 scripts/boundary_skew.py --clocks $(BASELINE_TEST)/clocks $(SKEW_INPUTS) \
	    --out $(BASELINE_TEST)/skew_out > $(BASELINE_TEST)/skew.log 2>&1; then \
	  echo "boundary_skew.py read a session without its end line"; exit 1; fi
	grep -m 1 'has no end line' $(BASELINE_TEST)/skew.log | tee -a $(BASELINE_TEST)/judge.txt
	mkdir -p $(BASELINE_TEST)/flat/func_SS $(BASELINE_TEST)/flat/func_FF
	cp $(FLAT)/func_FF/figures.txt $(BASELINE_TEST)/flat/func_FF/
	awk '$$1 == "skew.u_slice2.pair_ps" {$$2 += 5} {print}' $(FLAT)/func_SS/figures.txt \
	    > $(BASELINE_TEST)/flat/func_SS/figures.txt
	if python3 scripts/boundary_skew.py --clocks $(BASELINE_CLOCKS) $(SKEW_INPUTS:$(FLAT)=$(BASELINE_TEST)/flat) \
	    --out $(BASELINE_TEST)/flat_out > $(BASELINE_TEST)/flat.log 2>&1; then \
	  echo "boundary_skew.py agreed with a flat pair skew 5 ps off"; exit 1; fi
	grep -m 1 'miss: SS u_slice2' $(BASELINE_TEST)/flat.log | tee -a $(BASELINE_TEST)/judge.txt
