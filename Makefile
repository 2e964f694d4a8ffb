# ============================================================================
# Makefile : synthesis, checks and layout of the slice and the top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build

include tools/tools.mk
-include model/model.mk

.PHONY: all synth-slice synth-top equiv-slice equiv-slice-placed bench bench-slice bench-top \
        early-slice early-top place-slice views-slice place-top FORCE

all: place-slice place-top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's inputs.sha is rewritten only when the hash of its settings and
# input files changes, and the stage depends on it, so stages follow content
# and not dates.
# $(call hash_inputs,SETTINGS,FILES)
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------
SLICE_FILES := $(call design_files,tpe_slice)
SLICE_SDC   := constraints/tpe_slice.func.sdc constraints/tpe_slice.shift.sdc constraints/tpe_slice.sdc
SLICE_SYNTH := $(BUILD)/tpe_slice/synth

$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl tools/units.awk)

$(SLICE_SYNTH)/tpe_slice.v: $(SLICE_SYNTH)/inputs.sha
	rm -rf $(SLICE_SYNTH)/stages
	$(call synthesize,tpe_slice,$(SLICE_SYNTH),$(SLICE_FILES),constraints/tpe_slice.func.sdc,,)
	cp $(SLICE_SDC) $(SLICE_SYNTH)/

synth-slice: $(SLICE_SYNTH)/tpe_slice.v

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------
# The slice is a black box, timed by its slow view once the slice's layout
# has written one. The view is looked for when make starts, so the first run
# that writes it synthesizes the top without it, and the next run again.
TOP_FILES  := $(call design_files,tpe_top)
TOP_SDC    := constraints/tpe_top.func.sdc constraints/tpe_top.shift.sdc constraints/tpe_top.sdc
TOP_SYNTH  := $(BUILD)/tpe_top/synth
SLICE_VIEW := $(wildcard $(BUILD)/tpe_slice/views/tpe_slice_SS.lib)

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(TOP_FILES) $(TOP_SDC) $(SLICE_VIEW) tools/synth.tcl tools/units.awk)

$(TOP_SYNTH)/tpe_top.v: $(TOP_SYNTH)/inputs.sha
	rm -rf $(TOP_SYNTH)/stages
	$(call synthesize,tpe_top,$(TOP_SYNTH),$(TOP_FILES),constraints/tpe_top.func.sdc,tpe_slice,$(SLICE_VIEW))
	cp $(TOP_SDC) $(TOP_SYNTH)/

synth-top: $(TOP_SYNTH)/tpe_top.v

# ----------------------------------------------------------------------------
# Slice equivalence
# ----------------------------------------------------------------------------
# pass is written only when the checker exits with 0. The placed netlist is
# the one that the place stage writes beside its DEF, with scan stitched.
REAL_BUILD  := $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
SLICE_EQUIV := $(REAL_BUILD)/tpe_slice/equiv

$(SLICE_EQUIV)/inputs.sha: $(SLICE_SYNTH)/tpe_slice.v FORCE
	$(call hash_inputs,$(EQUIV_SETTINGS),$(SLICE_FILES) $(SLICE_SYNTH)/tpe_slice.v $(EQUIV_FILES))

$(SLICE_EQUIV)/pass: $(SLICE_EQUIV)/inputs.sha
	rm -f $@
	$(call equivalence,tpe_slice,$(SLICE_EQUIV),$(SLICE_SYNTH)/tpe_slice.v,$(SLICE_FILES),scan_out,$(SLICE_SYNTH)/stages)
	touch $@

equiv-slice: $(SLICE_EQUIV)/pass

SLICE_PLACED_NETLIST := $(BUILD)/tpe_slice/place/tpe_slice.v
SLICE_PLACED_EQUIV   := $(REAL_BUILD)/tpe_slice/equiv_placed

