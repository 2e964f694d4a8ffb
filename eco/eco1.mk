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
