# ============================================================================
# eco1.mk : release 1.1, taken by ECO on the routed release 1.0
# ============================================================================
# Release 1.0's sources and scripts stay as they are. Release 1.1 is a copy
# of the sources with the patches of eco/ applied, and every file of it lives
# under $(ECO1), so that nothing of 1.1 is read by 1.0's stages.

ECO1         := $(BUILD)/eco1
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_COPIED  := rtl tb model tests
ECO1_SOURCES  = $(shell find $(ECO1_COPIED) -type f ! -name '*.pyc' | sort)

.PHONY: eco1-source

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The 1.1 model passes its unit tests before its generator writes the 1.1
# case files, which stand beside those of 1.0 in the copy under names of
# their own (r11_*).
$(ECO1)/source.sha: FORCE
	$(call hash_inputs,,$(ECO1_PATCHES) $(ECO1_SOURCES))

$(ECO1)/applied: $(ECO1)/source.sha
	rm -rf $(addprefix $(ECO1)/,$(ECO1_COPIED))
	cp -r $(ECO1_COPIED) $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(ECO1) && diff -ru $(addprefix $(CURDIR)/,rtl) rtl > rtl.diff || test $$? -eq 1
	cd $(ECO1)/model && python3 -m unittest -q test_tpe_ref 2> ../model_tests.log || { cat ../model_tests.log; exit 1; }
	python3 $(ECO1)/model/gen_cases.py > $(ECO1)/cases.log
	touch $@

eco1-source: $(ECO1)/applied

# ----------------------------------------------------------------------------
# Synthesis of 1.1, with the settings of 1.0
# ----------------------------------------------------------------------------
ECO1_SLICE_FILES := $(call design_files,tpe_slice_eco1)
ECO1_SLICE_SYNTH := $(ECO1)/tpe_slice/synth

$(ECO1_SLICE_SYNTH)/inputs.sha: $(ECO1)/applied FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(ECO1_SLICE_FILES) $(SLICE_SDC) tools/synth.tcl tools/units.awk)

$(ECO1_SLICE_SYNTH)/tpe_slice.v: $(ECO1_SLICE_SYNTH)/inputs.sha
	rm -rf $(ECO1_SLICE_SYNTH)/stages
	$(call synthesize,tpe_slice,$(ECO1_SLICE_SYNTH),$(ECO1_SLICE_FILES),constraints/tpe_slice.func.sdc,,)

# The top is synthesized against the slow view of the changed slice
ECO1_TOP_FILES  := $(call design_files,tpe_top_eco1)
ECO1_TOP_SYNTH  := $(ECO1)/tpe_top/synth
ECO1_SLICE_VIEWS := $(ECO1)/tpe_slice/views

$(ECO1_TOP_SYNTH)/inputs.sha: $(ECO1)/applied $(ECO1_SLICE_VIEWS)/tpe_slice_SS.lib FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(ECO1_TOP_FILES) $(TOP_SDC) $(ECO1_SLICE_VIEWS)/tpe_slice_SS.lib tools/synth.tcl tools/units.awk)

$(ECO1_TOP_SYNTH)/tpe_top.v: $(ECO1_TOP_SYNTH)/inputs.sha
	rm -rf $(ECO1_TOP_SYNTH)/stages
	$(call synthesize,tpe_top,$(ECO1_TOP_SYNTH),$(ECO1_TOP_FILES),constraints/tpe_top.func.sdc,tpe_slice,$(ECO1_SLICE_VIEWS)/tpe_slice_SS.lib)

# ----------------------------------------------------------------------------
# Patch plans
# ----------------------------------------------------------------------------
# Each level's routed 1.0 netlist is compared with the 1.1 netlist in the
# functional mode. The 1.0 files are read, never rebuilt, from here on:
# they are hashed, not named as prerequisites.
ECO1_SLICE     := $(ECO1)/tpe_slice
ECO1_TOP       := $(ECO1)/tpe_top
ECO1_HOLD      := scan_en=0 test_mode=0
ECO1_PATCH_LIBS = $(CELL_LIBS_SS) $(SRAM_LIBS)