$(SLICE_PLACED_EQUIV)/inputs.sha: $(BUILD)/tpe_slice/place/tpe_slice.def FORCE
	$(call hash_inputs,$(EQUIV_SETTINGS),$(SLICE_FILES) $(SLICE_PLACED_NETLIST) $(EQUIV_FILES))

$(SLICE_PLACED_EQUIV)/pass: $(SLICE_PLACED_EQUIV)/inputs.sha
	rm -f $@
	$(call equivalence,tpe_slice,$(SLICE_PLACED_EQUIV),$(SLICE_PLACED_NETLIST),$(SLICE_FILES),scan_out,$(SLICE_SYNTH)/stages)
	touch $@

equiv-slice-placed: $(SLICE_PLACED_EQUIV)/pass

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/tpe_slice.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/tpe_slice.bench

bench-top:
	signoff run signoff/tpe_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/tpe_top.bench

# The slice is judged on its placed DEF once the flow places it, else on its
# netlist. The top is judged on its netlist.
SLICE_PLACED := $(BUILD)/tpe_slice/place/tpe_slice.def
SLICE_EARLY  := $(if $(wildcard flow/tpe_slice/place.tcl),$(SLICE_PLACED),$(SLICE_SYNTH)/tpe_slice.v)

early-slice: $(SLICE_EARLY)
	signoff run signoff/tpe_slice.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/tpe_slice.early

