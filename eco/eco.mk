# ============================================================================
# eco.mk : a functional ECO on the routed layouts of the current line
# ============================================================================
# An ECO takes a patch of the sources to the routed layouts by the smallest
# change: the patched sources are synthesized with the line's settings, a
# patch planner copies into each level's routed netlist only the cones that
# differ, the ECO stages place and route that patch on the routed database,
# and the result is compared with its start, signed off and proved equal to
# the patched RTL. Every file of it lives under $(ECO_DIR), so that nothing
# of it is read by the line's own stages.
#
# Settings:
#   ECO          name of the ECO: its folder, and its configurations
#                signoff/LEVEL_$(ECO).toml and designs/LEVEL_$(ECO).json
#   ECO_PATCHES  patches of rtl, tb, model and tests, applied to a copy
#   ECO_START    build folder whose routed layouts the ECO starts from
#   ECO_LEVELS   levels that the patch changes: tpe_top, or tpe_slice and
#                tpe_top. The top's stage runs in both, since the top holds
#                the slice's new views and GDS.
#   ECO_NEW_CASES  bench cases that the patch adds, as run:case:word; each
#                must fail on the start's RTL with the word in its first
#                failure (eco-bench-on-start)
#
# The patched bench reads its case files from the copy when the ECO's design
# file hands it TPE_CASES, and its revision from TPE_REVISION.

