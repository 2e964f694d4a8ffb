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
SLICE_SDC   := constraints/tpe_slice_1ghz.func.sdc constraints/tpe_slice_1ghz.shift.sdc constraints/tpe_slice.sdc
SLICE_SYNTH := $(BUILD)/tpe_slice/synth

$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl tools/units.awk)

$(SLICE_SYNTH)/tpe_slice.v: $(SLICE_SYNTH)/inputs.sha
	rm -rf $(SLICE_SYNTH)/stages
	$(call synthesize,tpe_slice,$(SLICE_SYNTH),$(SLICE_FILES),constraints/tpe_slice_1ghz.func.sdc,,)
	cp $(SLICE_SDC) $(SLICE_SYNTH)/

synth-slice: $(SLICE_SYNTH)/tpe_slice.v

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------
# The slice is a black box, timed by its slow view once the slice's layout
# has written one. The view is looked for when make starts, so the first run
# that writes it synthesizes the top without it, and the next run again.
TOP_FILES  := $(call design_files,tpe_top)
TOP_SDC    := constraints/tpe_top_1ghz.func.sdc constraints/tpe_top_1ghz.shift.sdc constraints/tpe_top.sdc
TOP_SYNTH  := $(BUILD)/tpe_top/synth
SLICE_VIEW := $(wildcard $(BUILD)/tpe_slice/views/tpe_slice_SS.lib)

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS),$(TOP_FILES) $(TOP_SDC) $(SLICE_VIEW) tools/synth.tcl tools/units.awk)

$(TOP_SYNTH)/tpe_top.v: $(TOP_SYNTH)/inputs.sha
	rm -rf $(TOP_SYNTH)/stages
	$(call synthesize,tpe_top,$(TOP_SYNTH),$(TOP_FILES),constraints/tpe_top_1ghz.func.sdc,tpe_slice,$(SLICE_VIEW))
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

# The equivalence check's own test: a copy of the placed slice netlist with
# one gate's function changed must be found to differ from the RTL. A run
# that ends without that verdict fails the test, as does a pass.
EQUIV_TEST := $(REAL_BUILD)/tpe_slice/equiv_test

.PHONY: equiv-test

$(EQUIV_TEST)/run/pass: FORCE
	rm -f $@
	@echo "netlist: $(EQUIV_TEST)/planted.v"
	$(call equivalence,tpe_slice,$(@D),$(EQUIV_TEST)/planted.v,$(SLICE_FILES),scan_out,$(SLICE_SYNTH)/stages)
	touch $@

equiv-test: $(BUILD)/tpe_slice/place/tpe_slice.def
	mkdir -p $(EQUIV_TEST)
	python3 scripts/plant_difference.py $(SLICE_PLACED_NETLIST) $(EQUIV_TEST)/planted.v | tee $(EQUIV_TEST)/plant.log
	if $(MAKE) --no-print-directory $(EQUIV_TEST)/run/pass > $(EQUIV_TEST)/run.log 2>&1; then \
	  echo "the planted difference passed"; exit 1; fi
	$(call equivalence_differs,$(EQUIV_TEST)/run.log) | tee $(EQUIV_TEST)/judge.txt

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/tpe_slice.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/tpe_slice.bench