early-top: $(TOP_SYNTH)/tpe_top.v
	signoff run signoff/tpe_top.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/tpe_top.early

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage script of flow/LEVEL opens the database of the stage before and
# saves its own with a DEF, which stands for the stage here.
# $(call stage,LEVEL,STAGE,INPUTS)
define stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call hash_inputs,$$(LAYOUT_SETTINGS),$(3) $$(wildcard constraints/$(1).*sdc flow/common/*.tcl) flow/$(1)/config.tcl flow/$(1)/$(2).tcl)

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2)/$(2).log)
endef

SLICE_STAGES := $(BUILD)/tpe_slice
TOP_STAGES   := $(BUILD)/tpe_top

$(eval $(call stage,tpe_slice,floorplan,$(SLICE_SYNTH)/tpe_slice.v))
$(eval $(call stage,tpe_slice,power,$(SLICE_STAGES)/floorplan/tpe_slice.def))
$(eval $(call stage,tpe_slice,scan,$(SLICE_STAGES)/power/tpe_slice.def))
$(eval $(call stage,tpe_slice,place,$(SLICE_STAGES)/scan/tpe_slice.def flow/tpe_slice/scan_stitch.tcl))

place-slice: $(SLICE_PLACED)

# The back end times the slow and the fast corner together. The final stage
# also writes the netlist and the SPEF beside its DEF.
$(eval $(call stage,tpe_slice,cts,$(SLICE_PLACED) flow/tpe_slice/corners.tcl))
$(eval $(call stage,tpe_slice,groute,$(SLICE_STAGES)/cts/tpe_slice.def flow/tpe_slice/corners.tcl))
$(eval $(call stage,tpe_slice,route,$(SLICE_STAGES)/groute/tpe_slice.def flow/tpe_slice/corners.tcl))
$(eval $(call stage,tpe_slice,final,$(SLICE_STAGES)/route/tpe_slice.def flow/tpe_slice/corners.tcl))

SLICE_FINAL := $(SLICE_STAGES)/final/tpe_slice.def
SLICE_GDS   := $(SLICE_STAGES)/final/tpe_slice.gds

# KLayout merges the kit's cell layouts into the routed DEF. The SRAMs have
# no layout in the kit and stay empty cells.
$(SLICE_STAGES)/final/gds.sha: $(SLICE_FINAL) FORCE
	$(call hash_inputs,$(KIT_LEFS),$(SLICE_FINAL) flow/common/gds.py)

$(SLICE_GDS): $(SLICE_STAGES)/final/gds.sha
	klayout -zz -r flow/common/gds.py -rd design=tpe_slice -rd def_file=$(SLICE_FINAL) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(KIT_LEFS)' \
	    -rd cell_gds='$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	    -rd empty_cells='fakeram.*' 2>&1 | grep -v 'DEF UNITS does not match' | tee $(@D)/gds.log
	test -s $@

$(SLICE_STAGES)/final/picture.sha: $(SLICE_FINAL) FORCE
	$(call hash_inputs,,$(SLICE_FINAL) flow/tpe_slice/final_picture.tcl)

$(SLICE_STAGES)/final/tpe_slice.png: $(SLICE_STAGES)/final/picture.sha
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tpe_slice/final_picture.tcl \
	    > $(@D)/picture.log 2>&1

.PHONY: final-slice picture-slice signoff-slice

final-slice: $(SLICE_GDS)

picture-slice: $(SLICE_STAGES)/final/tpe_slice.png

# Slice views for the top: the abstract with the slow view, then the typical
# and fast views, one corner a session, all from the routed slice.
SLICE_VIEWS := $(BUILD)/tpe_slice/views

$(SLICE_VIEWS)/inputs.sha: $(SLICE_FINAL) FORCE
	$(call hash_inputs,$(LAYOUT_SETTINGS),$(SLICE_FINAL) $(SLICE_SDC) $(wildcard flow/common/*.tcl) flow/tpe_slice/config.tcl flow/tpe_slice/views.tcl)

$(SLICE_VIEWS)/tpe_slice_%.lib: $(SLICE_VIEWS)/inputs.sha
	$(call layout,flow/tpe_slice/views.tcl,$(SLICE_VIEWS)/views_$*.log,VIEW_CORNER=$*)

$(SLICE_VIEWS)/tpe_slice.lef: $(SLICE_VIEWS)/tpe_slice_SS.lib

views-slice: $(SLICE_VIEWS)/tpe_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/tpe_slice_$(corner).lib) $(SLICE_GDS)

# The whole sign-off run of the slice, every mode at the slow and fast corner.
# After a change that moves the main figures, SIGNOFF_ARGS=--record writes
# them to runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=

signoff-slice: views-slice
	signoff run signoff/tpe_slice.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_slice

$(eval $(call stage,tpe_top,floorplan,$(TOP_SYNTH)/tpe_top.v $(SLICE_VIEWS)/tpe_slice.lef $(SLICE_VIEWS)/tpe_slice_SS.lib))
$(eval $(call stage,tpe_top,power,$(TOP_STAGES)/floorplan/tpe_top.def))
$(eval $(call stage,tpe_top,scan,$(TOP_STAGES)/power/tpe_top.def))
$(eval $(call stage,tpe_top,place,$(TOP_STAGES)/scan/tpe_top.def))

place-top: $(TOP_STAGES)/place/tpe_top.def

$(eval $(call stage,tpe_top,stitch,$(TOP_STAGES)/place/tpe_top.def))
# The routed slice's port registers, whose clock the top's tree balances
SLICE_PORTS := $(TOP_STAGES)/slice_ports

$(SLICE_PORTS)/%.txt: $(SLICE_FINAL) $(SLICE_SDC) flow/tpe_top/slice_ports.tcl flow/tpe_top/config.tcl
	$(call layout,flow/tpe_top/slice_ports.tcl,$(SLICE_PORTS)/slice_ports_$*.log,SLICE_CORNER=$*)

$(eval $(call stage,tpe_top,clock,$(TOP_STAGES)/stitch/tpe_top.def flow/tpe_top/stages.tcl $(SLICE_PORTS)/SS.txt $(SLICE_PORTS)/FF.txt))
$(eval $(call stage,tpe_top,route,$(TOP_STAGES)/clock/tpe_top.def flow/tpe_top/stages.tcl))
$(eval $(call stage,tpe_top,final,$(TOP_STAGES)/route/tpe_top.def flow/tpe_top/stages.tcl))

TOP_FINAL := $(TOP_STAGES)/final/tpe_top.def
TOP_GDS   := $(TOP_STAGES)/final/tpe_top.gds

# KLayout merges the kit's cells and the slice's own layout into the routed
# top. The SRAMs have no layout in the kit and stay empty cells.
$(TOP_STAGES)/final/gds.sha: $(TOP_FINAL) $(SLICE_GDS) FORCE
	$(call hash_inputs,$(KIT_LEFS),$(TOP_FINAL) $(SLICE_GDS) $(SLICE_VIEWS)/tpe_slice.lef flow/common/gds.py)

$(TOP_GDS): $(TOP_STAGES)/final/gds.sha
	klayout -zz -r flow/common/gds.py -rd design=tpe_top -rd def_file=$(TOP_FINAL) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files='$(KIT_LEFS) $(SLICE_VIEWS)/tpe_slice.lef' \
	    -rd cell_gds='$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	    -rd block_gds=$(SLICE_GDS) -rd empty_cells='fakeram.*' \
	    2>&1 | grep -v 'DEF UNITS does not match' | tee $(@D)/gds.log
	test -s $@

# The final picture comes from the merged GDS, so that the slices' SRAMs and
# cells show, with the M8 and M9 mesh left out.
$(TOP_STAGES)/final/picture.sha: $(TOP_GDS) FORCE
	$(call hash_inputs,,$(TOP_GDS) flow/common/gds_picture.py)

$(TOP_STAGES)/final/tpe_top.png: $(TOP_STAGES)/final/picture.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds_picture.py -rd design=tpe_top \
	    -rd gds_file=$(TOP_GDS) -rd picture_file=$@ -rd lef_files='$(filter %fakeram_256x64.lef %fakeram7_64x256.lef,$(KIT_LEFS))' \
	    -rd empty_cells='fakeram.*' -rd frames='u_slice0 u_slice1 u_slice2 u_slice3' > $(@D)/picture.log 2>&1
	test -s $@

# Hand-off views: the abstract, netlist and constraints with the slow view,
# then the typical and fast views, one corner a session
TOP_VIEWS := $(BUILD)/tpe_top/views

$(TOP_VIEWS)/inputs.sha: $(TOP_FINAL) FORCE
	$(call hash_inputs,$(LAYOUT_SETTINGS),$(TOP_FINAL) $(TOP_SDC) $(wildcard flow/common/*.tcl) flow/tpe_top/config.tcl flow/tpe_top/stages.tcl flow/tpe_top/views.tcl)

$(TOP_VIEWS)/tpe_top_%.lib: $(TOP_VIEWS)/inputs.sha
	$(call layout,flow/tpe_top/views.tcl,$(TOP_VIEWS)/views_$*.log,VIEW_CORNER=$*)

$(TOP_VIEWS)/tpe_top.lef $(TOP_VIEWS)/tpe_top.v $(TOP_VIEWS)/tpe_top.sdc: $(TOP_VIEWS)/tpe_top_SS.lib

$(TOP_VIEWS)/tpe_top.spef: $(TOP_FINAL)
	mkdir -p $(@D)
	cp $(TOP_STAGES)/final/tpe_top.spef $@

.PHONY: final-top picture-top views-top signoff-top

final-top: $(TOP_GDS)

picture-top: $(TOP_STAGES)/final/tpe_top.png

views-top: $(foreach view,lef v sdc spef,$(TOP_VIEWS)/tpe_top.$(view)) \
           $(foreach corner,SS TT FF,$(TOP_VIEWS)/tpe_top_$(corner).lib)

signoff-top: $(TOP_GDS) views-top
	signoff run signoff/tpe_top.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_top

FORCE:

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# Checks that the sign-off command does not make: the four-state reset of
# the RTL and of the final netlists, scan shift at both levels, flat timing,
# and the targets. Each level's netlist and parasitics come from its newest
# stage database, unless SLICE_STAGE or TOP_STAGE names one.
CHECKS       := $(BUILD)/checks
EXPORT       := $(CHECKS)/export
STAGE_ORDER  := final finish route groute cts clock stitch place
newest_stage  = $(firstword $(foreach stage,$(STAGE_ORDER),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).odb),$(stage))))
SLICE_STAGE  ?= $(call newest_stage,tpe_slice)
TOP_STAGE    ?= $(call newest_stage,tpe_top)
EXPORTS      := $(EXPORT)/tpe_slice/tpe_slice.v $(EXPORT)/tpe_top/tpe_top.v

.PHONY: checks xprop xprop-netlist xprop-netlist-test scan-shift scan-shift-slice scan-shift-top \
        flat-timing targets bus-plan slice-budgets

checks: xprop xprop-netlist xprop-netlist-test scan-shift flat-timing targets

# $(call export_level,LEVEL,STAGE)
define export_level
$(EXPORT)/$(1)/inputs.sha: FORCE
	$$(call hash_inputs,$(2) $$(LAYOUT_SETTINGS),$(BUILD)/$(1)/$(2)/$(1).odb scripts/export_level.tcl)

$(EXPORT)/$(1)/$(1).v: $(EXPORT)/$(1)/inputs.sha
	$$(call layout,scripts/export_level.tcl,$(EXPORT)/$(1).log,EXPORT_LEVEL=$(1) EXPORT_STAGE=$(2) EXPORT_DIR=$$(@D))
endef

$(eval $(call export_level,tpe_slice,$(SLICE_STAGE)))
$(eval $(call export_level,tpe_top,$(TOP_STAGE)))

# Four-state reset of the top's RTL
XPROP := $(CHECKS)/xprop

xprop:
	mkdir -p $(XPROP)
	printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macros/*.sv $(TOP_FILES) tb/xprop_tb.sv > $(XPROP)/files.f
	$(call simulate,$(XPROP)/files.f,xprop_tb,$(XPROP)/sim.log)
	grep 'XPROP outputs known' $(XPROP)/sim.log

# The same reset on the final netlists: the top's, with the slice netlist in
# its four instances, on the kit's cell models and the SRAM models. The
# testbench's netlist variant also judges each slice instance's controls.
XPROP_NETLIST := $(CHECKS)/xprop_netlist

xprop-netlist: $(EXPORTS)
	python3 scripts/xprop_netlist.py prepare --netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v --out $(XPROP_NETLIST)
	$(call simulate,$(XPROP_NETLIST)/files.f,xprop_tb,$(XPROP_NETLIST)/sim.log,$(SIM_NETLIST_OPTIONS))
	grep 'XPROP outputs known' $(XPROP_NETLIST)/sim.log

# The check's own test: in a copy of one level's netlist, the flop that
# drives one control output keeps its power-up unknown, and the same run
# must fail on that output. One cut for each clock and level.
XPROP_CUTS := tpe_top.cpl_valid tpe_top.ahb_readyout tpe_slice.arr_ready

xprop-netlist-test: $(XPROP_CUTS:%=$(XPROP_NETLIST)/cut/%/judge.txt)

$(XPROP_NETLIST)/cut/%/judge.txt: $(EXPORTS) scripts/xprop_netlist.py tb/xprop_tb.sv FORCE
	python3 scripts/xprop_netlist.py prepare --netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v --cut $* --out $(@D)
	$(call simulate_status,$(@D)/files.f,xprop_tb,$(@D)/sim.log,$(SIM_NETLIST_OPTIONS))
	python3 scripts/xprop_netlist.py judge --log $(@D)/sim.log --port $(lastword $(subst ., ,$*)) | tee $@

# Scan shift through every chain, each chain's length and inversion against
# the stitched netlist and the stitching log
SCAN := $(CHECKS)/scan

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(EXPORT)/tpe_slice/tpe_slice.v
	python3 scripts/scan_shift.py prepare --level tpe_slice --netlist $< \
	    --flow-log $(BUILD)/tpe_slice/place/place.log --out $(SCAN)/tpe_slice
	$(call simulate,$(SCAN)/tpe_slice/files.f,scan_shift_tb,$(SCAN)/tpe_slice/sim.log,$(SIM_NETLIST_OPTIONS))
	python3 scripts/scan_shift.py judge --out $(SCAN)/tpe_slice --log $(SCAN)/tpe_slice/sim.log

scan-shift-top: $(EXPORTS)
	python3 scripts/scan_shift.py prepare --level tpe_top --netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v \
	    --flow-log $(BUILD)/tpe_top/stitch/stitch.log --out $(SCAN)/tpe_top
	$(call simulate,$(SCAN)/tpe_top/files.f,scan_shift_tb,$(SCAN)/tpe_top/sim.log,$(SIM_NETLIST_OPTIONS))
	python3 scripts/scan_shift.py judge --out $(SCAN)/tpe_top --log $(SCAN)/tpe_top/sim.log

# Flat timing of the top with the four slices, one session for each mode
# and corner. Each run writes its figures and the slack of each slice
# port group whatever its result, and the target fails unless all four pass.
FLAT      := $(CHECKS)/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_FILES := $(FLAT_RUNS:%=$(FLAT)/%/figures.txt)

$(FLAT)/%/figures.txt: $(EXPORTS) scripts/flat_timing.tcl scripts/slice_budgets.tcl FORCE
	$(call layout,scripts/flat_timing.tcl,$(FLAT)/$*.log,FLAT_RUN=$* FLAT_INPUTS=$(EXPORT) FLAT_DIR=$(@D))

flat-timing: $(FLAT_FILES)
	@for figures in $^; do grep -H '^result' $$figures || echo "$$figures: no result"; done
	@for figures in $^; do grep -q '^result PASS$$' $$figures || exit 1; done

# Targets that the sign-off reports and the flat timing figures give
targets: $(FLAT)/func_SS/figures.txt $(FLAT)/func_FF/figures.txt
	python3 scripts/check_targets.py --slice-def $(BUILD)/tpe_slice/$(SLICE_STAGE)/tpe_slice.def \
	    --top-def $(BUILD)/tpe_top/$(TOP_STAGE)/tpe_top.def --lef-dir $(PLATFORM_DIR)/lef \
	    --lef-dir $(SLICE_VIEWS) --signoff $(BUILD)/signoff --flat $(FLAT)

# The bus plan's table, from the same runs and the bench's latency run, as
# the full sign-off runs or the bench targets left it
BENCH_LATENCY_LOG ?= $(firstword $(wildcard $(foreach run,tpe_top tpe_top.bench tpe_slice tpe_slice.bench,\
                       $(BUILD)/signoff/$(run)/bench/run.test=latency.log)))

bus-plan: $(FLAT)/func_SS/figures.txt $(FLAT)/func_FF/figures.txt
	python3 scripts/bus_plan.py --top-netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v --top-def $(BUILD)/tpe_top/$(TOP_STAGE)/tpe_top.def \
	    --flat $(FLAT) --bench-log '$(BENCH_LATENCY_LOG)' --doc doc/bus_plan.rst

# The slice budgets table, and whether the one set holds at all four slices
slice-budgets: $(FLAT_FILES)
	python3 scripts/slice_budgets.py --flat $(FLAT) --constraints constraints --build $(BUILD) \
	    --doc doc/slice_budgets.rst

# The integration datasheet's south pin table, from the final layout as the
# last layout run left it, or from SOUTH_PINS_DEF with its SOUTH_PINS_COMMIT
SOUTH_PINS_DEF    ?= $(TOP_FINAL)
SOUTH_PINS_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: south-pins

south-pins:
	python3 scripts/south_pins.py --def $(SOUTH_PINS_DEF) --commit $(SOUTH_PINS_COMMIT) \
	    --out doc/south_pins.rst

# Hold cells of the routed slice by path class, mode and cause. The table
# fails unless its classes hold every cell that the pattern names and the
# stage summary counts.
HOLD         := $(CHECKS)/hold
HOLD_PATTERN ?= hold*

.PHONY: hold-cells

hold-cells:
	$(call layout,scripts/hold_cells.tcl,$(HOLD)/hold_cells.log,HOLD_STAGE=$(SLICE_STAGE) HOLD_DIR=$(HOLD) HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench with its coverage and mutants on both levels of release 1.0 and
# of release 1.1, the slice through placement with its equivalence and
# floorplan checks, and the early constraint checks of both levels.
.PHONY: ci ci-bench ci-bench-eco1-top ci-bench-eco1-slice floorplan-check-slice

ci: ci-bench place-slice floorplan-check-slice equiv-slice-placed early-slice early-top

# The two levels of release 1.1 run side by side, each on its own threads,
# to halve the time that they add.
ci-bench: eco1-source
	signoff run signoff/tpe_top.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/tpe_top.ci
	signoff run signoff/tpe_slice.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/tpe_slice.ci
	$(MAKE) -j 2 --output-sync=target ci-bench-eco1-top ci-bench-eco1-slice

ci-bench-eco1-top ci-bench-eco1-slice: ci-bench-eco1-%:
	signoff run signoff/tpe_$*_eco1.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/tpe_$*_eco1.ci

CI_CHECKS := lock,design,bench,coverage,mutants

floorplan-check-slice: $(SLICE_PLACED)
	python3 scripts/check_floorplan.py $(SLICE_PLACED) --chains

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level's views are copied to a folder of their own with a manifest and
# are then read back at SS, in a fresh session for each mode. These sessions
# are short and take HANDOFF_THREADS, which is left out of their stamps.
HANDOFF         := $(BUILD)/handoff
READBACK        := $(HANDOFF)/readback
HANDOFF_THREADS ?= 2
MODES           := func shift

# Constraints of each mode as OpenROAD writes them from the final DEF, with
# the mean clock arrivals resolved to reference pins
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

$(SLICE_VIEWS)/sdc.sha: $(SLICE_FINAL) FORCE
	$(call hash_inputs,$(OPENROAD_VERSION),$(SLICE_FINAL) $(SLICE_STAGES)/final/tpe_slice.spef $(SLICE_SDC) \
	    /opt/signoff/sdc.tcl flow/common/session.tcl flow/tpe_slice/config.tcl scripts/mode_sdc.tcl)

$(SLICE_VIEWS)/tpe_slice.%.sdc: $(SLICE_VIEWS)/sdc.sha
	SDC_LEVEL=tpe_slice SDC_MODE=$* openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/mode_sdc.tcl \
	    > $(SLICE_VIEWS)/sdc_$*.log 2>&1

$(TOP_VIEWS)/sdc.sha: $(TOP_FINAL) FORCE
	$(call hash_inputs,$(OPENROAD_VERSION),$(TOP_FINAL) $(TOP_STAGES)/final/tpe_top.spef $(TOP_SDC) \
	    $(SLICE_VIEWS)/tpe_slice.lef $(SLICE_VIEWS)/tpe_slice_SS.lib /opt/signoff/sdc.tcl \
	    flow/common/session.tcl flow/tpe_top/config.tcl scripts/mode_sdc.tcl)

$(TOP_VIEWS)/tpe_top.%.sdc: $(TOP_VIEWS)/sdc.sha
	SDC_LEVEL=tpe_top SDC_MODE=$* openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/mode_sdc.tcl \
	    > $(TOP_VIEWS)/sdc_$*.log 2>&1

# The final stage writes its netlist and parasitics beside its DEF
$(SLICE_STAGES)/final/tpe_slice.v $(SLICE_STAGES)/final/tpe_slice.spef: $(SLICE_FINAL)
$(TOP_STAGES)/final/tpe_top.spef: $(TOP_FINAL)

# The top's netlist is the one without fill, from its views
SLICE_HANDOFF_SOURCES := $(SLICE_GDS) $(SLICE_VIEWS)/tpe_slice.lef \
                         $(foreach corner,SS TT FF,$(SLICE_VIEWS)/tpe_slice_$(corner).lib) \
                         $(SLICE_STAGES)/final/tpe_slice.v $(SLICE_STAGES)/final/tpe_slice.spef \
                         $(foreach mode,$(MODES),$(SLICE_VIEWS)/tpe_slice.$(mode).sdc)
TOP_HANDOFF_SOURCES   := $(TOP_GDS) $(TOP_VIEWS)/tpe_top.lef \
                         $(foreach corner,SS TT FF,$(TOP_VIEWS)/tpe_top_$(corner).lib) \
                         $(TOP_VIEWS)/tpe_top.v $(TOP_STAGES)/final/tpe_top.spef \
                         $(foreach mode,$(MODES),$(TOP_VIEWS)/tpe_top.$(mode).sdc)

# $(call handoff_view,LEVEL,SOURCE)
define handoff_view
$(HANDOFF)/$(1)/$(notdir $(2)): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach source,$(SLICE_HANDOFF_SOURCES),$(eval $(call handoff_view,tpe_slice,$(source))))
$(foreach source,$(TOP_HANDOFF_SOURCES),$(eval $(call handoff_view,tpe_top,$(source))))

SLICE_HANDOFF := $(addprefix $(HANDOFF)/tpe_slice/,$(notdir $(SLICE_HANDOFF_SOURCES)))
TOP_HANDOFF   := $(addprefix $(HANDOFF)/tpe_top/,$(notdir $(TOP_HANDOFF_SOURCES)))

# The manifest is rewritten only when a view or the commit changes
$(HANDOFF)/tpe_slice/MANIFEST.csv: $(SLICE_HANDOFF) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level tpe_slice --folder $(HANDOFF) > /dev/null

$(HANDOFF)/tpe_top/MANIFEST.csv: $(TOP_HANDOFF) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level tpe_top --folder $(HANDOFF) > /dev/null

# pass is written only when every view loads. The top also reads the
# slice's abstract and SS view from the slice's folder.
READBACK_FILES := scripts/handoff_readback.py scripts/handoff_readback.tcl scripts/handoff_manifest.py
READBACK_KIT    = --lefs '$(KIT_LEFS)' --libs '$(CELL_LIBS_SS) $(SRAM_LIBS)'

$(READBACK)/tpe_slice/pass: $(HANDOFF)/tpe_slice/MANIFEST.csv $(READBACK_FILES)
	rm -f $@
	python3 scripts/handoff_readback.py --level tpe_slice --folder $(HANDOFF) --out $(@D) \
	    --threads $(HANDOFF_THREADS) $(READBACK_KIT)
	touch $@

$(READBACK)/tpe_top/pass: $(HANDOFF)/tpe_top/MANIFEST.csv $(HANDOFF)/tpe_slice/MANIFEST.csv $(READBACK_FILES)
	rm -f $@
	python3 scripts/handoff_readback.py --level tpe_top --folder $(HANDOFF) --out $(@D) \
	    --threads $(HANDOFF_THREADS) $(READBACK_KIT)
	touch $@

.PHONY: handoff readback

readback: $(READBACK)/tpe_slice/pass $(READBACK)/tpe_top/pass

handoff: views-slice views-top readback picture-slice picture-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The top's whole run reads the slice's report, so it waits for it, but the
# top's layout runs beside the slice's sign-off. Make looks for the slice's
# timing view when it starts, so the top is synthesized by a make that
# starts after the view is written. The project's own checks follow on the
# final layouts of both levels.
.PHONY: signoff layout-top

layout-top: $(TOP_GDS) views-top

signoff:
	$(MAKE) views-slice
	$(MAKE) -j 2 signoff-slice layout-top
	$(MAKE) signoff-top
	$(MAKE) checks bus-plan slice-budgets south-pins hold-cells

include eco/eco1.mk
