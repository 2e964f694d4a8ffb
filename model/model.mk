# ============================================================================
# model.mk : model checking of the protocol and slice pipeline
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300

MODEL_SOURCES := model/tpe_protocol.m model/tpe_pipeline.m

# The pipeline model always has a clock edge to take, and bounds its own holds
MODEL_DEADLOCK              := stuck
tpe_pipeline_DEADLOCK       := off

.PHONY: model model-clean MODEL_FORCE
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.exe

model: $(patsubst model/%.m,$(MODEL_BUILD)/%.pass,$(MODEL_SOURCES)) $(MODEL_BUILD)/mutants.pass
	@echo "MODEL PASS"

model-clean:
	rm -rf $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Full runs
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(or $($*_DEADLOCK),$(MODEL_DEADLOCK)) --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Every run repeats, because a pass is only worth the run that printed it.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.exe MODEL_FORCE
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  tail -4 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "MODEL FAIL $* (exit $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; fi
	@echo "MODEL PASS $*"
	@touch $@

# ----------------------------------------------------------------------------
# Rule removals, each of which must give a counterexample
# ----------------------------------------------------------------------------

MODEL_MUTANTS := walk_rule walk_rule_lost recompare abort_first \
                 slot_pending slot_u counter_pending counter_k2

walk_rule_SOURCE      := tpe_protocol
walk_rule_CLEAR       := WALK_HOLDS_RELEASE
walk_rule_EXPECT      := release out of threshold order

walk_rule_lost_SOURCE := tpe_protocol
walk_rule_lost_CLEAR  := WALK_HOLDS_RELEASE ORDER_COUNTS_WALKING
walk_rule_lost_EXPECT := walk read an entry that has left the list

recompare_SOURCE      := tpe_protocol
recompare_CLEAR       := RECOMPARE_AT_LINK
recompare_EXPECT      := no descriptor is left behind a met threshold

abort_first_SOURCE    := tpe_protocol
abort_first_CLEAR     := ABORT_EVENT_FIRST
abort_first_EXPECT    := message replaced before its event was sent

slot_pending_SOURCE    := tpe_pipeline
slot_pending_CLEAR     := SLOT_PENDING_FORWARD
slot_pending_EXPECT    := U updates a stale slot word

slot_u_SOURCE          := tpe_pipeline
slot_u_CLEAR           := SLOT_U_FORWARD
slot_u_EXPECT          := U updates a stale slot word

counter_pending_SOURCE := tpe_pipeline
counter_pending_CLEAR  := COUNTER_PENDING_FORWARD
counter_pending_EXPECT := K2 computes on a stale counter word

counter_k2_SOURCE      := tpe_pipeline
counter_k2_CLEAR       := COUNTER_K2_FORWARD
counter_k2_EXPECT      := K2 computes on a stale counter word

$(MODEL_BUILD)/mutants.pass: $(patsubst %,$(MODEL_BUILD)/mutants/%.pass,$(MODEL_MUTANTS))
	@touch $@

$(MODEL_BUILD)/mutants/%.pass: model/model.mk MODEL_FORCE
	@rm -f $@
	@mkdir -p $(MODEL_BUILD)/mutants
	@cp model/$($*_SOURCE).m $(MODEL_BUILD)/mutants/$*.m
	@for switch in $($*_CLEAR); do \
	  sed -i "s/^\( *$$switch *:\) *true;/\1 false;/" $(MODEL_BUILD)/mutants/$*.m; \
	  grep -q "^ *$$switch *: false;" $(MODEL_BUILD)/mutants/$*.m || { echo "MODEL FAIL $*: no switch $$switch"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(or $($($*_SOURCE)_DEADLOCK),$(MODEL_DEADLOCK)) \
	  --output $(MODEL_BUILD)/mutants/$*.c $(MODEL_BUILD)/mutants/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/mutants/$*.exe $(MODEL_BUILD)/mutants/$*.c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutants/$*.exe > $(MODEL_BUILD)/mutants/$*.log 2>&1; then \
	  echo "MODEL FAIL $*: no counterexample with $($*_CLEAR) cleared"; exit 1; \
	fi
	@grep -q "$($*_EXPECT)" $(MODEL_BUILD)/mutants/$*.log || { \
	  echo "MODEL FAIL $*: the counterexample is not \"$($*_EXPECT)\""; exit 1; }
	@echo "MODEL PASS $*: \"$($*_EXPECT)\" with $($*_CLEAR) cleared"
	@touch $@

MODEL_FORCE:
