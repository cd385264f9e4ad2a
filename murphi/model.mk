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
# Resent changes against a lost cache entry
# ----------------------------------------------------------------------------

# Far end settling each change by its own acknowledgement, resending all (a)
# or leaving out those acknowledged in time (b)
FAR_RESEND_ALL := far_rule=1 undo_check=1
FAR_LEAVE_OUT  := far_rule=2 undo_check=1

# Present rules
$(eval $(call model_run,messages_own_acks_a,messages,$(FAR_RESEND_ALL),No error found))
$(eval $(call model_run,messages_own_acks_b,messages,$(FAR_LEAVE_OUT),No error found))
$(eval $(call model_run,messages_resend_undoes,messages,$(FAR_LEAVE_OUT) cache_rule=1 core_resets=0,change written over a newer one))
$(eval $(call model_run,messages_resend_undoes_evicted,messages,$(FAR_LEAVE_OUT) cache_rule=2 core_resets=0,change written over a newer one))
$(eval $(call model_run,messages_resync_undoes,messages,$(FAR_LEAVE_OUT) cache_rule=2,change written over a newer one))

# Tracker acknowledgements dropped at a link reset, epoch kept by a stale
# rewrite
$(eval $(call model_run,messages_acks_dropped_a,messages,$(FAR_RESEND_ALL) cache_rule=1 resend_rule=1,No error found))
$(eval $(call model_run,messages_acks_dropped_b,messages,$(FAR_LEAVE_OUT) cache_rule=1 resend_rule=1,No error found))
$(eval $(call model_run,messages_acks_dropped_evicted,messages,$(FAR_LEAVE_OUT) cache_rule=2 resend_rule=1 core_resets=0,change written over a newer one))

# Guards in tracker entries
$(eval $(call model_run,messages_guards_in_tracker,messages,$(FAR_RESEND_ALL) cache_rule=3 resend_rule=2 core_resets=0,deadlock))

# Guards in a table
$(eval $(call model_run,messages_guard_table_link_a,messages,$(FAR_RESEND_ALL) cache_rule=3 resend_rule=3 core_resets=0,No error found))
$(eval $(call model_run,messages_guard_table_link_b,messages,$(FAR_LEAVE_OUT) cache_rule=3 resend_rule=3 core_resets=0,No error found))
$(eval $(call model_run,messages_guard_table_resync,messages,$(FAR_LEAVE_OUT) cache_rule=2 resend_rule=3,change written over a newer one))
$(eval $(call model_run,messages_guard_table_stale,messages,$(FAR_RESEND_ALL) resend_rule=3,deadlock))

# Guards in a table, changes discarded until the resync leaves
$(eval $(call model_run,messages_guard_table_a,messages,$(FAR_RESEND_ALL) cache_rule=3 resend_rule=4,No error found))
$(eval $(call model_run,messages_guard_table_b,messages,$(FAR_LEAVE_OUT) cache_rule=3 resend_rule=4,No error found))
$(eval $(call model_run,messages_guard_table_new_ahead,messages,$(FAR_RESEND_ALL) far_order=1 resend_rule=4 UNACKED=3 GUARDS=3 EPOCHS=16,No error found))
$(eval $(call model_run,messages_guard_table_reordered,messages,$(FAR_RESEND_ALL) far_order=1 cache_rule=1 resend_rule=4,change written over a newer one))
$(eval $(call model_run,messages_guard_table_two_flows,messages,$(FAR_RESEND_ALL) cache_rule=2 resend_rule=4 core_resets=0 FLOWS=2 GUARDS=4 RX_DEPTH=1 TX_DEPTH=1 FAR_DEPTH=1 ENTRIES=1,No error found))
$(eval $(call model_run,messages_guard_table_overflow,messages,$(FAR_RESEND_ALL) resend_rule=4 core_resets=0 FLOWS=2 GUARDS=3 RX_DEPTH=1 TX_DEPTH=1 FAR_DEPTH=1,guard table overflow))

# Guards in a table, changes taken only while it has room
$(eval $(call model_run,messages_guard_limit,messages,$(FAR_RESEND_ALL) cache_rule=3 resend_rule=5,No error found))
$(eval $(call model_run,messages_guard_limit_two_flows,messages,$(FAR_RESEND_ALL) resend_rule=5 core_resets=0 FLOWS=2 RX_DEPTH=1 TX_DEPTH=1 FAR_DEPTH=1,deadlock))

# Release 1.6, guards in tracker entries released in the far end's order
RELEASE16 := cache_rule=3 resend_rule=6
TWO_FLOWS := FLOWS=2 RX_DEPTH=1 TX_DEPTH=1 FAR_DEPTH=1