ECO           ?= eco
ECO_PATCHES   ?=
ECO_START     ?= $(BUILD)
ECO_LEVELS    ?= tpe_slice tpe_top
ECO_NEW_CASES ?=
ECO_DIR       := $(BUILD)/$(ECO)
ECO_COPIED    := rtl tb model tests
ECO_SOURCES    = $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)
ECO_SLICE_ECO := $(filter tpe_slice,$(ECO_LEVELS))

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCHES)),)
$(error an ECO needs ECO_PATCHES)
endif
ifeq ($(filter tpe_top,$(ECO_LEVELS)),)
$(error ECO_LEVELS is '$(ECO_LEVELS)': it holds tpe_top, and tpe_slice where the slice changes)
endif
endif

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The patched model passes its unit tests before its generator writes the
# copy's case files.
$(ECO_DIR)/source.sha: FORCE
	$(call hash_inputs,,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_DIR)/applied: $(ECO_DIR)/source.sha
	rm -rf $(addprefix $(ECO_DIR)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(ECO_DIR) && diff -ru $(addprefix $(CURDIR)/,rtl) rtl > rtl.diff || test $$? -eq 1
	cd $(ECO_DIR)/model && python3 -m unittest -q test_tpe_ref 2> ../model_tests.log || { cat ../model_tests.log; exit 1; }
	python3 $(ECO_DIR)/model/gen_cases.py > $(ECO_DIR)/cases.log
	touch $@

eco-source: $(ECO_DIR)/applied

# ----------------------------------------------------------------------------
# Unit benches of the patched copy
# ----------------------------------------------------------------------------
# The line's unit runs on the copy's RTL and benches, from the project's
# root, with the ECO's revision and case files. The top's file list names
# root paths, so it is rewritten into the copy.
ECO_UNIT      := $(ECO_DIR)/unit
ECO_REVISION   = $(if $(wildcard designs/tpe_top_$(ECO).json),$(call bench_revision,tpe_top_$(ECO)))
ECO_UNIT_RUNS := $(UNIT_RUNS)

$(ECO_UNIT)/top.f: $(ECO_DIR)/applied
	mkdir -p $(@D)
	sed 's|^|$(ECO_DIR)/|' $(ECO_DIR)/tests/unit/top/files.f > $@

# $(call eco_unit_run,NAME,FILELIST_OPTION,TOP,OPTIONS,PASS_LINE)
define eco_unit_run
$(ECO_UNIT)/$(1).txt: $(ECO_DIR)/applied $(ECO_UNIT)/top.f FORCE
	echo '$(2)' > $$(@D)/$(1).f
	$$(call simulate_status,$$(@D)/$(1).f,$(3),$$(@D)/$(1).log,$(4))
	if [ "$$$$(cat $$(@D)/$(1).log.status)" = 0 ] && grep -q '^$(5)' $$(@D)/$(1).log; then verdict=PASS; \
	else verdict=FAIL; fi; \
	printf '%-22s %-5s exit %s\n' '$(1)' "$$$$verdict" "$$$$(cat $$(@D)/$(1).log.status)" > $$@
endef

$(eval $(call eco_unit_run,scoreboard,-F $(ECO_DIR)/tests/unit/scoreboard/files.f,tb,+cases=$(ECO_DIR)/tests/cases,PASS unit scoreboard))
$(eval $(call eco_unit_run,slice_units,-F $(ECO_DIR)/tests/unit/slice/files.f,tb,-G WHOLE=0,PASS unit slice$(comma) units))
$(eval $(call eco_unit_run,slice_whole,-F $(ECO_DIR)/tests/unit/slice/files.f,tb,-G WHOLE=1,PASS unit slice$(comma) whole))
$(foreach test,$(UNIT_TOP_TESTS),$(eval $(call eco_unit_run,top_$(test),-f $(ECO_UNIT)/top.f,tpe_top_unit_tb,\
    "-DTPE_REVISION=$$(ECO_REVISION)" +test=$(test),UNIT PASS $(test))))
$(eval $(call eco_unit_run,sram_gates,tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) $(wildcard rtl/macros/*.sv) \
    $$(ECO_TOP_FILES) $(ECO_DIR)/tests/unit/sram_gates/tb.sv,sram_gate_tb,,UNIT PASS sram_gates))

.PHONY: eco-unit-bench

eco-unit-bench: $(ECO_UNIT_RUNS:%=$(ECO_UNIT)/%.txt)
	cat $^ | tee $(ECO_UNIT)/summary.txt
	awk '$$2 != "PASS" { bad = 1 } END { exit bad }' $(ECO_UNIT)/summary.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched sources, with the line's settings
# ----------------------------------------------------------------------------
ECO_SLICE_FILES  = $(call design_files,tpe_slice_$(ECO))
ECO_SLICE_SYNTH := $(ECO_DIR)/tpe_slice/synth

$(ECO_SLICE_SYNTH)/inputs.sha: $(ECO_DIR)/applied FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(ECO_SLICE_FILES) $(SLICE_SDC) tools/synth.tcl tools/units.awk)

$(ECO_SLICE_SYNTH)/tpe_slice.v: $(ECO_SLICE_SYNTH)/inputs.sha
	rm -rf $(ECO_SLICE_SYNTH)/stages
	$(call synthesize,tpe_slice,$(ECO_SLICE_SYNTH),$(ECO_SLICE_FILES),constraints/tpe_slice_1ghz.func.sdc,,)

# The top is synthesized against the slow view of the slice that it holds
ECO_TOP_FILES    = $(call design_files,tpe_top_$(ECO))
ECO_TOP_SYNTH  := $(ECO_DIR)/tpe_top/synth
ECO_SLICE_VIEWS := $(if $(ECO_SLICE_ECO),$(ECO_DIR),$(ECO_START))/tpe_slice/views

$(ECO_TOP_SYNTH)/inputs.sha: $(ECO_DIR)/applied $(ECO_SLICE_VIEWS)/tpe_slice_SS.lib FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(ECO_TOP_FILES) $(TOP_SDC) $(ECO_SLICE_VIEWS)/tpe_slice_SS.lib tools/synth.tcl tools/units.awk)

$(ECO_TOP_SYNTH)/tpe_top.v: $(ECO_TOP_SYNTH)/inputs.sha
	rm -rf $(ECO_TOP_SYNTH)/stages
	$(call synthesize,tpe_top,$(ECO_TOP_SYNTH),$(ECO_TOP_FILES),constraints/tpe_top_1ghz.func.sdc,tpe_slice,$(ECO_SLICE_VIEWS)/tpe_slice_SS.lib)

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# The ECO starts only from the released layouts: the SHA-256 of each level's
# final DEF and GDS in ECO_START must equal the committed sums. The DEF
# carries no time stamp, and the GDS is written without one.
ECO_START_SUMS ?= eco/start_sums.txt
ECO_START_FILES = $(foreach level,tpe_slice tpe_top,$(foreach kind,def gds,$(ECO_START)/$(level)/final/$(level).$(kind)))

.PHONY: eco-start-sums eco-start-check

# Writes the sums of the current line's layouts, for the release that they
# are
eco-start-sums:
	{ echo '# SHA-256 of the final layouts that an ECO starts from; written by make eco-start-sums'; \
	  cd $(ECO_START) && sha256sum $(foreach level,tpe_slice tpe_top,$(foreach kind,def gds,$(level)/final/$(level).$(kind))); } \
	    > $(ECO_START_SUMS)
	cat $(ECO_START_SUMS)

$(ECO_DIR)/start_check.txt: $(ECO_START_SUMS) FORCE
	mkdir -p $(@D)
	cd $(ECO_START) && grep -v '^#' $(CURDIR)/$(ECO_START_SUMS) | sha256sum --check --strict > $(abspath $@).new 2>&1 \
	    || { cat $(abspath $@).new; echo "the ECO's start differs from the released layouts"; exit 1; }
	test "$$(grep -c ': OK$$' $@.new)" = 4
	mv $@.new $@
	cat $@

eco-start-check: $(ECO_DIR)/start_check.txt

# ----------------------------------------------------------------------------
# Patch plans on spare cells
# ----------------------------------------------------------------------------
# Each level's routed netlist of the start is compared with the patched
# netlist in the functional mode, each changed endpoint's cone is followed
# to nets that the start carries, and the cone is mapped onto the free
# spare cells. The start's files are read, never rebuilt, from here on:
# they are hashed, not named as prerequisites. The plan ends with the
# estimated timing of the patch, from placement, before any route.
ECO_SLICE      := $(ECO_DIR)/tpe_slice
ECO_TOP        := $(ECO_DIR)/tpe_top
ECO_HOLD       := scan_en=0 test_mode=0
ECO_PATCH_LIBS  = $(CELL_LIBS_SS) $(SRAM_LIBS)
ECO_TOP_LAYER  := M4
ECO_PLAN_FILES := eco/spare_plan.py eco/spare_eco.tcl eco/spare_slacks.tcl eco/spare_estimate.tcl scripts/eco_patch.py
START_REVISION  = $(call bench_revision,tpe_top)

# $(call eco_plan,LEVEL,NEW_NETLIST,EXTRA_LIBS,ENVIRONMENT,CONE_OPTIONS,VIEWS)
define eco_plan
$(ECO_DIR)/$(1)/plan/inputs.sha: $(2) $(6) $(ECO_DIR)/start_check.txt FORCE
	$$(call hash_inputs,$$(ECO_PATCH_LIBS) $(3) $$(ECO_HOLD) $$(ECO) $$(ECO_TOP_LAYER) $(5) $$(LAYOUT_SETTINGS),$$(addprefix $$(ECO_START)/$(1)/final/$(1).,v def spef) \
	    $(2) $(3) $(6) $$(ECO_PLAN_FILES) $$(wildcard flow/common/*.tcl) flow/$(1)/config.tcl)

$(ECO_DIR)/$(1)/plan/edits.tcl: $(ECO_DIR)/$(1)/plan/inputs.sha
	python3 eco/spare_plan.py cones --routed $$(ECO_START)/$(1)/final/$(1).v --new $(2) --liberty $$(ECO_PATCH_LIBS) $(3) \
	    --hold $$(ECO_HOLD) --ignore 'scan_out*' --prefix $$(ECO) $(5) --work $$(@D)/proofs --out $$(@D)/cones.json | tee $$(@D)/plan.log
	python3 -c 'import json, sys; print("\n".join(sorted({c[0] for l in json.load(open(sys.argv[1]))["leaves"].values() for c in l["candidates"]})))' \
	    $$(@D)/cones.json > $$(@D)/candidates.txt
	$$(call layout,eco/spare_slacks.tcl,$$(@D)/slacks.log,$(4) ECO_LEVEL=$(1) ECO_START_DIR=$$(ECO_START)/$(1) \
	    ECO_NETS=$$(@D)/candidates.txt ECO_SLACKS=$$(@D)/slacks.txt)
	python3 eco/spare_plan.py map --cones $$(@D)/cones.json --slacks $$(@D)/slacks.txt --def $$(ECO_START)/$(1)/final/$(1).def \
	    --liberty $$(ECO_PATCH_LIBS) $(3) --work $$(@D)/map --prefix $$(ECO) --level $(1) --top-layer $$(ECO_TOP_LAYER) \
	    --plan $$(@D)/plan.json --tcl $$(@D)/edits.new.tcl | tee -a $$(@D)/plan.log
	$$(call layout,eco/spare_estimate.tcl,$$(@D)/estimate.log,$(4) ECO_LEVEL=$(1) ECO_START_DIR=$$(ECO_START)/$(1) \
	    ECO_EDITS=$$(@D)/edits.new.tcl ECO_REPORT=$$(@D)/timing.txt)
	cat $$(@D)/timing.txt >> $$(@D)/plan.log
	mv $$(@D)/edits.new_lists.tcl $$(@D)/edits_lists.tcl
	mv $$(@D)/edits.new.tcl $$@
endef

$(if $(ECO_SLICE_ECO),$(eval $(call eco_plan,tpe_slice,$(ECO_SLICE_SYNTH)/tpe_slice.v,,,)))
$(eval $(call eco_plan,tpe_top,$(ECO_TOP_SYNTH)/tpe_top.v,$(ECO_SLICE_VIEWS)/tpe_slice_SS.lib,SLICE_VIEWS=$(ECO_SLICE_VIEWS),\
    --revision-from "$(START_REVISION)" --revision-to "$(ECO_REVISION)",$(ECO_SLICE_VIEWS)/tpe_slice.lef \
    $(foreach corner,SS FF,$(ECO_SLICE_VIEWS)/tpe_slice_$(corner).lib)))

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# Each starts from the start's final database of its level: the edits on
# that database, the route of the changed nets with every other net held,
# the splice of their routes into the patched DEF, and the final database
# with its parasitics and timing. The change list follows from the plan.
ECO_STAGE_FILES := eco/spare_eco.tcl eco/spare_stage.tcl eco/spare_route.tcl eco/spare_splice.py eco/change_list.py

# $(call eco_stage,LEVEL,INPUTS,ENVIRONMENT)
define eco_stage
$(ECO_DIR)/$(1)/final/inputs.sha: $(ECO_DIR)/$(1)/plan/edits.tcl $(2) FORCE
	$$(call hash_inputs,$$(LAYOUT_SETTINGS) $$(ECO_TOP_LAYER),$(ECO_DIR)/$(1)/plan/edits.tcl $$(ECO_START)/$(1)/final/$(1).odb $(2) \
	    $$(ECO_STAGE_FILES) $$(wildcard constraints/$(1).*sdc flow/common/*.tcl) flow/$(1)/config.tcl)

$(ECO_DIR)/$(1)/final/$(1).def: $(ECO_DIR)/$(1)/final/inputs.sha
	rm -f $$(@D)/$(1).* $$(@D)/patched.def $$(@D)/routed_nets.def $$(@D)/spliced.def
	$$(call layout,eco/spare_stage.tcl,$$(@D)/edit.log,$(3) ECO_STEP=edit ECO_LEVEL=$(1) ECO_START_DIR=$$(ECO_START)/$(1) \
	    ECO_EDITS=$(ECO_DIR)/$(1)/plan/edits.tcl ECO_BUILD_DIR=$(ECO_DIR)/$(1) ECO_PREFIX=$$(ECO))
	$$(call layout,eco/spare_route.tcl,$$(@D)/route.log,$(3) ECO_LEVEL=$(1) ECO_BUILD_DIR=$(ECO_DIR)/$(1) ECO_TOP_LAYER=$$(ECO_TOP_LAYER))
	python3 eco/spare_splice.py --patched $$(@D)/patched.def --routed $$(@D)/routed_nets.def --nets $$(@D)/touched_nets.txt \
	    --out $$(@D)/spliced.def
	$$(call layout,eco/spare_stage.tcl,$$(@D)/eco.log,$(3) ECO_STEP=final ECO_LEVEL=$(1) ECO_START_DIR=$$(ECO_START)/$(1) \
	    ECO_EDITS=$(ECO_DIR)/$(1)/plan/edits.tcl ECO_BUILD_DIR=$(ECO_DIR)/$(1) ECO_PREFIX=$$(ECO))
	python3 eco/change_list.py --plan $(ECO_DIR)/$(1)/plan/plan.json --start $$(ECO_START)/$(1)/final/$(1).def --result $$@ \
	    --touched $$(@D)/touched_nets.txt --top-layer $$(ECO_TOP_LAYER) --out $$(@D)/changes.json | tee $$(@D)/changes.log
endef

$(if $(ECO_SLICE_ECO),$(eval $(call eco_stage,tpe_slice,flow/tpe_slice/corners.tcl,)))
$(eval $(call eco_stage,tpe_top,flow/tpe_top/stages.tcl $(ECO_SLICE_VIEWS)/tpe_slice.lef \
    $(foreach corner,SS FF,$(ECO_SLICE_VIEWS)/tpe_slice_$(corner).lib),SLICE_VIEWS=$(ECO_SLICE_VIEWS)))

ECO_SLICE_FINAL := $(ECO_SLICE)/final/tpe_slice.def
ECO_TOP_FINAL   := $(ECO_TOP)/final/tpe_top.def
ECO_SLICE_GDS   := $(if $(ECO_SLICE_ECO),$(ECO_SLICE),$(ECO_START)/tpe_slice)/final/tpe_slice.gds
ECO_TOP_GDS     := $(ECO_TOP)/final/tpe_top.gds
ECO_TOP_VIEWS   := $(ECO_TOP)/views

# ----------------------------------------------------------------------------
# Views and GDS of the ECO
# ----------------------------------------------------------------------------
# The line's view scripts, pointed at the ECO's build folders
ifneq ($(ECO_SLICE_ECO),)
$(ECO_SLICE_VIEWS)/inputs.sha: $(ECO_SLICE_FINAL) FORCE
	$(call hash_inputs,$(LAYOUT_SETTINGS),$(ECO_SLICE_FINAL) $(SLICE_SDC) $(wildcard flow/common/*.tcl) flow/tpe_slice/config.tcl flow/tpe_slice/views.tcl)

$(ECO_SLICE_VIEWS)/tpe_slice_%.lib: $(ECO_SLICE_VIEWS)/inputs.sha
	$(call layout,flow/tpe_slice/views.tcl,$(ECO_SLICE_VIEWS)/views_$*.log,VIEW_CORNER=$* SLICE_BUILD_DIR=$(ECO_SLICE))

$(ECO_SLICE_VIEWS)/tpe_slice.lef: $(ECO_SLICE_VIEWS)/tpe_slice_SS.lib

$(ECO_SLICE)/final/gds.sha: $(ECO_SLICE_FINAL) FORCE
	$(call hash_inputs,$(KIT_LEFS),$(ECO_SLICE_FINAL) flow/common/gds.py)

$(ECO_SLICE_GDS): $(ECO_SLICE)/final/gds.sha
	klayout -zz -r flow/common/gds.py -rd design=tpe_slice -rd def_file=$(ECO_SLICE_FINAL) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(KIT_LEFS)' \
	    -rd cell_gds='$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	    -rd empty_cells='fakeram.*' 2>&1 | grep -v 'DEF UNITS does not match' | tee $(@D)/gds.log
	test -s $@
endif

$(ECO_TOP_VIEWS)/inputs.sha: $(ECO_TOP_FINAL) FORCE
	$(call hash_inputs,$(LAYOUT_SETTINGS),$(ECO_TOP_FINAL) $(TOP_SDC) $(wildcard flow/common/*.tcl) flow/tpe_top/config.tcl flow/tpe_top/stages.tcl flow/tpe_top/views.tcl)

$(ECO_TOP_VIEWS)/tpe_top_%.lib: $(ECO_TOP_VIEWS)/inputs.sha
	$(call layout,flow/tpe_top/views.tcl,$(ECO_TOP_VIEWS)/views_$*.log,VIEW_CORNER=$* TOP_BUILD_DIR=$(ECO_TOP) SLICE_VIEWS=$(ECO_SLICE_VIEWS))

$(ECO_TOP_VIEWS)/tpe_top.lef $(ECO_TOP_VIEWS)/tpe_top.v $(ECO_TOP_VIEWS)/tpe_top.sdc: $(ECO_TOP_VIEWS)/tpe_top_SS.lib

$(ECO_TOP)/final/gds.sha: $(ECO_TOP_FINAL) $(ECO_SLICE_GDS) FORCE
	$(call hash_inputs,$(KIT_LEFS),$(ECO_TOP_FINAL) $(ECO_SLICE_GDS) $(ECO_SLICE_VIEWS)/tpe_slice.lef flow/common/gds.py)

$(ECO_TOP_GDS): $(ECO_TOP)/final/gds.sha
	klayout -zz -r flow/common/gds.py -rd design=tpe_top -rd def_file=$(ECO_TOP_FINAL) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files='$(KIT_LEFS) $(ECO_SLICE_VIEWS)/tpe_slice.lef' \
	    -rd cell_gds='$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	    -rd block_gds=$(ECO_SLICE_GDS) -rd empty_cells='fakeram.*' \
	    2>&1 | grep -v 'DEF UNITS does not match' | tee $(@D)/gds.log
	test -s $@

# The top's picture, from the merged GDS as for the line
$(ECO_TOP)/final/picture.sha: $(ECO_TOP_GDS) FORCE
	$(call hash_inputs,,$(ECO_TOP_GDS) flow/common/gds_picture.py)

$(ECO_TOP)/final/tpe_top.png: $(ECO_TOP)/final/picture.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds_picture.py -rd design=tpe_top \
	    -rd gds_file=$(ECO_TOP_GDS) -rd picture_file=$@ -rd lef_files='$(filter %fakeram_256x64.lef %fakeram7_64x256.lef,$(KIT_LEFS))' \
	    -rd empty_cells='fakeram.*' -rd frames='u_slice0 u_slice1 u_slice2 u_slice3' > $(@D)/picture.log 2>&1
	test -s $@

# ----------------------------------------------------------------------------
# Layouts and sign-off of the ECO
# ----------------------------------------------------------------------------
.PHONY: eco-slice eco-top eco-picture eco-signoff-slice eco-signoff-top

eco-picture: $(ECO_TOP)/final/tpe_top.png

eco-slice: $(ECO_SLICE_VIEWS)/tpe_slice.lef $(foreach corner,SS TT FF,$(ECO_SLICE_VIEWS)/tpe_slice_$(corner).lib) $(ECO_SLICE_GDS)

eco-top: $(ECO_TOP_GDS) $(foreach view,lef v sdc,$(ECO_TOP_VIEWS)/tpe_top.$(view)) \
         $(foreach corner,SS TT FF,$(ECO_TOP_VIEWS)/tpe_top_$(corner).lib)

eco-signoff-slice: eco-slice
	signoff run signoff/tpe_slice_$(ECO).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_slice_$(ECO)

eco-signoff-top: eco-top
	signoff run signoff/tpe_top_$(ECO).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_top_$(ECO)

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlists with the patched RTL
# ----------------------------------------------------------------------------
# pass is written only when the checker exits with 0. The top's slices are
# compared at their pins. The check's own test is equiv-test, on a planted
# difference.
ECO_EQUIV := $(REAL_BUILD)/$(ECO)/equiv

$(ECO_EQUIV)/tpe_slice/inputs.sha: $(ECO_SLICE_FINAL) FORCE
	$(call hash_inputs,$(EQUIV_SETTINGS),$(ECO_SLICE_FILES) $(ECO_SLICE)/final/tpe_slice.v $(EQUIV_FILES))

$(ECO_EQUIV)/tpe_slice/pass: $(ECO_EQUIV)/tpe_slice/inputs.sha
	rm -f $@
	@echo "netlist: $(ECO_SLICE)/final/tpe_slice.v"
	$(call equivalence,tpe_slice,$(@D),$(ECO_SLICE)/final/tpe_slice.v,$(ECO_SLICE_FILES),scan_out,$(ECO_SLICE_SYNTH)/stages)
	touch $@

$(ECO_EQUIV)/tpe_top/inputs.sha: $(ECO_TOP_VIEWS)/tpe_top.v FORCE
	$(call hash_inputs,$(EQUIV_SETTINGS),$(ECO_TOP_FILES) $(ECO_TOP_VIEWS)/tpe_top.v $(EQUIV_FILES))

$(ECO_EQUIV)/tpe_top/pass: $(ECO_EQUIV)/tpe_top/inputs.sha
	rm -f $@
	@echo "netlist: $(ECO_TOP_VIEWS)/tpe_top.v"
	$(call equivalence,tpe_top,$(@D),$(ECO_TOP_VIEWS)/tpe_top.v,$(ECO_TOP_FILES),scan_out,$(ECO_TOP_SYNTH)/stages,tpe_slice,clk hclk)
	touch $@

.PHONY: eco-equiv

eco-equiv: $(if $(ECO_SLICE_ECO),$(ECO_EQUIV)/tpe_slice/pass) $(ECO_EQUIV)/tpe_top/pass

# ----------------------------------------------------------------------------
# Whole run of the ECO
# ----------------------------------------------------------------------------
# Each step is a make call of its own, so that every file of the ECO is
# looked for only once the steps before it are done. The start's layouts
# must be built (make signoff for the current line). The project's checks
# then judge the ECO's layouts with its patched sources, and its hand-off
# with the change list of each level, which the ECO stage writes as
# changes.json beside the level's final layout.
.PHONY: eco-signoff eco-release

ECO_CHECK_SETTINGS = LAYOUT_BUILD=$(ECO_DIR) SIGNOFF_SUFFIX=_$(ECO) RTL_PREFIX=$(ECO_DIR)/ \
                     RTL_DESIGN=tpe_top_$(ECO) START_BUILD=$(ECO_START)

eco-signoff:
	$(MAKE) eco-start-check
	$(if $(ECO_SLICE_ECO),$(MAKE) eco-slice)
	$(MAKE) -j 2 $(if $(ECO_SLICE_ECO),eco-signoff-slice) eco-top
	$(MAKE) eco-signoff-top
	$(MAKE) eco-equiv eco-unit-bench eco-bench-on-start
	$(MAKE) checks slice-budgets hold-cells $(ECO_CHECK_SETTINGS)
	$(MAKE) baseline $(ECO_CHECK_SETTINGS)

# The start's hand-off comes first, since the ECO's read-back counts from
# it
eco-release:
	$(MAKE) eco-signoff
	$(if $(filter $(BUILD),$(ECO_START)),$(MAKE) handoff)
	$(MAKE) handoff eco-picture $(ECO_CHECK_SETTINGS)
	$(MAKE) spare-list-eco-test readback-eco-test $(ECO_CHECK_SETTINGS)

# ----------------------------------------------------------------------------
# Patched bench on the start's RTL
# ----------------------------------------------------------------------------
# Each case that the patched bench adds runs alone in the simulator on the
# start's RTL, where it must fail with the word of its entry (run:case:word)
# in its first failure, so that it fails on the change itself and not only
# on the ID. The bench takes the start's revision and the copy's case files.
# ECO_BASE_FILES and ECO_ON_START can point the check at the patched RTL,
# where it must fail, and ECO_ON_REVISION hands the bench another revision.
ECO_BASE_FILES  ?= $(TOP_FILES)
ECO_ON_START    ?= $(ECO_DIR)/bench_on_start
ECO_ON_REVISION ?= $(REVISION)
ECO_ON_RUNS     := $(foreach entry,$(ECO_NEW_CASES),$(ECO_ON_START)/$(word 2,$(subst :, ,$(entry))).txt)

# $(call eco_entry,CASE) gives the run, the case and the word
eco_entry = $(subst :, ,$(foreach entry,$(ECO_NEW_CASES),$(if $(filter $(1),$(word 2,$(subst :, ,$(entry)))),$(entry))))

.PHONY: eco-bench-on-start

$(ECO_ON_START)/files.f: $(ECO_DIR)/applied FORCE
	mkdir -p $(@D)
	printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) rtl/macros/*.sv $(ECO_BASE_FILES) $(ECO_DIR)/tb/tpe_top_tb.sv > $@

# Verdicts: FAIL as expected, FAIL-ELSEWHERE, PASS, or NO-RESULT when the
# run gave no line for the case
$(ECO_ON_START)/%.txt: $(ECO_ON_START)/files.f FORCE
	$(call simulate_status,$<,tpe_top_tb,$(@D)/$*.log,"-DTPE_REVISION=$(ECO_ON_REVISION)" '-DTPE_CASES="$(ECO_DIR)/tests/cases/"' \
	    +test=$(word 1,$(call eco_entry,$*)) +case=$*)
	line=$$(grep -m1 '^CASE $* ' $(@D)/$*.log || true); \
	reason=$${line#CASE $* FAIL }; \
	if [ -z "$$line" ]; then verdict=NO-RESULT; reason="exit $$(cat $(@D)/$*.log.status)"; \
	elif [ "$$line" = "CASE $* PASS" ]; then verdict=PASS; reason=; \
	elif [[ "$$reason" == *"$(word 3,$(call eco_entry,$*))"* ]]; then verdict=FAIL; \
	else verdict=FAIL-ELSEWHERE; fi; \
	printf '%-22s %-15s %s\n' '$*' "$$verdict" "$$reason" > $@

# One simulation at a time, since each takes several threads
.NOTPARALLEL: eco-bench-on-start

eco-bench-on-start: $(ECO_ON_RUNS)
	$(if $(ECO_ON_RUNS),,@echo "ECO_NEW_CASES names no case"; exit 1)
	cat $^ | tee $(ECO_ON_START)/summary.txt
	awk '$$2 != "FAIL" { bad = 1 } END { exit bad }' $(ECO_ON_START)/summary.txt