bench-top:
	signoff run signoff/tpe_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/tpe_top.bench

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
# Kit cells that the RTL instantiates take these models in the simulator.
# The sign-off bench has its own.
KIT_CELL_MODELS := $(wildcard rtl/cells/*.sv)

# Each unit bench of tests/unit runs in the simulator from the project's
# root. A run passes when the simulator exits with 0 and the bench's pass
# line is in its log. The top's bench takes the revision that the top's
# design file hands the bench, and its tests run at the clk period of each
# speed grade.
UNIT     := $(BUILD)/unit
bench_revision = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["TPE_REVISION"])' designs/$(1).json)
REVISION := $(call bench_revision,tpe_top)
ifneq ($(REVISION),$(call bench_revision,tpe_slice))
$(error the design files of the top and the slice give the bench different revisions)
endif
UNIT_TOP_TESTS := spine registers core_reset fabric_reset
UNIT_RUNS      := scoreboard slice_units slice_whole $(UNIT_TOP_TESTS:%=top_%) sram_gates

# The 1 GHz runs stay out of UNIT_RUNS, whose names the ECO's unit bench
# takes for rules of its own
UNIT_1GHZ_RUNS := $(UNIT_TOP_TESTS:%=top_%_1ghz)

# $(call unit_run,NAME,FILELIST_OPTION,TOP,OPTIONS,PASS_LINE)
define unit_run
$(UNIT)/$(1).txt: FORCE
	mkdir -p $$(@D)
	echo '$(2)' > $$(@D)/$(1).f
	$$(call simulate_status,$$(@D)/$(1).f,$(3),$$(@D)/$(1).log,$(4))
	if [ "$$$$(cat $$(@D)/$(1).log.status)" = 0 ] && grep -q '^$(5)' $$(@D)/$(1).log; then verdict=PASS; \
	else verdict=FAIL; fi; \
	printf '%-22s %-5s exit %s\n' '$(1)' "$$$$verdict" "$$$$(cat $$(@D)/$(1).log.status)" > $$@
endef

$(eval $(call unit_run,scoreboard,-F tests/unit/scoreboard/files.f,tb,,PASS unit scoreboard))
$(eval $(call unit_run,slice_units,-F tests/unit/slice/files.f,tb,-G WHOLE=0,PASS unit slice$(comma) units))
$(eval $(call unit_run,slice_whole,-F tests/unit/slice/files.f,tb,-G WHOLE=1,PASS unit slice$(comma) whole))
$(foreach test,$(UNIT_TOP_TESTS),$(eval $(call unit_run,top_$(test),-f tests/unit/top/files.f,tpe_top_unit_tb,\
    "-DTPE_REVISION=$(REVISION)" +test=$(test),UNIT PASS $(test))))
$(foreach test,$(UNIT_TOP_TESTS),$(eval $(call unit_run,top_$(test)_1ghz,-f tests/unit/top/files.f,tpe_top_unit_tb,\
    "-DTPE_REVISION=$(REVISION)" +test=$(test) +period_ns=1.0,UNIT PASS $(test))))

# The SRAM clock gates are judged on the whole top, from the design file's
# sources
SRAM_GATE_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) $(wildcard rtl/macros/*.sv) $(TOP_FILES)

$(eval $(call unit_run,sram_gates,$(SRAM_GATE_FILES) tests/unit/sram_gates/tb.sv,sram_gate_tb,,UNIT PASS sram_gates))

# The release queue bench fills the queue of slice 0 with rel_ready low and
# then opens the port steadily or at random, at the clk period of each grade.
# Its runs stay out of UNIT_RUNS for the same reason as the 1 GHz runs.
QUEUE_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) $(wildcard rtl/macros/*.sv) $(TOP_FILES) \
               tests/queue/tpe_queue_tb.sv
QUEUE_RUNS  := queue_steady queue_random queue_steady_1ghz queue_random_1ghz

$(eval $(call unit_run,queue_steady,$(QUEUE_FILES),tpe_queue_tb,+ready=steady +period_ns=1.25,BENCH PASS))
$(eval $(call unit_run,queue_random,$(QUEUE_FILES),tpe_queue_tb,+ready=random +seed=1 +period_ns=1.25,BENCH PASS))
$(eval $(call unit_run,queue_steady_1ghz,$(QUEUE_FILES),tpe_queue_tb,+ready=steady +period_ns=1.0,BENCH PASS))
$(eval $(call unit_run,queue_random_1ghz,$(QUEUE_FILES),tpe_queue_tb,+ready=random +seed=1 +period_ns=1.0,BENCH PASS))

# The burst bench runs release bursts on several counters of slice 0 beside
# arrival streams, posts and COUNT reads, at the clk period of each grade
BURST_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) $(wildcard rtl/macros/*.sv) $(TOP_FILES) \
               tests/bursts/tpe_burst_tb.sv
BURST_TESTS := rate overflow stream walks reads
BURST_RUNS  := $(BURST_TESTS:%=burst_%) $(BURST_TESTS:%=burst_%_1ghz)

$(foreach test,$(BURST_TESTS),$(eval $(call unit_run,burst_$(test),$(BURST_FILES),tpe_burst_tb,+test=$(test) +period_ns=1.25,BENCH PASS)))
$(foreach test,$(BURST_TESTS),$(eval $(call unit_run,burst_$(test)_1ghz,$(BURST_FILES),tpe_burst_tb,+test=$(test) +period_ns=1.0,BENCH PASS)))

.PHONY: unit-bench queue-bench burst-bench revision-test sram-gate-test bridge-mutant-test

unit-bench: $(UNIT_RUNS:%=$(UNIT)/%.txt) $(UNIT_1GHZ_RUNS:%=$(UNIT)/%.txt) $(QUEUE_RUNS:%=$(UNIT)/%.txt) $(BURST_RUNS:%=$(UNIT)/%.txt)
	cat $^ | tee $(UNIT)/summary.txt
	awk '$$2 != "PASS" { bad = 1 } END { exit bad }' $(UNIT)/summary.txt

queue-bench: $(QUEUE_RUNS:%=$(UNIT)/%.txt)
	cat $^ | tee $(UNIT)/queue_summary.txt
	awk '$$2 != "PASS" { bad = 1 } END { exit bad }' $(UNIT)/queue_summary.txt

burst-bench: $(BURST_RUNS:%=$(UNIT)/%.txt)
	cat $^ | tee $(UNIT)/burst_summary.txt
	awk '$$2 != "PASS" { bad = 1 } END { exit bad }' $(UNIT)/burst_summary.txt

# The bench's own test of the revision byte: the register test passes with
# the revision of the design file and must fail on the ID with any other.
REVISION_TEST  := $(BUILD)/revision_test
OTHER_REVISION := $(shell python3 -c 'import sys; r = sys.argv[1].split("h")[-1]; print("8\x27h%02x" % (int(r, 16) ^ 0x01))' "$(REVISION)")

revision-test:
	mkdir -p $(REVISION_TEST)
	printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) rtl/macros/*.sv $(TOP_FILES) tb/tpe_top_tb.sv > $(REVISION_TEST)/files.f
	$(call simulate_status,$(REVISION_TEST)/files.f,tpe_top_tb,$(REVISION_TEST)/same.log,"-DTPE_REVISION=$(REVISION)" +test=registers +period_ns=1.25)
	$(call simulate_status,$(REVISION_TEST)/files.f,tpe_top_tb,$(REVISION_TEST)/other.log,"-DTPE_REVISION=$(OTHER_REVISION)" +test=registers +period_ns=1.25)
	same=$$(grep -m 1 '^BENCH ' $(REVISION_TEST)/same.log || true); \
	other=$$(grep -m 1 '^CASE .* FAIL ID' $(REVISION_TEST)/other.log || true); \
	printf '%s\n' "revision $(REVISION): $$same" "revision $(OTHER_REVISION): $${other:-no failure on the ID}" \
	    | tee $(REVISION_TEST)/judge.txt; \
	test "$$same" = "BENCH PASS" && test -n "$$other" && grep -q '^BENCH FAIL' $(REVISION_TEST)/other.log

# The gate bench's own test: it passes with the design's clock gate and
# must fail on SRAMs clocked with their chip enable low when the gate's
# enable is forced high.
SRAM_GATE_TEST := $(BUILD)/sram_gate_test

sram-gate-test:
	mkdir -p $(SRAM_GATE_TEST)
	printf '%s\n' $(SRAM_GATE_FILES) tests/unit/sram_gates/tb.sv > $(SRAM_GATE_TEST)/design.f
	printf '%s\n' $(filter-out rtl/tpe_clock_gate.sv,$(SRAM_GATE_FILES)) tests/unit/sram_gates/open_gate.sv \
	    tests/unit/sram_gates/tb.sv > $(SRAM_GATE_TEST)/open.f
	$(call simulate_status,$(SRAM_GATE_TEST)/design.f,sram_gate_tb,$(SRAM_GATE_TEST)/design.log)
	$(call simulate_status,$(SRAM_GATE_TEST)/open.f,sram_gate_tb,$(SRAM_GATE_TEST)/open.log)
	design=$$(grep -m 1 '^UNIT \(PASS\|FAIL\) sram_gates' $(SRAM_GATE_TEST)/design.log || true); \
	open=$$(grep -m 1 '^UNIT \(PASS\|FAIL\) sram_gates' $(SRAM_GATE_TEST)/open.log || true); \
	stray=$$(grep -m 1 -o 'u_slice.* clocked with its chip enable low' $(SRAM_GATE_TEST)/open.log || true); \
	printf '%s\n' "design gate: $${design:-no verdict}" "open gate: $${open:-no verdict}, first: $${stray:-none}" \
	    | tee $(SRAM_GATE_TEST)/judge.txt; \
	test "$$design" = "UNIT PASS sram_gates" && test -n "$$stray" && test "$${open%% with*}" = "UNIT FAIL sram_gates"

# The top bench's own test on the bridge's reset: its core_reset test at
# 1 GHz passes with the design's bridge and must fail, both on the bridge's
# acknowledge rule and on STATUS, with a bridge whose resync_ack is left out
# of the core reset. The sed gives resync_ack in reset the value that its
# other branches give, as a stuck reset input of its logic does.
BRIDGE_MUTANT_TEST := $(BUILD)/bridge_mutant_test

bridge-mutant-test:
	mkdir -p $(BRIDGE_MUTANT_TEST)
	sed '/if (!rst_n) begin/,/end else/s/resync_ack <= 1.b0;/resync_ack <= resync_seen \&\& (resync_ack || !busy);/' \
	    rtl/tpe_cdc_bridge.sv > $(BRIDGE_MUTANT_TEST)/tpe_cdc_bridge.sv
	diff rtl/tpe_cdc_bridge.sv $(BRIDGE_MUTANT_TEST)/tpe_cdc_bridge.sv > $(BRIDGE_MUTANT_TEST)/mutant.diff || true
	test "$$(grep -c '^>' $(BRIDGE_MUTANT_TEST)/mutant.diff)" = 1
	sed 's|^rtl/tpe_cdc_bridge\.sv$$|$(BRIDGE_MUTANT_TEST)/tpe_cdc_bridge.sv|' tests/unit/top/files.f > $(BRIDGE_MUTANT_TEST)/mutant.f
	grep -qx '$(BRIDGE_MUTANT_TEST)/tpe_cdc_bridge.sv' $(BRIDGE_MUTANT_TEST)/mutant.f
	$(call simulate_status,tests/unit/top/files.f,tpe_top_unit_tb,$(BRIDGE_MUTANT_TEST)/design.log,"-DTPE_REVISION=$(REVISION)" +test=core_reset +period_ns=1.0)
	$(call simulate_status,$(BRIDGE_MUTANT_TEST)/mutant.f,tpe_top_unit_tb,$(BRIDGE_MUTANT_TEST)/mutant.log,"-DTPE_REVISION=$(REVISION)" +test=core_reset +period_ns=1.0)
	design=$$(grep -m 1 '^UNIT \(PASS\|FAIL\) core_reset' $(BRIDGE_MUTANT_TEST)/design.log || true); \
	mutant=$$(grep -m 1 '^UNIT \(PASS\|FAIL\) core_reset' $(BRIDGE_MUTANT_TEST)/mutant.log || true); \
	rule=$$(grep -m 1 -o '[0-9]*: the bridge.s resync acknowledge is high.*' $(BRIDGE_MUTANT_TEST)/mutant.log || true); \
	ports=$$(grep -m 1 -o '[0-9]*: STATUS in cycle .*' $(BRIDGE_MUTANT_TEST)/mutant.log || true); \
	printf '%s\n' "design bridge at 1 GHz: $${design:-no verdict}" "mutant bridge at 1 GHz: $${mutant:-no verdict}" \
	    "  first on the acknowledge rule: $${rule:-none}" "  first on STATUS: $${ports:-none}" \
	    | tee $(BRIDGE_MUTANT_TEST)/judge.txt; \
	test "$$design" = "UNIT PASS core_reset" && test -n "$$rule" && test -n "$$ports" \
	    && test "$${mutant%% with*}" = "UNIT FAIL core_reset"

# The control mutant that sets post_held in the core reset runs in lockstep
# with the original defer unit over the bench's runs and a stress case of
# core resets around posts, and every output must agree. The same lockstep
# must report a difference for a mutant that the ports show.
MUTANT_DIR   := $(BUILD)/mutant_post_held
MUTANT_TESTS := $(shell python3 -c 'import json; print(" ".join(a[6:] for a in json.load(open("designs/tpe_top.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
MUTANT_LOGS  := $(foreach test,$(MUTANT_TESTS),$(foreach seed,1 2 3,$(MUTANT_DIR)/runs/$(test).$(seed).log)) \
                $(foreach seed,1 2 3 4 5 6 7 8 9 10,$(MUTANT_DIR)/runs/store_stress.$(seed).log)
MUTANT_TOOLS := $(wildcard tests/mutant_post_held/*.py)

# $(call mutant_files,DIR,BENCH)
mutant_files = printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) rtl/macros/*.sv $(filter-out rtl/tpe_slice_defer.sv,$(TOP_FILES)) \
    $(1)/defer_original.sv $(1)/defer_mutant.sv $(1)/tpe_slice_defer.sv $(2)

.PHONY: mutant-post-held mutant-post-held-proof mutant-post-held-visible

$(MUTANT_DIR)/files.f: rtl/tpe_slice_defer.sv tb/tpe_top_tb.sv $(MUTANT_TOOLS)
	python3 tests/mutant_post_held/lockstep.py rtl/tpe_slice_defer.sv $(MUTANT_DIR)/lockstep
	python3 tests/mutant_post_held/stress.py tb/tpe_top_tb.sv $(MUTANT_DIR)/bench/tpe_top_tb.sv
	$(call mutant_files,$(MUTANT_DIR)/lockstep,$(MUTANT_DIR)/bench/tpe_top_tb.sv) > $@

$(MUTANT_DIR)/runs/%.log: $(MUTANT_DIR)/files.f
	$(call simulate_status,$<,tpe_top_tb,$@,"-DTPE_REVISION=$(REVISION)" +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) +period_ns=1.25)

mutant-post-held: $(MUTANT_LOGS)
	python3 tests/mutant_post_held/judge.py $^ | tee $(MUTANT_DIR)/summary.txt

# The proof shares every register but post_held, post_ready, the store and
# its read data between the original and the mutant. The data word is cut
# to 30 bits. Without the design's rule against reading the held post's
# entry the proof must fail.
mutant-post-held-proof:
	mkdir -p $(MUTANT_DIR)/proof
	cp rtl/tpe_pkg.sv tests/mutant_post_held/relation.sby $(MUTANT_DIR)/proof/
	python3 tests/mutant_post_held/product.py rtl/tpe_slice_defer.sv tests/mutant_post_held/relation.sv \
	    $(MUTANT_DIR)/proof/defer_product.sv 30
	cd $(MUTANT_DIR)/proof && sby -f relation.sby proof > proof.log 2>&1 || { tail -n 5 proof.log; exit 1; }
	tail -n 1 $(MUTANT_DIR)/proof/proof.log
	status=0; cd $(MUTANT_DIR)/proof && sby -f relation.sby open > open.log 2>&1 || status=$$?; \
	    tail -n 1 open.log; test $$status = 2

mutant-post-held-visible:
	python3 tests/mutant_post_held/lockstep.py --mutation landing rtl/tpe_slice_defer.sv $(MUTANT_DIR)/visible
	$(call mutant_files,$(MUTANT_DIR)/visible,tb/tpe_top_tb.sv) > $(MUTANT_DIR)/visible/files.f
	$(call simulate_status,$(MUTANT_DIR)/visible/files.f,tpe_top_tb,$(MUTANT_DIR)/visible/core_reset.log,"-DTPE_REVISION=$(REVISION)" +test=core_reset +period_ns=1.25)
	python3 tests/mutant_post_held/judge.py --expect-mismatch $(MUTANT_DIR)/visible/core_reset.log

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
# The stages find their inputs under BUILD, whatever folder it names
STAGE_FOLDERS = SLICE_BUILD_DIR=$(BUILD)/tpe_slice SLICE_NETLIST=$(SLICE_SYNTH)/tpe_slice.v \
                TOP_BUILD_DIR=$(BUILD)/tpe_top TOP_NETLIST=$(TOP_SYNTH)/tpe_top.v \
                SLICE_VIEWS=$(BUILD)/tpe_slice/views SLICE_FINAL=$(BUILD)/tpe_slice/final

define stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call hash_inputs,$$(LAYOUT_SETTINGS),$(3) $$(wildcard constraints/$(1)_1ghz.*sdc constraints/$(1).sdc flow/common/*.tcl) flow/$(1)/config.tcl flow/$(1)/$(2).tcl)

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2)/$(2).log,$$(STAGE_FOLDERS))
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
$(eval $(call stage,tpe_slice,cts,$(SLICE_PLACED) flow/tpe_slice/corners.tcl flow/tpe_slice/scan_order.tcl))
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
	$(call layout,flow/tpe_slice/views.tcl,$(SLICE_VIEWS)/views_$*.log,VIEW_CORNER=$* $(STAGE_FOLDERS))

$(SLICE_VIEWS)/tpe_slice.lef: $(SLICE_VIEWS)/tpe_slice_SS.lib

views-slice: $(SLICE_VIEWS)/tpe_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/tpe_slice_$(corner).lib) $(SLICE_GDS)

# The whole sign-off run of the slice, every mode at the slow and fast corner.
# After a change that moves the main figures, SIGNOFF_ARGS=--record writes
# them to runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=

signoff-slice: views-slice
	signoff run signoff/tpe_slice$(GRADE).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_slice$(GRADE)

$(eval $(call stage,tpe_top,floorplan,$(TOP_SYNTH)/tpe_top.v $(SLICE_VIEWS)/tpe_slice.lef $(SLICE_VIEWS)/tpe_slice_SS.lib))
$(eval $(call stage,tpe_top,power,$(TOP_STAGES)/floorplan/tpe_top.def))
$(eval $(call stage,tpe_top,scan,$(TOP_STAGES)/power/tpe_top.def))
$(eval $(call stage,tpe_top,place,$(TOP_STAGES)/scan/tpe_top.def))

place-top: $(TOP_STAGES)/place/tpe_top.def

$(eval $(call stage,tpe_top,stitch,$(TOP_STAGES)/place/tpe_top.def))
# The routed slice's port registers, whose clock the top's tree balances:
# their mean and each boundary port's earliest and latest (CORNER_ports.txt)
SLICE_PORTS := $(TOP_STAGES)/slice_ports

$(SLICE_PORTS)/%.txt: $(SLICE_FINAL) $(SLICE_SDC) flow/tpe_top/slice_ports.tcl flow/tpe_top/config.tcl
	$(call layout,flow/tpe_top/slice_ports.tcl,$(SLICE_PORTS)/slice_ports_$*.log,SLICE_CORNER=$* $(STAGE_FOLDERS))

$(eval $(call stage,tpe_top,clock,$(TOP_STAGES)/stitch/tpe_top.def flow/tpe_top/stages.tcl $(SLICE_PORTS)/SS.txt $(SLICE_PORTS)/FF.txt))
$(eval $(call stage,tpe_top,route,$(TOP_STAGES)/clock/tpe_top.def flow/tpe_top/stages.tcl))

# Hold is repaired on the extracted routes, which are then routed again
$(eval $(call stage,tpe_top,hold,$(TOP_STAGES)/route/tpe_top.def flow/tpe_top/stages.tcl))
$(eval $(call stage,tpe_top,final,$(TOP_STAGES)/hold/tpe_top.def flow/tpe_top/stages.tcl))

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
	$(call layout,flow/tpe_top/views.tcl,$(TOP_VIEWS)/views_$*.log,VIEW_CORNER=$* $(STAGE_FOLDERS))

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
	signoff run signoff/tpe_top$(GRADE).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_top$(GRADE)

# The 1 GHz sign-off of the same layouts, in the same make as the 800 MHz
# one, so that their shared views are made once
.PHONY: signoff-slice-1ghz signoff-top-1ghz grade-checks

signoff-slice-1ghz: views-slice
	signoff run signoff/tpe_slice_1ghz.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_slice_1ghz

signoff-top-1ghz: $(TOP_GDS) views-top
	signoff run signoff/tpe_top_1ghz.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/tpe_top_1ghz

FORCE:

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# Checks that the sign-off command does not make: the four-state reset of
# the RTL and of the final netlists, scan shift at both levels, flat timing,
# and the targets. They judge the layouts, views and sign-off runs of
# LAYOUT_BUILD, the current line's by default, and each of them can also be
# named on the command line. An ECO points them at its own build folder, its
# sign-off runs (SIGNOFF_SUFFIX) and its patched sources (RTL_PREFIX and
# RTL_DESIGN); its scan chains and hold cells' stages are those of its
# start (START_BUILD).
LAYOUT_BUILD   ?= $(BUILD)
LAYOUT_STAGE   := final

# Speed grade that the checks judge: empty for 800 MHz, _1ghz for 1 GHz.
# Both grades judge the same layouts. Each reads its own mode files and
# sign-off runs, and writes its own flat timing, targets and tables.
GRADE ?=
ifneq ($(filter-out _1ghz,$(GRADE)),)
$(error GRADE is '$(GRADE)': empty for 800 MHz, or _1ghz)
endif
SIGNOFF_SUFFIX ?=
RTL_PREFIX     ?=
RTL_DESIGN     ?= tpe_top
START_BUILD    ?= $(BUILD)

SLICE_LAYOUT_DIR := $(LAYOUT_BUILD)/tpe_slice/$(LAYOUT_STAGE)
SLICE_DB         := $(SLICE_LAYOUT_DIR)/tpe_slice.odb
SLICE_DEF        := $(SLICE_LAYOUT_DIR)/tpe_slice.def
SLICE_VERILOG    := $(SLICE_LAYOUT_DIR)/tpe_slice.v
SLICE_SPEF       := $(SLICE_LAYOUT_DIR)/tpe_slice.spef
SLICE_LAYOUT     := $(SLICE_LAYOUT_DIR)/tpe_slice.gds
SLICE_VIEW_DIR   := $(LAYOUT_BUILD)/tpe_slice/views
SLICE_STITCH_LOG := $(START_BUILD)/tpe_slice/cts/cts.log
SLICE_SIGNOFF    := $(BUILD)/signoff/tpe_slice$(GRADE)$(SIGNOFF_SUFFIX)

# The top's netlist is the one without fill, from its views
TOP_LAYOUT_DIR   := $(LAYOUT_BUILD)/tpe_top/$(LAYOUT_STAGE)
TOP_DB           := $(TOP_LAYOUT_DIR)/tpe_top.odb
TOP_DEF          := $(TOP_LAYOUT_DIR)/tpe_top.def
TOP_VERILOG      := $(LAYOUT_BUILD)/tpe_top/views/tpe_top.v
TOP_SPEF         := $(TOP_LAYOUT_DIR)/tpe_top.spef
TOP_LAYOUT       := $(TOP_LAYOUT_DIR)/tpe_top.gds
TOP_VIEW_DIR     := $(LAYOUT_BUILD)/tpe_top/views
TOP_STITCH_LOG   := $(START_BUILD)/tpe_top/clock/clock.log
TOP_SIGNOFF      := $(BUILD)/signoff/tpe_top$(GRADE)$(SIGNOFF_SUFFIX)

CHECKS  := $(LAYOUT_BUILD)/checks

# The generated tables of the datasheet are the current line's. Those of
# other layouts go to their checks folder, and so do those of a release run
# (RELEASE_RUN=1), which must leave the checkout as it was committed and
# records no figures.
RELEASE_RUN ?=
DOC_DIR     := $(if $(RELEASE_RUN),$(CHECKS),$(if $(filter $(BUILD),$(LAYOUT_BUILD)),doc,$(CHECKS)))

ifneq ($(RELEASE_RUN),)
ifneq ($(filter --record,$(SIGNOFF_ARGS)),)
$(error a release run records no figures, so SIGNOFF_ARGS must not hold --record)
endif
endif

# A release run judges both levels by the release bars, with nothing open
ifneq ($(RELEASE_RUN),)
override SIGNOFF_ARGS += --release
endif
EXPORT  := $(CHECKS)/export
EXPORTS := $(EXPORT)/tpe_slice/tpe_slice.v $(EXPORT)/tpe_top/tpe_top.v

# Every check's log opens with the layouts and sign-off runs that it read
DATABASE_LINES := 'database: $(SLICE_DB)' 'database: $(TOP_DB)'
SIGNOFF_LINES  := 'signoff: $(SLICE_SIGNOFF)' 'signoff: $(TOP_SIGNOFF)'

# $(call begin_log,LOG,LINES)
define begin_log
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) > $(1)
endef

.PHONY: checks xprop xprop-netlist xprop-netlist-test scan-shift scan-shift-slice scan-shift-top \
        flat-timing targets bus-plan slice-budgets

checks: xprop xprop-netlist xprop-netlist-test scan-shift flat-timing targets

# What each speed grade judges of its own
grade-checks: flat-timing targets bus-plan slice-budgets slice-budgets-test

# Netlist and parasitics of each level's database. The top reads the
# slice's abstract and slow view.
# $(call export_level,LEVEL,DATABASE,INPUTS)
define export_level
$(EXPORT)/$(1)/inputs.sha: FORCE
	$$(call hash_inputs,$(2) $$(LAYOUT_SETTINGS),$(2) $(3) scripts/export_level.tcl)

$(EXPORT)/$(1)/$(1).v: $(EXPORT)/$(1)/inputs.sha
	$$(call layout,scripts/export_level.tcl,$(EXPORT)/$(1).log,EXPORT_LEVEL=$(1) EXPORT_DB=$(2) EXPORT_DIR=$$(@D) SLICE_VIEWS=$(SLICE_VIEW_DIR))
endef

$(eval $(call export_level,tpe_slice,$(SLICE_DB)))
$(eval $(call export_level,tpe_top,$(TOP_DB),$(SLICE_VIEW_DIR)/tpe_slice.lef $(SLICE_VIEW_DIR)/tpe_slice_SS.lib))

# Four-state reset of the top's RTL, from the release's own sources
XPROP := $(CHECKS)/xprop

xprop: $(if $(RTL_PREFIX),$(RTL_PREFIX)applied)
	$(call begin_log,$(XPROP)/check.log,'design: designs/$(RTL_DESIGN).json')
	printf '%s\n' $(RTL_PREFIX)tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard $(RTL_PREFIX)rtl/cells/*.sv) $(RTL_PREFIX)rtl/macros/*.sv \
	    $(call design_files,$(RTL_DESIGN)) $(RTL_PREFIX)tb/xprop_tb.sv > $(XPROP)/files.f
	$(call simulate,$(XPROP)/files.f,xprop_tb,$(XPROP)/sim.log)
	grep 'XPROP outputs known' $(XPROP)/sim.log | tee -a $(XPROP)/check.log

# The same reset on the final netlists: the top's, with the slice netlist in
# its four instances, on the kit's cell models and the SRAM models. The
# testbench's netlist variant also judges each slice instance's controls.
XPROP_NETLIST := $(CHECKS)/xprop_netlist

xprop-netlist: $(EXPORTS)
	$(call begin_log,$(XPROP_NETLIST)/check.log,$(DATABASE_LINES))
	python3 scripts/xprop_netlist.py prepare --netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v --out $(XPROP_NETLIST) | tee -a $(XPROP_NETLIST)/check.log
	$(call simulate,$(XPROP_NETLIST)/files.f,xprop_tb,$(XPROP_NETLIST)/sim.log,$(SIM_NETLIST_OPTIONS))
	grep 'XPROP outputs known' $(XPROP_NETLIST)/sim.log | tee -a $(XPROP_NETLIST)/check.log

# The check's own test: in a copy of one level's netlist, the flop that
# drives one control output keeps its power-up unknown, and the same run
# must fail on that output. One cut for each clock and level.
XPROP_CUTS := tpe_top.cpl_valid tpe_top.ahb_readyout tpe_slice.arr_ready

xprop-netlist-test: $(XPROP_CUTS:%=$(XPROP_NETLIST)/cut/%/judge.txt)

$(XPROP_NETLIST)/cut/%/judge.txt: $(EXPORTS) scripts/xprop_netlist.py tb/xprop_tb.sv FORCE
	$(call begin_log,$(@D)/check.log,$(DATABASE_LINES))
	python3 scripts/xprop_netlist.py prepare --netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v --cut $* --out $(@D) | tee -a $(@D)/check.log
	$(call simulate_status,$(@D)/files.f,xprop_tb,$(@D)/sim.log,$(SIM_NETLIST_OPTIONS))
	python3 scripts/xprop_netlist.py judge --log $(@D)/sim.log --port $(lastword $(subst ., ,$*)) | tee $@

# Scan shift through every chain, each chain's length and inversion against
# the stitched netlist and the stitching log
SCAN := $(CHECKS)/scan

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(EXPORT)/tpe_slice/tpe_slice.v
	$(call begin_log,$(SCAN)/tpe_slice/check.log,'database: $(SLICE_DB)' 'stitching: $(SLICE_STITCH_LOG)')
	python3 scripts/scan_shift.py prepare --level tpe_slice --netlist $< \
	    --flow-log $(SLICE_STITCH_LOG) --out $(SCAN)/tpe_slice | tee -a $(SCAN)/tpe_slice/check.log
	$(call simulate,$(SCAN)/tpe_slice/files.f,scan_shift_tb,$(SCAN)/tpe_slice/sim.log,$(SIM_NETLIST_OPTIONS))
	python3 scripts/scan_shift.py judge --out $(SCAN)/tpe_slice --log $(SCAN)/tpe_slice/sim.log \
	    | tee -a $(SCAN)/tpe_slice/check.log

scan-shift-top: $(EXPORTS)
	$(call begin_log,$(SCAN)/tpe_top/check.log,$(DATABASE_LINES) 'stitching: $(TOP_STITCH_LOG)')
	python3 scripts/scan_shift.py prepare --level tpe_top --netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v \
	    --flow-log $(TOP_STITCH_LOG) --out $(SCAN)/tpe_top | tee -a $(SCAN)/tpe_top/check.log
	$(call simulate,$(SCAN)/tpe_top/files.f,scan_shift_tb,$(SCAN)/tpe_top/sim.log,$(SIM_NETLIST_OPTIONS))
	python3 scripts/scan_shift.py judge --out $(SCAN)/tpe_top --log $(SCAN)/tpe_top/sim.log \
	    | tee -a $(SCAN)/tpe_top/check.log

# Flat timing of the top with the four slices, one session for each mode
# and corner. Each run writes its figures and the slack of each slice
# port group whatever its result, and the target fails unless all four pass.
FLAT      := $(CHECKS)/flat$(GRADE)
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_FILES := $(FLAT_RUNS:%=$(FLAT)/%/figures.txt)

$(FLAT)/%/figures.txt: $(EXPORTS) scripts/flat_timing.tcl scripts/slice_budgets.tcl FORCE
	mkdir -p $(@D)
	$(call layout,scripts/flat_timing.tcl,$(FLAT)/$*.log,FLAT_RUN=$* FLAT_INPUTS=$(EXPORT) FLAT_DIR=$(@D) FLAT_THREADS=$(THREADS) FLAT_GRADE=$(GRADE))

flat-timing: $(FLAT_FILES)
	@for figures in $^; do grep -H '^result' $$figures || echo "$$figures: no result"; done
	@for figures in $^; do grep -q '^result PASS$$' $$figures || exit 1; done

# Targets that the sign-off reports and the flat timing figures give
targets: $(FLAT)/func_SS/figures.txt $(FLAT)/func_FF/figures.txt
	$(call begin_log,$(CHECKS)/targets$(GRADE).log,$(DATABASE_LINES) $(SIGNOFF_LINES))
	python3 scripts/check_targets.py --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) \
	    --lef-dir $(PLATFORM_DIR)/lef --lef-dir $(SLICE_VIEW_DIR) --slice-signoff $(SLICE_SIGNOFF) \
	    --top-signoff $(TOP_SIGNOFF) --flat $(FLAT) $(if $(CHANGE_LIST),--slice-changes $(SLICE_LAYOUT_DIR)/$(CHANGE_LIST) \
	    --top-changes $(TOP_LAYOUT_DIR)/$(CHANGE_LIST)) | tee -a $(CHECKS)/targets$(GRADE).log

# The bus plan's table, from the same runs and the bench's latency run, as
# the full sign-off runs or the bench targets left it
BENCH_LATENCY_LOG ?= $(firstword $(wildcard $(foreach run,$(TOP_SIGNOFF) $(TOP_SIGNOFF).bench \
                       $(SLICE_SIGNOFF) $(SLICE_SIGNOFF).bench,$(run)/bench/run.test=latency.log)))

bus-plan: $(FLAT)/func_SS/figures.txt $(FLAT)/func_FF/figures.txt
	$(call begin_log,$(CHECKS)/bus_plan$(GRADE).log,$(DATABASE_LINES) $(SIGNOFF_LINES))
	$(if $(filter-out doc,$(DOC_DIR)),test -f $(DOC_DIR)/bus_plan.rst || cp doc/bus_plan.rst $(DOC_DIR)/bus_plan.rst)
	python3 scripts/bus_plan.py --top-netlist $(EXPORT)/tpe_top/tpe_top.v \
	    --slice-netlist $(EXPORT)/tpe_slice/tpe_slice.v --top-def $(TOP_DEF) --grade '$(GRADE)' \
	    --flat $(FLAT) --bench-log '$(BENCH_LATENCY_LOG)' --doc $(DOC_DIR)/bus_plan.rst 2>&1 \
	    | tee -a $(CHECKS)/bus_plan$(GRADE).log

# The slice budgets table, and whether the one set holds at all four slices.
# The table names the run and the commit at which the flat timing ran.
RUN_NAME   ?= sign-off run
RUN_COMMIT ?= $(shell git rev-parse --short=12 HEAD)

slice-budgets: $(FLAT_FILES)
	$(call begin_log,$(CHECKS)/slice_budgets$(GRADE).log,$(DATABASE_LINES))
	python3 scripts/slice_budgets.py --flat $(FLAT) --constraints constraints --grade '$(GRADE)' --run '$(RUN_NAME)' \
	    --commit $(RUN_COMMIT) --doc $(DOC_DIR)/slice_budgets$(GRADE).rst 2>&1 | tee -a $(CHECKS)/slice_budgets$(GRADE).log

# The check's own test: with the arrivals' least input delay 200 ps above
# the constraints' in a copy of them, the same runs must fail on that group.
BUDGETS_TEST := $(CHECKS)/slice_budgets_test$(GRADE)

.PHONY: slice-budgets-test

slice-budgets-test: $(FLAT_FILES)
	mkdir -p $(BUDGETS_TEST)/constraints
	cp constraints/tpe_slice$(GRADE).func.sdc constraints/tpe_slice$(GRADE).shift.sdc $(BUDGETS_TEST)/constraints/
	awk '/^set input_minimums/ { block = 1 } /^}/ { block = 0 } block && $$1 == "arr" { sub(/[0-9.]+$$/, $$NF + 200) } { print }' \
	    constraints/tpe_slice.sdc > $(BUDGETS_TEST)/constraints/tpe_slice.sdc
	grep -E '^ +arr ' $(BUDGETS_TEST)/constraints/tpe_slice.sdc
	python3 scripts/slice_budgets.py --flat $(FLAT) --constraints $(BUDGETS_TEST)/constraints --grade '$(GRADE)' \
	    --run '$(RUN_NAME)' --commit $(RUN_COMMIT) --doc $(BUDGETS_TEST)/slice_budgets.rst \
	    > $(BUDGETS_TEST)/run.log 2>&1 && echo 0 > $(BUDGETS_TEST)/status || echo $$? > $(BUDGETS_TEST)/status
	status=$$(cat $(BUDGETS_TEST)/status); \
	message=$$(grep -m 1 -o 'arrivals: earliest arrival [-0-9.]* ps at .* against a minimum of [0-9.]* ps' \
	           $(BUDGETS_TEST)/run.log || true); \
	printf '%s\n' "status $$status" "message $${message:-none}" | tee $(BUDGETS_TEST)/judge.txt; \
	test "$$status" != 0 && test -n "$$message"

# Cells of each level by threshold voltage at every stage of its flow, with
# SLVT held to 35%. The check's own test holds the same netlists to 1% and
# must fail.
VT_SHARES := $(CHECKS)/vt_shares

.PHONY: vt-shares vt-shares-test

vt-shares:
	mkdir -p $(VT_SHARES)
	for level in tpe_slice tpe_top; do \
	  python3 scripts/vt_shares.py --level $$level --stages $(LAYOUT_BUILD)/$$level \
	      --out $(VT_SHARES)/$$level.txt || exit 1; \
	done

vt-shares-test:
	mkdir -p $(VT_SHARES)/test
	python3 scripts/vt_shares.py --level tpe_slice --stages $(LAYOUT_BUILD)/tpe_slice --slvt-limit 1 \
	    --out $(VT_SHARES)/test/tpe_slice.txt > $(VT_SHARES)/test/run.log 2>&1 \
	    && echo 0 > $(VT_SHARES)/test/status || echo $$? > $(VT_SHARES)/test/status
	status=$$(cat $(VT_SHARES)/test/status); \
	message=$$(grep -m 1 -o 'SLVT [0-9.]*% above 1%' $(VT_SHARES)/test/run.log || true); \
	printf '%s\n' "status $$status" "message $${message:-none}" | tee $(VT_SHARES)/test/judge.txt; \
	test "$$status" != 0 && test -n "$$message"

# What-if timing of exported layouts at a grade, another build's included:
# flat timing at SS in the functional mode, with the worst path of every
# endpoint under WHATIF_SLACK (ps) written out and classed
WHATIF_INPUTS ?= $(EXPORT)
WHATIF_SLACK  ?= 0
WHATIF        := $(CHECKS)/whatif$(GRADE)

.PHONY: whatif

whatif:
	mkdir -p $(WHATIF)/func_SS
	$(call layout,scripts/flat_timing.tcl,$(WHATIF)/func_SS.log,FLAT_RUN=func_SS FLAT_INPUTS=$(WHATIF_INPUTS) \
	    FLAT_DIR=$(WHATIF)/func_SS FLAT_THREADS=$(THREADS) FLAT_GRADE=$(GRADE) FLAT_PATHS=1 FLAT_PATHS_SLACK=$(WHATIF_SLACK))
	python3 scripts/path_classes.py --paths $(WHATIF)/func_SS/paths_setup.txt --out $(WHATIF)/classes.txt

# The integration datasheet's south pin table, from the release's top, or
# from SOUTH_PINS_DEF with its SOUTH_PINS_COMMIT
SOUTH_PINS_DEF    ?= $(TOP_DEF)
SOUTH_PINS_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: south-pins

south-pins:
	$(call begin_log,$(CHECKS)/south_pins.log,'layout: $(SOUTH_PINS_DEF)')
	python3 scripts/south_pins.py --def $(SOUTH_PINS_DEF) --commit $(SOUTH_PINS_COMMIT) \
	    --out $(DOC_DIR)/south_pins.rst 2>&1 | tee -a $(CHECKS)/south_pins.log

# A release run's generated tables against the committed copies, apart from
# the commits and the run names that they give. RECORDED_RUN_NAME is the
# name that the recorded run gave the committed copies.
GENERATED_DOCS    := slice_budgets.rst slice_budgets_1ghz.rst south_pins.rst bus_plan.rst
RECORDED_RUN_NAME ?= $(RUN_NAME)

# $(call compare_docs,GENERATED_DIR,LOG)
compare_docs = python3 scripts/compare_docs.py --generated $(1) --committed doc --commit $(RUN_COMMIT) \
    --run '$(RUN_NAME)' --run '$(RECORDED_RUN_NAME)' $(GENERATED_DOCS) > $(2) 2>&1

.PHONY: compare-docs compare-docs-test

compare-docs:
	$(call compare_docs,$(CHECKS),$(CHECKS)/compare_docs.log) || { cat $(CHECKS)/compare_docs.log; exit 1; }
	cat $(CHECKS)/compare_docs.log

# The comparison's own test: the same copies with one figure of the slice
# budgets' tables changed must be found to differ there, and only there, and
# a copy marked as written with uncommitted changes must be refused.
COMPARE_TEST := $(CHECKS)/compare_test

compare-docs-test:
	rm -rf $(COMPARE_TEST)
	mkdir -p $(COMPARE_TEST)
	cp $(addprefix $(CHECKS)/,$(GENERATED_DOCS)) $(COMPARE_TEST)/
	sed -i '0,/^     - [0-9]/s/^     - \([0-9]\)/     - 9\1/' $(COMPARE_TEST)/slice_budgets.rst
	diff $(CHECKS)/slice_budgets.rst $(COMPARE_TEST)/slice_budgets.rst | tee $(COMPARE_TEST)/planted.diff || true
	$(call compare_docs,$(COMPARE_TEST),$(COMPARE_TEST)/compare.log) \
	    && echo 0 > $(COMPARE_TEST)/status || echo $$? > $(COMPARE_TEST)/status
	status=$$(cat $(COMPARE_TEST)/status); \
	failed=$$(grep '^FAIL ' $(COMPARE_TEST)/compare.log | tr '\n' ' '); \
	printf '%s\n' "planted: $$(grep -c '^>' $(COMPARE_TEST)/planted.diff) line of slice_budgets.rst" \
	    "status $$status" "failed: $${failed:-none}" | tee $(COMPARE_TEST)/judge.txt; \
	test "$$status" != 0 && test "$$failed" = "FAIL slice_budgets.rst: differs beyond its run and commit "
	mkdir -p $(COMPARE_TEST)/dirty
	cp $(addprefix $(CHECKS)/,$(GENERATED_DOCS)) $(COMPARE_TEST)/dirty/
	sed -i '0,/at commit [0-9a-f]*/s//& with uncommitted changes/' $(COMPARE_TEST)/dirty/slice_budgets.rst
	$(call compare_docs,$(COMPARE_TEST)/dirty,$(COMPARE_TEST)/dirty/compare.log) \
	    && echo 0 > $(COMPARE_TEST)/dirty/status || echo $$? > $(COMPARE_TEST)/dirty/status
	status=$$(cat $(COMPARE_TEST)/dirty/status); \
	failed=$$(grep '^FAIL ' $(COMPARE_TEST)/dirty/compare.log | tr '\n' ' '); \
	printf '%s\n' "planted: a mark of uncommitted changes in slice_budgets.rst" \
	    "status $$status" "failed: $${failed:-none}" | tee $(COMPARE_TEST)/dirty/judge.txt; \
	test "$$status" != 0 && test "$$failed" = "FAIL slice_budgets.rst: was written in a checkout with uncommitted changes "

# Hold cells of the routed slice by path class, mode and cause. The table
# fails unless its classes hold every cell that the pattern names and the
# stage summary beside the database counts. Cells are dated by the netlists
# of the 1.0 back-end stages.
HOLD         := $(CHECKS)/hold
HOLD_PATTERN ?= hold*
HOLD_CLASSES ?=

.PHONY: hold-cells hold-cells-test

HOLD_SETTINGS = HOLD_DB=$(SLICE_DB) HOLD_STAGES=$(START_BUILD)/tpe_slice HOLD_DIR=$(HOLD) \
                HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_CLASSES='$(HOLD_CLASSES)' HOLD_THREADS=$(THREADS)

hold-cells:
	$(call layout,scripts/hold_cells.tcl,$(HOLD)/hold_cells.log,$(HOLD_SETTINGS))

# The table's own test: with input_to_flop left out of the table's classes,
# the totals must miss its cells, and the run must fail with that message.
HOLD_TEST         := $(HOLD)/test
HOLD_TEST_CLASSES := scan_shift flop_to_flop flop_to_sram sram_to_flop to_output other

hold-cells-test:
	mkdir -p $(HOLD_TEST)
	$(MAKE) --no-print-directory hold-cells HOLD=$(HOLD_TEST) HOLD_CLASSES='$(HOLD_TEST_CLASSES)' \
	    > $(HOLD_TEST)/make.log 2>&1 && echo 0 > $(HOLD_TEST)/status || echo $$? > $(HOLD_TEST)/status
	status=$$(cat $(HOLD_TEST)/status); \
	message=$$(grep -m 1 -o 'hold cell classes: classes hold [0-9]* cells, the chains [0-9]*' \
	           $(HOLD_TEST)/make.log || true); \
	printf '%s\n' 'database: $(SLICE_DB)' "status $$status" "message $${message:-none}" \
	    | tee $(HOLD_TEST)/judge.txt; \
	test "$$status" != 0 && test -n "$$message"

# ----------------------------------------------------------------------------
# Constraints of both speed grades
# ----------------------------------------------------------------------------
# Every mode file is written from one table of numbers. The check's own test
# lengthens the 1 GHz period by 1 ps in a copy of the table, and the
# committed mode files of that grade must then fail the check.
CONSTRAINTS_TEST := $(BUILD)/constraints_test

.PHONY: constraints constraints-check constraints-check-test

constraints:
	python3 scripts/grade_constraints.py

constraints-check:
	python3 scripts/grade_constraints.py --check

constraints-check-test:
	mkdir -p $(CONSTRAINTS_TEST)
	sed 's/^clk_period        = 1000$$/clk_period        = 1001/' constraints/grades.toml > $(CONSTRAINTS_TEST)/grades.toml
	grep -q '^clk_period        = 1001$$' $(CONSTRAINTS_TEST)/grades.toml
	python3 scripts/grade_constraints.py --numbers $(CONSTRAINTS_TEST)/grades.toml --check \
	    > $(CONSTRAINTS_TEST)/run.log 2>&1 && echo 0 > $(CONSTRAINTS_TEST)/status || echo $$? > $(CONSTRAINTS_TEST)/status
	status=$$(cat $(CONSTRAINTS_TEST)/status); \
	failed=$$(grep -c '^FAIL constraints/tpe_.*_1ghz\.func\.sdc: differs' $(CONSTRAINTS_TEST)/run.log || true); \
	printf '%s\n' "status $$status" "1 GHz functional mode files failing: $$failed" | tee $(CONSTRAINTS_TEST)/judge.txt; \
	test "$$status" != 0 && test "$$failed" = 2

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench with its coverage and mutants on both levels at both speed
# grades, two at a time on their own threads, the unit benches, the bench's
# revision test, the SRAM clock gates' test and the bridge mutant's test, the
# slice through placement with its equivalence, the equivalence check's own
# test, the floorplan checks with the spare rule's test, the mode files
# against their numbers with that check's own test, and the early constraint
# checks of both levels.
.PHONY: ci ci-bench ci-bench-top ci-bench-slice ci-bench-top_1ghz ci-bench-slice_1ghz floorplan-check-slice

ci: ci-bench unit-bench revision-test sram-gate-test bridge-mutant-test place-slice floorplan-check-slice \
    spare-rule-test equiv-slice-placed equiv-test constraints-check constraints-check-test early-slice early-top

ci-bench:
	$(MAKE) -j 2 --output-sync=target ci-bench-top ci-bench-slice ci-bench-top_1ghz ci-bench-slice_1ghz

ci-bench-top ci-bench-slice ci-bench-top_1ghz ci-bench-slice_1ghz: ci-bench-%:
	signoff run signoff/tpe_$*.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/tpe_$*.ci

CI_CHECKS := lock,design,bench,coverage,mutants

floorplan-check-slice: $(SLICE_PLACED)
	python3 scripts/check_floorplan.py $(SLICE_PLACED) --chains

# The spare rule's own test: with one spare flop's SI moved to another
# cluster's tie net, the floorplan check of the placed slice and the chain
# trace of its netlist must each fail on that spare.
SPARE_TEST := $(CHECKS)/spare_test

.PHONY: spare-rule-test

spare-rule-test: $(SLICE_PLACED)
	mkdir -p $(SPARE_TEST)
	python3 scripts/plant_spare.py $(SLICE_PLACED) $(SPARE_TEST)/planted.def | tee $(SPARE_TEST)/plant.log
	python3 scripts/plant_spare.py $(SLICE_PLACED_NETLIST) $(SPARE_TEST)/planted.v | tee -a $(SPARE_TEST)/plant.log
	python3 scripts/check_floorplan.py $(SPARE_TEST)/planted.def --chains > $(SPARE_TEST)/floorplan.log 2>&1 \
	    && echo 0 > $(SPARE_TEST)/floorplan.status || echo $$? > $(SPARE_TEST)/floorplan.status
	python3 scripts/scan_shift.py prepare --level tpe_slice --netlist $(SPARE_TEST)/planted.v \
	    --out $(SPARE_TEST)/scan > $(SPARE_TEST)/scan.log 2>&1 \
	    && echo 0 > $(SPARE_TEST)/scan.status || echo $$? > $(SPARE_TEST)/scan.status
	floorplan=$$(grep -m 1 '^FAIL  spare cells' $(SPARE_TEST)/floorplan.log || true); \
	scan=$$(grep -m 1 -o 'spare faults (.*' $(SPARE_TEST)/scan.log || true); \
	printf '%s\n' 'layout: $(SLICE_PLACED)' \
	    "floorplan check status $$(cat $(SPARE_TEST)/floorplan.status): $${floorplan:-no spare failure}" \
	    "chain trace status $$(cat $(SPARE_TEST)/scan.status): $${scan:-no spare failure}" \
	    | tee $(SPARE_TEST)/judge.txt; \
	test "$$(cat $(SPARE_TEST)/floorplan.status)" != 0 && test -n "$$floorplan" && \
	    test "$$(cat $(SPARE_TEST)/scan.status)" != 0 && test -n "$$scan"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level's views are copied to a folder of their own with a manifest and
# are then read back at SS, in a fresh session for each mode. These sessions
# are short and take HANDOFF_THREADS, which is left out of their stamps.
# LAYOUT_BUILD selects the layouts and views, as for the checks.
HANDOFF         := $(LAYOUT_BUILD)/handoff
READBACK        := $(HANDOFF)/readback
HANDOFF_THREADS ?= 2
MODES           := func shift

# Constraints of each mode as OpenROAD writes them from the routed DEF, with
# the mean clock arrivals resolved to reference pins
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

$(SLICE_VIEW_DIR)/sdc.sha: $(SLICE_DEF) FORCE
	$(call hash_inputs,$(OPENROAD_VERSION),$(SLICE_DEF) $(SLICE_SPEF) $(wildcard constraints/tpe_slice*.sdc) \
	    /opt/signoff/sdc.tcl flow/common/session.tcl flow/tpe_slice/config.tcl scripts/mode_sdc.tcl)

$(SLICE_VIEW_DIR)/tpe_slice.%.sdc: $(SLICE_VIEW_DIR)/sdc.sha
	SDC_LEVEL=tpe_slice SDC_MODE=$* SDC_DEF=$(SLICE_DEF) SDC_SPEF=$(SLICE_SPEF) SDC_DIR=$(SLICE_VIEW_DIR) \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/mode_sdc.tcl \
	    > $(SLICE_VIEW_DIR)/sdc_$*.log 2>&1

$(SLICE_VIEW_DIR)/tpe_slice_1ghz.%.sdc: $(SLICE_VIEW_DIR)/sdc.sha
	SDC_LEVEL=tpe_slice SDC_MODE=$* SDC_GRADE=_1ghz SDC_DEF=$(SLICE_DEF) SDC_SPEF=$(SLICE_SPEF) \
	    SDC_DIR=$(SLICE_VIEW_DIR) openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/mode_sdc.tcl \
	    > $(SLICE_VIEW_DIR)/sdc_1ghz_$*.log 2>&1

$(TOP_VIEW_DIR)/sdc.sha: $(TOP_DEF) FORCE
	$(call hash_inputs,$(OPENROAD_VERSION),$(TOP_DEF) $(TOP_SPEF) $(wildcard constraints/tpe_top*.sdc) \
	    $(SLICE_VIEW_DIR)/tpe_slice.lef $(SLICE_VIEW_DIR)/tpe_slice_SS.lib /opt/signoff/sdc.tcl \
	    flow/common/session.tcl flow/tpe_top/config.tcl scripts/mode_sdc.tcl)

$(TOP_VIEW_DIR)/tpe_top.%.sdc: $(TOP_VIEW_DIR)/sdc.sha
	SDC_LEVEL=tpe_top SDC_MODE=$* SDC_DEF=$(TOP_DEF) SDC_SPEF=$(TOP_SPEF) SDC_DIR=$(TOP_VIEW_DIR) \
	    SLICE_VIEWS=$(SLICE_VIEW_DIR) \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/mode_sdc.tcl \
	    > $(TOP_VIEW_DIR)/sdc_$*.log 2>&1

$(TOP_VIEW_DIR)/tpe_top_1ghz.%.sdc: $(TOP_VIEW_DIR)/sdc.sha
	SDC_LEVEL=tpe_top SDC_MODE=$* SDC_GRADE=_1ghz SDC_DEF=$(TOP_DEF) SDC_SPEF=$(TOP_SPEF) SDC_DIR=$(TOP_VIEW_DIR) \
	    SLICE_VIEWS=$(SLICE_VIEW_DIR) \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/mode_sdc.tcl \
	    > $(TOP_VIEW_DIR)/sdc_1ghz_$*.log 2>&1

# The routed stage writes its netlist and parasitics beside its DEF
$(SLICE_VERILOG) $(SLICE_SPEF): $(SLICE_DEF)
$(TOP_SPEF): $(TOP_DEF)

SLICE_HANDOFF_SOURCES := $(SLICE_LAYOUT) $(SLICE_VIEW_DIR)/tpe_slice.lef \
                         $(foreach corner,SS TT FF,$(SLICE_VIEW_DIR)/tpe_slice_$(corner).lib) \
                         $(SLICE_VERILOG) $(SLICE_SPEF) \
                         $(foreach grade,. _1ghz.,$(foreach mode,$(MODES),$(SLICE_VIEW_DIR)/tpe_slice$(grade)$(mode).sdc))
TOP_HANDOFF_SOURCES   := $(TOP_LAYOUT) $(TOP_VIEW_DIR)/tpe_top.lef \
                         $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/tpe_top_$(corner).lib) \
                         $(TOP_VERILOG) $(TOP_SPEF) \
                         $(foreach grade,. _1ghz.,$(foreach mode,$(MODES),$(TOP_VIEW_DIR)/tpe_top$(grade)$(mode).sdc))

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