$(eval $(call model_run,messages_release16_a,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=2 core_resets=0,No error found))
$(eval $(call model_run,messages_release16_b,messages,$(FAR_LEAVE_OUT) $(RELEASE16) far_order=2 core_resets=0,No error found))
$(eval $(call model_run,messages_release16_two_flows_a,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=2 core_resets=0 $(TWO_FLOWS),No error found))
$(eval $(call model_run,messages_release16_two_flows_b,messages,$(FAR_LEAVE_OUT) $(RELEASE16) far_order=2 core_resets=0 $(TWO_FLOWS),No error found))
$(eval $(call model_run,messages_release16_core_reset_a,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=2,change written over a newer one))
$(eval $(call model_run,messages_release16_core_reset_b,messages,$(FAR_LEAVE_OUT) $(RELEASE16) far_order=2,change written over a newer one))
$(eval $(call model_run,messages_release16_match_released,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=2 core_resets=0 removed_guard_rule=1,change written over a newer one))
$(eval $(call model_run,messages_release16_freed_at_fifo,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=2 core_resets=0 removed_guard_rule=2,change written over a newer one))
$(eval $(call model_run,messages_release16_new_change_first,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=0 core_resets=0 $(TWO_FLOWS),change written over a newer one))

# Release 1.6 on the two forms of a change lost by a core reset, a resend
# left out with no link reset (1) and a link reset ahead of the resync (2)
$(eval $(call model_run,messages_release16_left_out,messages,$(FAR_LEAVE_OUT) $(RELEASE16) far_order=2 undo_case=1,change written over a newer one))
$(eval $(call model_run,messages_release16_resync_cut,messages,$(FAR_RESEND_ALL) $(RELEASE16) far_order=2 undo_case=2,change written over a newer one))

# Release 1.7, release 1.6 with the resync answer and the wait for it. Two
# flows take one tracker entry, to stay within the time limit.
RELEASE17 := cache_rule=3 resend_rule=7 far_order=2

$(eval $(call model_run,messages_release17_a,messages,$(FAR_RESEND_ALL) $(RELEASE17) case_marks=1,No error found))
$(eval $(call model_run,messages_release17_b,messages,$(FAR_LEAVE_OUT) $(RELEASE17) case_marks=1,No error found))
$(eval $(call model_run,messages_release17_two_flows_a,messages,$(FAR_RESEND_ALL) $(RELEASE17) $(TWO_FLOWS) ENTRIES=1,No error found))
$(eval $(call model_run,messages_release17_two_flows_b,messages,$(FAR_LEAVE_OUT) $(RELEASE17) $(TWO_FLOWS) ENTRIES=1,No error found))
$(eval $(call model_run,messages_release17_no_wait,messages,$(FAR_LEAVE_OUT) $(RELEASE17) removed_wait_rule=1,change written over a newer one))
$(eval $(call model_run,messages_release17_any_answer,messages,$(FAR_RESEND_ALL) $(RELEASE17) removed_wait_rule=2,change written over a newer one))
$(eval $(call model_run,messages_release17_answer_unqueued,messages,$(FAR_RESEND_ALL) $(RELEASE17) removed_wait_rule=3,change written over a newer one))
$(eval $(call model_run,messages_release17_no_resync_again,messages,$(FAR_RESEND_ALL) $(RELEASE17) removed_wait_rule=4,deadlock))

# Release 1.7 resync count restarted by a core reset (a), or by a link reset
# with a far end that keeps the answers it owes over its link reset (b)
$(eval $(call model_run,messages_release17_core_restart,messages,$(FAR_RESEND_ALL) $(RELEASE17) removed_count_rule=1,change written over a newer one))
$(eval $(call model_run,messages_release17_link_restart,messages,$(FAR_RESEND_ALL) $(RELEASE17) removed_count_rule=2 far_keeps_answers=1,change written over a newer one))

# Either of the two suffices on its own
$(eval $(call model_run,messages_release17_answers_kept,messages,$(FAR_RESEND_ALL) $(RELEASE17) far_keeps_answers=1,No error found))
$(eval $(call model_run,messages_release17_link_restart_dropped,messages,$(FAR_RESEND_ALL) $(RELEASE17) removed_count_rule=2,No error found))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_LOGS)
	grep -H -e 'No error found' -e 'Assertion failed' -e 'invariant .* failed' -e 'deadlock$$' -e 'states, [0-9]* rules fired in' $(MODEL_LOGS)