# $(call eco_patch,LEVEL,ROUTED_NETLIST,NEW_NETLIST,EXTRA_LIBS)
define eco_patch
$(ECO1)/$(1)/patch/inputs.sha: $(3) FORCE
	$$(call hash_inputs,$$(ECO1_PATCH_LIBS) $(4) $$(ECO1_HOLD),$(2) $(3) $(4) scripts/eco_patch.py)

$(ECO1)/$(1)/patch/patch.tcl: $(ECO1)/$(1)/patch/inputs.sha
	python3 scripts/eco_patch.py --routed $(2) --new $(3) --liberty $$(ECO1_PATCH_LIBS) $(4) \
	    --hold $$(ECO1_HOLD) --ignore 'scan_out*' --plan $$(@D)/plan.json --tcl $$@ | tee $$(@D)/patch.log
endef

$(eval $(call eco_patch,tpe_slice,$(SLICE_STAGES)/final/tpe_slice.v,$(ECO1_SLICE_SYNTH)/tpe_slice.v,))
$(eval $(call eco_patch,tpe_top,$(TOP_STAGES)/final/tpe_top.v,$(ECO1_TOP_SYNTH)/tpe_top.v,$(ECO1_SLICE_VIEWS)/tpe_slice_SS.lib))

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# Each starts from the 1.0 final database of its level and writes the 1.1
# final stage, then the comparison of the two DEFs.
# $(call eco_stage,LEVEL,START_DIR,INPUTS,ENVIRONMENT)
define eco_stage
$(ECO1)/$(1)/final/inputs.sha: $(ECO1)/$(1)/patch/patch.tcl $(3) FORCE
	$$(call hash_inputs,$$(LAYOUT_SETTINGS),$(ECO1)/$(1)/patch/patch.tcl $(2)/final/$(1).odb $(2)/final/$(1).def $(3) \
	    $$(wildcard constraints/$(1).*sdc flow/common/*.tcl) flow/$(1)/config.tcl flow/$(1)/eco.tcl)

$(ECO1)/$(1)/final/$(1).def: $(ECO1)/$(1)/final/inputs.sha
	test -s $(2)/final/$(1).odb
	$$(call layout,flow/$(1)/eco.tcl,$$(@D)/eco.log,$(4) ECO_START_DIR=$(2) ECO_PATCH=$(ECO1)/$(1)/patch/patch.tcl)
	python3 scripts/eco_compare.py --start $(2)/final/$(1).def --result $$@ --plan $(ECO1)/$(1)/patch/plan.json \
	    --touched $$(@D)/touched_nets.txt --out $$(@D)/compare.json | tee $$(@D)/compare.log
endef

$(eval $(call eco_stage,tpe_slice,$(SLICE_STAGES),flow/tpe_slice/corners.tcl,SLICE_BUILD_DIR=$(ECO1_SLICE)))
$(eval $(call eco_stage,tpe_top,$(TOP_STAGES),flow/tpe_top/stages.tcl $(ECO1_SLICE_VIEWS)/tpe_slice.lef \
    $(foreach corner,SS FF,$(ECO1_SLICE_VIEWS)/tpe_slice_$(corner).lib),TOP_BUILD_DIR=$(ECO1_TOP) SLICE_VIEWS=$(ECO1_SLICE_VIEWS)))

ECO1_SLICE_FINAL := $(ECO1_SLICE)/final/tpe_slice.def
ECO1_TOP_FINAL   := $(ECO1_TOP)/final/tpe_top.def
ECO1_SLICE_GDS   := $(ECO1_SLICE)/final/tpe_slice.gds
ECO1_TOP_GDS     := $(ECO1_TOP)/final/tpe_top.gds
ECO1_TOP_VIEWS   := $(ECO1_TOP)/views

# ----------------------------------------------------------------------------
# Views and GDS of 1.1
# ----------------------------------------------------------------------------
# The 1.0 view scripts, pointed at the 1.1 build folders
$(ECO1_SLICE_VIEWS)/inputs.sha: $(ECO1_SLICE_FINAL) FORCE
	$(call hash_inputs,$(LAYOUT_SETTINGS),$(ECO1_SLICE_FINAL) $(SLICE_SDC) $(wildcard flow/common/*.tcl) flow/tpe_slice/config.tcl flow/tpe_slice/views.tcl)

$(ECO1_SLICE_VIEWS)/tpe_slice_%.lib: $(ECO1_SLICE_VIEWS)/inputs.sha
	$(call layout,flow/tpe_slice/views.tcl,$(ECO1_SLICE_VIEWS)/views_$*.log,VIEW_CORNER=$* SLICE_BUILD_DIR=$(ECO1_SLICE))

$(ECO1_SLICE_VIEWS)/tpe_slice.lef: $(ECO1_SLICE_VIEWS)/tpe_slice_SS.lib

$(ECO1_TOP_VIEWS)/inputs.sha: $(ECO1_TOP_FINAL) FORCE
	$(call hash_inputs,$(LAYOUT_SETTINGS),$(ECO1_TOP_FINAL) $(TOP_SDC) $(wildcard flow/common/*.tcl) flow/tpe_top/config.tcl flow/tpe_top/stages.tcl flow/tpe_top/views.tcl)

$(ECO1_TOP_VIEWS)/tpe_top_%.lib: $(ECO1_TOP_VIEWS)/inputs.sha
	$(call layout,flow/tpe_top/views.tcl,$(ECO1_TOP_VIEWS)/views_$*.log,VIEW_CORNER=$* TOP_BUILD_DIR=$(ECO1_TOP) SLICE_VIEWS=$(ECO1_SLICE_VIEWS))

$(ECO1_TOP_VIEWS)/tpe_top.lef $(ECO1_TOP_VIEWS)/tpe_top.v $(ECO1_TOP_VIEWS)/tpe_top.sdc: $(ECO1_TOP_VIEWS)/tpe_top_SS.lib

$(ECO1_SLICE)/final/gds.sha: $(ECO1_SLICE_FINAL) FORCE
	$(call hash_inputs,$(KIT_LEFS),$(ECO1_SLICE_FINAL) flow/common/gds.py)

$(ECO1_SLICE_GDS): $(ECO1_SLICE)/final/gds.sha
	klayout -zz -r flow/common/gds.py -rd design=tpe_slice -rd def_file=$(ECO1_SLICE_FINAL) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(KIT_LEFS)' \
	    -rd cell_gds='$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	    -rd empty_cells='fakeram.*' 2>&1 | grep -v 'DEF UNITS does not match' | tee $(@D)/gds.log
	test -s $@

$(ECO1_TOP)/final/gds.sha: $(ECO1_TOP_FINAL) $(ECO1_SLICE_GDS) FORCE
	$(call hash_inputs,$(KIT_LEFS),$(ECO1_TOP_FINAL) $(ECO1_SLICE_GDS) $(ECO1_SLICE_VIEWS)/tpe_slice.lef flow/common/gds.py)

$(ECO1_TOP_GDS): $(ECO1_TOP)/final/gds.sha
	klayout -zz -r flow/common/gds.py -rd design=tpe_top -rd def_file=$(ECO1_TOP_FINAL) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files='$(KIT_LEFS) $(ECO1_SLICE_VIEWS)/tpe_slice.lef' \
	    -rd cell_gds='$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	    -rd block_gds=$(ECO1_SLICE_GDS) -rd empty_cells='fakeram.*' \
	    2>&1 | grep -v 'DEF UNITS does not match' | tee $(@D)/gds.log
	test -s $@

# The top's picture, from the merged GDS as for 1.0
$(ECO1_TOP)/final/picture.sha: $(ECO1_TOP_GDS) FORCE
	$(call hash_inputs,,$(ECO1_TOP_GDS) flow/common/gds_picture.py)

$(ECO1_TOP)/final/tpe_top.png: $(ECO1_TOP)/final/picture.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds_picture.py -rd design=tpe_top \
	    -rd gds_file=$(ECO1_TOP_GDS) -rd picture_file=$@ -rd lef_files='$(filter %fakeram_256x64.lef %fakeram7_64x256.lef,$(KIT_LEFS))' \
	    -rd empty_cells='fakeram.*' -rd frames='u_slice0 u_slice1 u_slice2 u_slice3' > $(@D)/picture.log 2>&1
	test -s $@

# ----------------------------------------------------------------------------
# Layouts and sign-off of 1.1
# ----------------------------------------------------------------------------
.PHONY: eco1-slice eco1-top eco1-picture signoff-slice-eco1 signoff-top-eco1

eco1-picture: $(ECO1_TOP)/final/tpe_top.png

eco1-slice: $(ECO1_SLICE_VIEWS)/tpe_slice.lef $(foreach corner,SS TT FF,$(ECO1_SLICE_VIEWS)/tpe_slice_$(corner).lib) $(ECO1_SLICE_GDS)

eco1-top: $(ECO1_TOP_GDS) $(foreach view,lef v sdc,$(ECO1_TOP_VIEWS)/tpe_top.$(view)) \
          $(foreach corner,SS TT FF,$(ECO1_TOP_VIEWS)/tpe_top_$(corner).lib)

signoff-slice-eco1: eco1-slice
	signoff run signoff/tpe_slice_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_slice_eco1

signoff-top-eco1: eco1-top
	signoff run signoff/tpe_top_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_top_eco1

# ----------------------------------------------------------------------------
# Equivalence of the 1.1 netlists with the 1.1 RTL
# ----------------------------------------------------------------------------
# pass is written only when the checker exits with 0. The top's slices are
# compared at their pins.
ECO1_EQUIV := $(REAL_BUILD)/eco1/equiv

$(ECO1_EQUIV)/tpe_slice/inputs.sha: $(ECO1_SLICE_FINAL) FORCE
	$(call hash_inputs,$(EQUIV_SETTINGS),$(ECO1_SLICE_FILES) $(ECO1_SLICE)/final/tpe_slice.v $(EQUIV_FILES))

$(ECO1_EQUIV)/tpe_slice/pass: $(ECO1_EQUIV)/tpe_slice/inputs.sha
	rm -f $@
	@echo "netlist: $(ECO1_SLICE)/final/tpe_slice.v"
	$(call equivalence,tpe_slice,$(@D),$(ECO1_SLICE)/final/tpe_slice.v,$(ECO1_SLICE_FILES),scan_out,$(ECO1_SLICE_SYNTH)/stages)
	touch $@

$(ECO1_EQUIV)/tpe_top/inputs.sha: $(ECO1_TOP_VIEWS)/tpe_top.v FORCE
	$(call hash_inputs,$(EQUIV_SETTINGS),$(ECO1_TOP_FILES) $(ECO1_TOP_VIEWS)/tpe_top.v $(EQUIV_FILES))

$(ECO1_EQUIV)/tpe_top/pass: $(ECO1_EQUIV)/tpe_top/inputs.sha
	rm -f $@
	@echo "netlist: $(ECO1_TOP_VIEWS)/tpe_top.v"
	$(call equivalence,tpe_top,$(@D),$(ECO1_TOP_VIEWS)/tpe_top.v,$(ECO1_TOP_FILES),scan_out,$(ECO1_TOP_SYNTH)/stages,tpe_slice,clk hclk)
	touch $@

.PHONY: equiv-eco1

equiv-eco1: $(ECO1_EQUIV)/tpe_slice/pass $(ECO1_EQUIV)/tpe_top/pass

# The same check on the 1.0 slice netlist must fail against the 1.1 RTL
.PHONY: equiv-eco1-test

$(ECO1_EQUIV)/test/pass: FORCE
	rm -f $@
	@echo "netlist: $(SLICE_STAGES)/final/tpe_slice.v"
	$(call equivalence,tpe_slice,$(@D),$(SLICE_STAGES)/final/tpe_slice.v,$(ECO1_SLICE_FILES),scan_out,$(ECO1_SLICE_SYNTH)/stages)
	touch $@

equiv-eco1-test: $(ECO1_SLICE_SYNTH)/tpe_slice.v
	if $(MAKE) --no-print-directory $(ECO1_EQUIV)/test/pass > $(ECO1_EQUIV)/test.log 2>&1; then \
	  echo "the 1.0 slice netlist passed against the 1.1 RTL"; exit 1; fi
	tail -n 3 $(ECO1_EQUIV)/test.log

# ----------------------------------------------------------------------------
# Whole runs of 1.1
# ----------------------------------------------------------------------------
# Each step is a make call of its own, so that every 1.1 file is looked for
# only once the steps before it are done. The release run of 1.1 builds the
# 1.0 layouts that the ECO starts from, and signs off only 1.1.
.PHONY: eco1-signoff eco1-release

eco1-signoff:
	$(MAKE) eco1-slice
	$(MAKE) -j 2 signoff-slice-eco1 eco1-top
	$(MAKE) signoff-top-eco1
	$(MAKE) equiv-eco1 equiv-eco1-test eco1-bench-on-1.0
	$(MAKE) checks slice-budgets hold-cells RELEASE=1.1

eco1-release:
	$(MAKE) views-slice
	$(MAKE) layout-top
	$(MAKE) eco1-signoff
	$(MAKE) handoff eco1-picture RELEASE=1.1

# ----------------------------------------------------------------------------
# Bench of 1.1 on the RTL of 1.0
# ----------------------------------------------------------------------------
# Each case that the 1.1 bench adds runs alone in the simulator on the RTL
# of 1.0, where it must fail with the word of its entry (run:case:word) in
# its first failure, so that it fails on the change itself and not only on
# the ID. ECO1_BASE_FILES and ECO1_ON_10 can point the check at the RTL of
# 1.1, where it must fail.
ECO1_NEW_CASES  := resend:resend_done:DUPLICATES \
                   resend:done_equal_bit_clear:DUPLICATES \
                   resend:resend_older:DUPLICATES \
                   resend:resend_pipeline:DUPLICATES \
                   resend:resend_between:DUPLICATES \
                   resend:resend_stall_capture:DUPLICATES \
                   resend:resend_abort_complete:DUPLICATES \
                   resend:resend_reopen:DUPLICATES \
                   resend:resend_generation_wrap:DUPLICATES \
                   resend:resend_banks:DUPLICATES \
                   resend:resend_status_read:resends \
                   resend:resend_bad_count:DUPLICATES \
                   resend:id_revision:ID \
                   resend_mix:resend_mix:0x0100 \
                   resend_mix:resend_mix_held:0x0100
ECO1_BASE_FILES ?= $(TOP_FILES)
ECO1_ON_10      ?= $(ECO1)/bench_on_1.0
ECO1_ON_10_RUNS := $(foreach entry,$(ECO1_NEW_CASES),$(ECO1_ON_10)/$(word 2,$(subst :, ,$(entry))).txt)

# $(call eco1_entry,CASE) gives the run, the case and the word
eco1_entry = $(subst :, ,$(foreach entry,$(ECO1_NEW_CASES),$(if $(filter $(1),$(word 2,$(subst :, ,$(entry)))),$(entry))))

.PHONY: eco1-bench-on-1.0

$(ECO1_ON_10)/files.f: $(ECO1)/applied FORCE
	mkdir -p $(@D)
	printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macros/*.sv $(ECO1_BASE_FILES) $(ECO1)/tb/tpe_top_tb.sv > $@

# Verdicts: FAIL as expected, FAIL-ELSEWHERE, PASS, or NO-RESULT when the
# run gave no line for the case
$(ECO1_ON_10)/%.txt: $(ECO1_ON_10)/files.f FORCE
	$(call simulate_status,$<,tpe_top_tb,$(@D)/$*.log,+test=$(word 1,$(call eco1_entry,$*)) +case=$*)
	line=$$(grep -m1 '^CASE $* ' $(@D)/$*.log || true); \
	reason=$${line#CASE $* FAIL }; \
	if [ -z "$$line" ]; then verdict=NO-RESULT; reason="exit $$(cat $(@D)/$*.log.status)"; \
	elif [ "$$line" = "CASE $* PASS" ]; then verdict=PASS; reason=; \
	elif [[ "$$reason" == *"$(word 3,$(call eco1_entry,$*))"* ]]; then verdict=FAIL; \
	else verdict=FAIL-ELSEWHERE; fi; \
	printf '%-22s %-15s %s\n' '$*' "$$verdict" "$$reason" > $@

# One simulation at a time, since each takes several threads
.NOTPARALLEL: eco1-bench-on-1.0

eco1-bench-on-1.0: $(ECO1_ON_10_RUNS)
	cat $^ | tee $(ECO1_ON_10)/summary.txt
	awk '$$2 != "FAIL" { bad = 1 } END { exit bad }' $(ECO1_ON_10)/summary.txt