# The manifest is rewritten only when a view or the commit changes. It
# names each view's build file and takes the stage from the layout's.
$(HANDOFF)/tpe_slice/MANIFEST.csv: $(SLICE_HANDOFF) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level tpe_slice --folder $(HANDOFF) --build $(BUILD) \
	    $(addprefix --source ,$(SLICE_HANDOFF_SOURCES)) > /dev/null

$(HANDOFF)/tpe_top/MANIFEST.csv: $(TOP_HANDOFF) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level tpe_top --folder $(HANDOFF) --build $(BUILD) \
	    $(addprefix --source ,$(TOP_HANDOFF_SOURCES)) > /dev/null

# An ECO's hand-off, that of a LAYOUT_BUILD other than BUILD, judges each
# level with the change list that the ECO stage writes beside its final
# layout, against the start's DEF and read-back. CHANGE_LIST= turns it off.
CHANGE_LIST   ?= $(if $(filter $(BUILD),$(LAYOUT_BUILD)),,changes.json)
START_HANDOFF := $(START_BUILD)/handoff

LEVEL_DEF_tpe_slice     := $(SLICE_DEF)
LEVEL_DEF_tpe_top       := $(TOP_DEF)
LEVEL_NETLIST_tpe_slice := $(SLICE_VERILOG)
LEVEL_NETLIST_tpe_top   := $(TOP_VERILOG)
LEVEL_LEFS_tpe_slice    := $(KIT_LEFS)
LEVEL_LEFS_tpe_top      := $(KIT_LEFS) $(SLICE_VIEW_DIR)/tpe_slice.lef
LEVEL_SIGNOFF_tpe_slice := $(SLICE_SIGNOFF)
LEVEL_SIGNOFF_tpe_top   := $(TOP_SIGNOFF)
START_DEF_tpe_slice     := $(START_BUILD)/tpe_slice/final/tpe_slice.def
START_DEF_tpe_top       := $(START_BUILD)/tpe_top/final/tpe_top.def
CHANGES_tpe_slice       := $(if $(CHANGE_LIST),$(SLICE_LAYOUT_DIR)/$(CHANGE_LIST))
CHANGES_tpe_top         := $(if $(CHANGE_LIST),$(TOP_LAYOUT_DIR)/$(CHANGE_LIST))

# A target that needs the change list of an ECO stops without one
need_change_list = $(if $(CHANGE_LIST),,@echo "$@ needs the change list of an ECO's hand-off (LAYOUT_BUILD)"; exit 1)

# pass is written only when every view loads. The top also reads the
# slice's abstract and SS view from the slice's folder.
READBACK_FILES := scripts/handoff_readback.py scripts/handoff_readback.tcl scripts/handoff_manifest.py \
                  scripts/eco_changes.py
READBACK_KIT    = --lefs '$(KIT_LEFS)' --libs '$(CELL_LIBS_SS) $(SRAM_LIBS)'

# $(call readback_changes,LEVEL,CHANGES)
readback_changes = $(if $(2),--changes $(2) --start-readback $(START_HANDOFF)/readback/$(1))

# An ECO's read-back counts from the start's, which must have run first
$(READBACK)/tpe_slice/pass: $(HANDOFF)/tpe_slice/MANIFEST.csv $(READBACK_FILES) $(CHANGES_tpe_slice) \
                            $(if $(CHANGE_LIST),$(START_HANDOFF)/readback/tpe_slice/pass)
	rm -f $@
	python3 scripts/handoff_readback.py --level tpe_slice --folder $(HANDOFF) --out $(@D) \
	    --threads $(HANDOFF_THREADS) $(READBACK_KIT) $(call readback_changes,tpe_slice,$(CHANGES_tpe_slice))
	touch $@

