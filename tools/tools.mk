# ============================================================================
# tools.mk : command lines of the synthesis, layout and equivalence tools
# ============================================================================

THREADS      := 4
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# RVT first: the first Liberty file sets the time unit, and the fakeram
# views, which are in ns, come last.
CELL_GROUPS  := INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz \
                SEQ_%_SS_nldm_220123.lib
CELL_LIBS_SS := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS))))
SRAM_LIBS    := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
KIT_LEFS     := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef
WIRE_RC      := $(PLATFORM_DIR)/setRC.tcl

# Scan-replaceable flops only: DFFHQN has the twin SDFH, which the flow
# swaps in, and DFFHQx4 has none. Scan cells, latches and the other clock
# gates stay out, and so do the kit's weakest drives, as in the layout.
DONT_USE     := DFFHQx4_* DFFLQ* DHL* DLL* SDF* \
                ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                *x1p*_ASAP7* *xp*_ASAP7*

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT,FILES,SDC,BLACKBOXES,EXTRA_LIBS)
define synthesize
	@echo "synthesis of $(1) into $(2)"
	@mkdir -p $(2)
	@env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_THREADS='$(THREADS)' \
	    SYNTH_LIBS='$(CELL_LIBS_SS) $(SRAM_LIBS) $(6)' SYNTH_DONT_USE='$(DONT_USE)' \
	    SYNTH_LEFS='$(KIT_LEFS)' SYNTH_RC='$(WIRE_RC)' \
	    SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_SDC_DIR=/opt/signoff \
	    SYNTH_BLACKBOXES='$(5)' \
	    gatesyn --run-record $(2)/run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
	awk -f tools/units.awk $(2)/$(1).v > $(2)/units.txt
endef
SYNTH_SETTINGS = $(SYNTH_VERSION) $(THREADS) $(CELL_LIBS_SS) $(SRAM_LIBS) $(KIT_LEFS) $(WIRE_RC) $(DONT_USE)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,TOP,DIR,NETLIST,FILES,REMOVED_OUTPUTS,STAGES[,BLACKBOXES,CLOCKS])
# The checker refuses paths through links and inputs in its own folder, so
# DIR is a resolved path and the inputs go one folder below it. With more
# than one clock the control rule is off, so crossings are not judged here.
define equivalence
	rm -rf $(2)/in
	mkdir -p $(2)/in
	cp -r $(6) $(2)/in/stages
	python3 tools/drop_outputs.py $(1) '$(5)' $(3) $(2)/in/$(1).v
	@echo "reference of $(1) from the RTL"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS_SS) $(SRAM_LIBS)) \
	    $(addprefix --remove-port ,$(5)) $(addprefix --blackbox ,$(7)) --findings $(2)/in/ref.findings \
	    -o $(2)/in/ref.v $(4) 2>&1 | tee $(2)/ref.log
	@sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(CELL_LIBS_SS) $(SRAM_LIBS),'$(lib)',)|" \
	    -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(or $(8),clk),'$(clock)'))|" \
	    tools/eqcheck.job > $(2)/job.yaml
	$(if $(word 2,$(8)),echo 'control_rule: off' >> $(2)/job.yaml)
	cd $(2) && eqcheck --config job.yaml
endef
comma := ,
space := $(subst ,, )
EQUIV_SETTINGS = $(SYNTH_VERSION) $(EQUIV_VERSION) $(THREADS) $(CELL_LIBS_SS) $(SRAM_LIBS)
EQUIV_FILES    = tools/eqcheck.job tools/drop_outputs.py

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG,ENVIRONMENT)
# By default repair_timing -hold also pads ends that meet the hold margin
# by a few ps, which put over a thousand spare delay cells into the top.
# With -hold_missed_only it repairs the ends under the margin alone. The
# flow reads these options from HOLD_REPAIR_OPTIONS.
HOLD_REPAIR_OPTIONS := -hold_missed_only

define layout
	mkdir -p $(dir $(2))
	HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS)' $(3) laypnr -no_splash -threads $(THREADS) -exit -log $(2) $(1)
endef
LAYOUT_SETTINGS = $(LAYOUT_VERSION) $(THREADS) $(HOLD_REPAIR_OPTIONS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILELIST,TOP,LOG,OPTIONS)
# Four-state runs. The simulator exits with 1 on an error or a failed
# assertion, and the end of its log is shown then.
define simulate
	mkdir -p $(dir $(3))
	poppy sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

# $(call simulate_status,FILELIST,TOP,LOG,OPTIONS)
# The same run for a test that expects a failure: the exit status goes to
# LOG.status and the recipe goes on, so that a judge can read both.
define simulate_status
	mkdir -p $(dir $(3))
	poppy sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1 && echo 0 > $(3).status || echo $$? > $(3).status
endef

# Gate netlists run on the kit's cell models without their timing
SIM_NETLIST_OPTIONS := -nospecify

# $(call equivalence_differs,LOG)
# Prints the verdict of a run that must find a difference, and fails unless
# the checker gave that verdict: a pass, no answer or a crash all fail.
equivalence_differs = grep -m 1 'Verdict: NOT-EQUIVALENT' $(1)
