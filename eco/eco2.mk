# ============================================================================
# eco2.mk : name, patches and new bench cases of release 1.3
# ============================================================================
# Every new case fails on the RTL of release 1.2 with the word of its entry.
# The cases that read only the ID stay out, since the check hands the start
# its own revision.

ECO2             := eco2
ECO2_PATCHES     := eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_NEW_CASES   := resend:done_fields_each:DUPLICATES \
                    resend:done_fields_pipeline:DUPLICATES \
                    resend:done_fields_reopen:DUPLICATES \
                    resend:done_fields:DUPLICATES \
                    resend_mix:done_fields_mix:DUPLICATES \
                    resend_mix:done_fields_mix_held:DUPLICATES \
                    registers:completions_abort_complete:COMPLETIONS \
                    registers:completions_status_read:COMPLETIONS \
                    registers:completion_count:COMPLETIONS
ECO2_SETTINGS     = ECO=$(ECO2) ECO_PATCHES='$(ECO2_PATCHES)' ECO_NEW_CASES='$(ECO2_NEW_CASES)'

# Release 1.3 on the layouts of release 1.2, which make signoff builds first
.PHONY: eco2-signoff eco2-release

eco2-signoff:
	$(MAKE) eco-signoff $(ECO2_SETTINGS)

eco2-release:
	$(MAKE) eco-release $(ECO2_SETTINGS)