$(READBACK)/tpe_top/pass: $(HANDOFF)/tpe_top/MANIFEST.csv $(HANDOFF)/tpe_slice/MANIFEST.csv $(READBACK_FILES) \
                          $(CHANGES_tpe_top) $(if $(CHANGE_LIST),$(START_HANDOFF)/readback/tpe_top/pass)
	rm -f $@
	python3 scripts/handoff_readback.py --level tpe_top --folder $(HANDOFF) --out $(@D) \
	    --threads $(HANDOFF_THREADS) $(READBACK_KIT) $(call readback_changes,tpe_top,$(CHANGES_tpe_top))
	touch $@

.PHONY: handoff readback spare-list spare-list-test spare-list-eco-test readback-eco-test change-lists

readback: $(READBACK)/tpe_slice/pass $(READBACK)/tpe_top/pass

# Spare clusters and the revision byte's tie cells of each final layout,
# listed with their places and nets in a folder of their own beside the
# levels' views, with a picture. The counts come from the table, the
# cluster's masters from the flow's own list, and the ID bits are judged
# against the revision of SPARE_DESIGN, the design file of RTL_DESIGN and
# so the ECO's own in an ECO's hand-off. There the change list names the
# spares used, and the free cells by cluster and type go beside each list.
SPARES         := $(HANDOFF)/spares
SPARE_COUNTS   := scripts/spare_counts.txt
SPARE_DESIGN   ?= designs/$(RTL_DESIGN).json
SPARE_REVISION  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["TPE_REVISION"])' \
                    $(SPARE_DESIGN))
