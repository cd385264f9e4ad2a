# ----------------------------------------------------------------------------
# model.mk  Model checker runs of the ordering protocol
# ----------------------------------------------------------------------------

MODEL_SOURCE  := murphi
MODEL_BUILD   := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_LOGS    :=

# One run takes a name, a model, constant settings (name=value) and the
# expected line.
# Runs with a rule removed must find their counterexample, which shows that
# the check fails on a bad design. They search on one thread, so that the
# search order and the counterexample found are the same in every run. The
# flock keeps one verifier running at a time under make -j.
define model_run
MODEL_LOGS += $(MODEL_BUILD)/$(1).log

$(MODEL_BUILD)/$(1).log: MODEL_RUN_THREADS := $(if $(findstring No error found,$(4)),$(MODEL_THREADS),1)

$(MODEL_BUILD)/$(1).log: $(MODEL_SOURCE)/$(2).m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach setting,$(3),-e 's/^\(  $(firstword $(subst =, ,$(setting))) *:\) [0-9]*;/\1 $(lastword $(subst =, ,$(setting)));/') $$< > $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),grep -q '^  $(firstword $(subst =, ,$(setting))) *: $(lastword $(subst =, ,$(setting)));' $(MODEL_BUILD)/$(1).m &&) true
	rumur --threads $$(MODEL_RUN_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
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
$(eval $(call model_run,pipeline_no_drained_forward,pipeline,removed_rule=1,no lost write.* failed))
$(eval $(call model_run,pipeline_no_issue_reservation,pipeline,removed_rule=2,verdict queue overflow))
$(eval $(call model_run,pipeline_change_reservation_only,pipeline,removed_rule=3,write queue overflow))
$(eval $(call model_run,pipeline_match_in_apply_cycle,pipeline,removed_rule=4,deadlock))
$(eval $(call model_run,pipeline_vector_behind_stall,pipeline,removed_rule=5,deadlock))
$(eval $(call model_run,pipeline_entry_test,pipeline,removed_rule=6,deadlock))
$(eval $(call model_run,pipeline_pop_counts_later,pipeline,removed_rule=7,packet out of order))
$(eval $(call model_run,pipeline_hold_from_current,pipeline,removed_rule=8,packet out of order))

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------

$(eval $(call model_run,messages,messages,,No error found))
$(eval $(call model_run,messages_resync_after_link_reset,messages,resync_rule=2 moved_check=1,No error found))
$(eval $(call model_run,messages_moved_flow_lost,messages,moved_check=1,moved flow lost))
$(eval $(call model_run,messages_resync_lost,messages,resync_rule=1 moved_check=1,moved flow lost))
$(eval $(call model_run,messages_no_epoch_compare,messages,removed_rule=1,acknowledged change kept until a core reset.*failed))
$(eval $(call model_run,messages_epoch_on_unmoved,messages,removed_rule=2,packet out of order))
$(eval $(call model_run,messages_core_reset_credits,messages,removed_rule=3,deadlock))
$(eval $(call model_run,messages_core_reset_restart,messages,removed_rule=4,rx credits exceed))
$(eval $(call model_run,messages_early_credit_return,messages,removed_rule=5,deadlock))
$(eval $(call model_run,messages_no_resync,messages,removed_rule=6,deadlock))
$(eval $(call model_run,messages_resync_at_reset,messages,removed_rule=7,deadlock))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_LOGS)
	grep -H -e 'No error found' -e 'Assertion failed' -e 'invariant .* failed' -e 'deadlock$$' -e 'states, [0-9]* rules fired in' $(MODEL_LOGS)
