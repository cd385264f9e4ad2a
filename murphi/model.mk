# ----------------------------------------------------------------------------
# model.mk  Model checker runs of the ordering protocol
# ----------------------------------------------------------------------------

MODEL_SOURCE  := murphi
MODEL_BUILD   := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_LOGS    :=

# One run: name, model, constant settings (name=value), expected line.
# Runs with a rule removed must find their counterexample, which shows that
# the check fails on a bad design. The flock keeps one verifier running at a
# time under make -j, so no run takes more than its threads.
define model_run
MODEL_LOGS += $(MODEL_BUILD)/$(1).log

$(MODEL_BUILD)/$(1).log: $(MODEL_SOURCE)/$(2).m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach setting,$(3),-e 's/^\(  $(firstword $(subst =, ,$(setting))) *:\) [0-9]*;/\1 $(lastword $(subst =, ,$(setting)));/') $$< > $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),grep -q '^  $(firstword $(subst =, ,$(setting))) *: $(lastword $(subst =, ,$(setting)));' $(MODEL_BUILD)/$(1).m &&) true
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	flock $(MODEL_BUILD)/lock timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out; test $$$$? -le 1
	grep -q '$(4)' $(MODEL_BUILD)/$(1).out
	mv $(MODEL_BUILD)/$(1).out $$@
endef

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------

$(eval $(call model_run,pipeline,pipeline,,No error found))
$(eval $(call model_run,pipeline_drain_after_p5,pipeline,drain_rule=1 removed_rule=1,No error found))
$(eval $(call model_run,pipeline_no_drained_forward,pipeline,removed_rule=1,packet out of order))
$(eval $(call model_run,pipeline_no_issue_reservation,pipeline,removed_rule=2,verdict queue overflow))
$(eval $(call model_run,pipeline_change_reservation_only,pipeline,removed_rule=3,write queue overflow))
$(eval $(call model_run,pipeline_match_in_apply_cycle,pipeline,removed_rule=4,deadlock))
$(eval $(call model_run,pipeline_vector_behind_stall,pipeline,removed_rule=5,deadlock))
$(eval $(call model_run,pipeline_entry_test,pipeline,removed_rule=6,deadlock))
$(eval $(call model_run,pipeline_pop_counts_later,pipeline,removed_rule=7,packet out of order))
$(eval $(call model_run,pipeline_hold_from_current,pipeline,removed_rule=8,packet out of order))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_LOGS)
	grep -H -e 'No error found' -e 'Assertion failed' -e 'invariant .* failed' -e 'deadlock$$' -e 'states, [0-9]* rules fired in' $(MODEL_LOGS)