SPARE_FILES    := scripts/spare_list.py scripts/netlist.py scripts/eco_changes.py flow/common/spares.tcl \
                  $(SPARE_COUNTS) $(SPARE_DESIGN)

# $(call spare_list,LEVEL,DEF,NETLIST,LEFS,OUT[,OPTIONS])
spare_list = python3 scripts/spare_list.py --level $(1) --def $(2) --netlist $(3) $(addprefix --lef ,$(4)) \
    --spares flow/common/spares.tcl --counts $(SPARE_COUNTS) --revision "$(SPARE_REVISION)" \
    --csv $(5).csv --map $(5).map $(6)

# $(call spare_changes,LEVEL,CHANGES,FREE)
spare_changes = $(if $(2),--changes $(2) --start-def $(START_DEF_$(1)) --free $(3))

$(SPARES)/tpe_slice.csv: $(SLICE_DEF) $(SLICE_VERILOG) $(SPARE_FILES) $(CHANGES_tpe_slice)
	mkdir -p $(@D)
	$(call spare_list,tpe_slice,$(SLICE_DEF),$(SLICE_VERILOG),$(KIT_LEFS),$(basename $@),\
	    $(call spare_changes,tpe_slice,$(CHANGES_tpe_slice),$(SPARES)/tpe_slice.free.csv)) 2>&1 | tee $(basename $@).log

$(SPARES)/tpe_top.csv: $(TOP_DEF) $(TOP_VERILOG) $(SLICE_VIEW_DIR)/tpe_slice.lef $(SPARE_FILES) $(CHANGES_tpe_top)
	mkdir -p $(@D)
	$(call spare_list,tpe_top,$(TOP_DEF),$(TOP_VERILOG),$(KIT_LEFS) $(SLICE_VIEW_DIR)/tpe_slice.lef,$(basename $@),\
	    $(call spare_changes,tpe_top,$(CHANGES_tpe_top),$(SPARES)/tpe_top.free.csv)) 2>&1 | tee $(basename $@).log

$(SPARES)/%.png: $(SPARES)/%.csv scripts/spare_map.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spare_map.py -rd map_file=$(basename $<).map \
	    -rd picture_file=$@ > $(basename $@).picture.log 2>&1
	test -s $@

spare-list: $(foreach level,tpe_slice tpe_top,$(SPARES)/$(level).csv $(SPARES)/$(level).png)

# The list's own test: a copy of the slice's DEF without one spare cell, in
# its components and its nets, must fail with that cell missing.
SPARE_LIST_TEST := $(CHECKS)/spare_list_test
SPARE_LIST_CELL := spare_05_nand2_b

spare-list-test: $(SLICE_DEF) $(SLICE_VERILOG) $(SPARE_FILES)
	mkdir -p $(SPARE_LIST_TEST)
	test "$$(grep -c '^    - $(SPARE_LIST_CELL) ' $(SLICE_DEF))" = 1
	awk -v cell=$(SPARE_LIST_CELL) '$$1 == "COMPONENTS" { $$2 = $$2 - 1 } $$1 == "-" && $$2 == cell { next } \
	    { gsub("[(] " cell " [A-Za-z0-9]+ [)] ?", ""); print }' $(SLICE_DEF) > $(SPARE_LIST_TEST)/tpe_slice.def
	$(call spare_list,tpe_slice,$(SPARE_LIST_TEST)/tpe_slice.def,$(SLICE_VERILOG),$(KIT_LEFS),$(SPARE_LIST_TEST)/tpe_slice,\
	    $(call spare_changes,tpe_slice,$(CHANGES_tpe_slice),$(SPARE_LIST_TEST)/tpe_slice.free.csv)) \
	    > $(SPARE_LIST_TEST)/list.log 2>&1 && echo 0 > $(SPARE_LIST_TEST)/status || echo $$? > $(SPARE_LIST_TEST)/status
	status=$$(cat $(SPARE_LIST_TEST)/status); \
	message=$$(grep -m 1 -o '$(SPARE_LIST_CELL) is missing[a-zA-Z ]*' $(SPARE_LIST_TEST)/list.log || true); \
	printf '%s\n' 'layout: $(SLICE_DEF)' 'removed: $(SPARE_LIST_CELL)' "status $$status" "message $${message:-none}" \
	    | tee $(SPARE_LIST_TEST)/judge.txt; \
	test "$$status" != 0 && test -n "$$message"

