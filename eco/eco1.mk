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