# Tests of the change list on an ECO's result. A copy of each level's list
# without its first used spare must make the spare list fail on that spare
# as rewired, and a copy without its first unloaded cell must make the
# read-back fail on that cell's output. A level whose list names no such
# cell is skipped, and the test fails unless one level is judged.
SPARE_ECO_TEST    := $(CHECKS)/spare_list_eco_test
READBACK_ECO_TEST := $(CHECKS)/readback_eco_test
ECO_TEST_LEVELS   := tpe_slice tpe_top

# $(call plant_change,LEVEL,KEY,DIR)
define plant_change
	rm -rf $(3)
	mkdir -p $(3)
	python3 scripts/plant_change.py $(CHANGES_$(1)) $(2) $(3)/changes.json > $(3)/plant.log 2>&1 \
	    && echo 0 > $(3)/plant.status || echo $$? > $(3)/plant.status
endef

# $(call judge_planted,DIR,PATTERN,LINES) writes DIR/judge.txt; PATTERN is
# grepped for with the cell's name as CELL
define judge_planted
	cell=$$(sed -n 's/^left out: //p' $(1)/plant.log); plant=$$(cat $(1)/plant.status); \
	status=$$(cat $(1)/status 2>/dev/null || echo none); \
	message=$$(grep -F "$$cell" $(1)/run.log 2>/dev/null | grep -m 1 -F '$(2)' || true); \
	if [ "$$plant" = 2 ]; then verdict=SKIPPED; \
	elif [ "$$plant" = 0 ] && [ "$$status" != 0 ] && [ "$$status" != none ] && [ -n "$$message" ]; then verdict=PASS; \
	else verdict=FAIL; fi; \
	printf '%s\n' $(3) "left out: $${cell:-none}" "status $$status" "message $${message:-none}" "verdict $$verdict" \
	    | tee $(1)/judge.txt
endef

$(SPARE_ECO_TEST)/%/judge.txt: $(SPARE_FILES) scripts/plant_change.py FORCE
	$(need_change_list)
	$(call plant_change,$*,spares_used,$(@D))
	if [ "$$(cat $(@D)/plant.status)" = 0 ]; then \
	    $(call spare_list,$*,$(LEVEL_DEF_$*),$(LEVEL_NETLIST_$*),$(LEVEL_LEFS_$*),$(@D)/$*,\
	        --changes $(@D)/changes.json --start-def $(START_DEF_$*)) \
	        > $(@D)/run.log 2>&1 && echo 0 > $(@D)/status || echo $$? > $(@D)/status; fi
	$(call judge_planted,$(@D),is rewired,'layout: $(LEVEL_DEF_$*)' 'change list: $(CHANGES_$*)')

$(READBACK_ECO_TEST)/%/judge.txt: $(HANDOFF)/%/MANIFEST.csv $(HANDOFF)/tpe_slice/MANIFEST.csv $(READBACK_FILES) \
                                  scripts/plant_change.py FORCE
	$(need_change_list)
	$(call plant_change,$*,unloaded,$(@D))
	if [ "$$(cat $(@D)/plant.status)" = 0 ]; then \
	    python3 scripts/handoff_readback.py --level $* --folder $(HANDOFF) --out $(@D)/readback \
	        --threads $(HANDOFF_THREADS) $(READBACK_KIT) $(call readback_changes,$*,$(@D)/changes.json) \
	        > $(@D)/run.log 2>&1 && echo 0 > $(@D)/status || echo $$? > $(@D)/status; fi
	$(call judge_planted,$(@D),drives no load,'hand-off: $(HANDOFF)/$*' 'change list: $(CHANGES_$*)')

# $(call judge_levels,JUDGES)
judge_levels = awk '$$1 == "verdict" { if ($$2 == "PASS") pass++; else if ($$2 != "SKIPPED") bad++ } \
    END { if (!pass) print "no level was judged"; exit bad || !pass }' $(1)

spare-list-eco-test: $(ECO_TEST_LEVELS:%=$(SPARE_ECO_TEST)/%/judge.txt)
	$(call judge_levels,$^)

# One level at a time, since each read-back takes HANDOFF_THREADS
.NOTPARALLEL: readback-eco-test

readback-eco-test: $(ECO_TEST_LEVELS:%=$(READBACK_ECO_TEST)/%/judge.txt)
	$(call judge_levels,$^)

# The change list of each level as a table document in the hand-off, with
# the layers that the ECO changed and held from a comparison of the start's
# and the result's DEF, and the frozen check of the ECO's sign-off where it
# has run
CHANGE_DOCS := $(HANDOFF)/changes

$(CHANGE_DOCS)/%.rst: scripts/eco_changes.py FORCE
	$(need_change_list)
	mkdir -p $(@D)
	python3 scripts/eco_changes.py --changes $(CHANGES_$*) --level $* --start-def $(START_DEF_$*) \
	    --def $(LEVEL_DEF_$*) $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --signoff ,$(wildcard $(LEVEL_SIGNOFF_$*)/report.json)) --out $@ | tee $(basename $@).log

change-lists: $(CHANGE_DOCS)/tpe_slice.rst $(CHANGE_DOCS)/tpe_top.rst

# The views and pictures of the current line are made here. Those of an
# ECO come with its stages, and a missing one stops the hand-off.
ifeq ($(LAYOUT_BUILD),$(BUILD))
handoff: views-slice views-top readback spare-list picture-slice picture-top
else
handoff: readback spare-list $(if $(CHANGE_LIST),change-lists)
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The top's whole run reads the slice's report, so it waits for it, but the
# top's layout runs beside the slice's sign-off. Make looks for the slice's
# timing view when it starts, so the top is synthesized by a make that
# starts after the view is written. The project's own checks follow on the
# final layouts of both levels, with the slice budget check's own test, the
# unit benches, the bench's revision test and the equivalence check's own
# test, and then the baseline tables of hold cells, power, static drop and
# boundary skew, in make calls of their own.
.PHONY: signoff layout-top

layout-top: $(TOP_GDS) views-top

signoff:
	$(MAKE) views-slice
	$(MAKE) -j 3 signoff-slice signoff-slice-1ghz layout-top
	$(MAKE) -j 2 signoff-top signoff-top-1ghz
	$(MAKE) checks bus-plan slice-budgets slice-budgets-test south-pins hold-cells vt-shares vt-shares-test
	$(MAKE) grade-checks GRADE=_1ghz
	$(if $(RELEASE_RUN),$(MAKE) compare-docs compare-docs-test)
	$(MAKE) unit-bench revision-test sram-gate-test bridge-mutant-test equiv-test
	$(MAKE) baseline
	$(MAKE) power-groups GRADE=_1ghz

include eco/eco.mk

include baseline/hold_power.mk
include baseline/ir_skew.mk
