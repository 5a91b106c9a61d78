RUMUR ?= rumur
MODEL_DIR = model/murphi
MODEL_OUT = build/murphi
MODEL_CC = cc -O2 -mcx16 -pthread
MODEL_THREADS = 4
MODEL_TIMEOUT = 300

.PHONY: model model-faults
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

# VERIFIERS
# A case is a model with some of its constants changed: name, model, NAME=value ...
# Every changed constant is checked in the copy, so a renamed switch cannot pass unnoticed.
define model_case
$(MODEL_OUT)/$(1).m: $(MODEL_DIR)/$(2).m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_OUT)
	@sed -e '' $(foreach s,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(s))):\) *[a-z0-9]*;/\1 $(word 2,$(subst =, ,$(s)));/') $$< > $$@
	@$(foreach s,$(3),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $$@ &&) true
endef

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $<

# MODELS
# The pipeline runs twice: with two response slots requests collide, with one the walk
# answers wait for a slot.
MODEL_RUNS = ptw_msg ptw_pipe ptw_pipe_rsp1
$(eval $(call model_case,ptw_msg,ptw_msg,))
$(eval $(call model_case,ptw_pipe,ptw_pipe,))
$(eval $(call model_case,ptw_pipe_rsp1,ptw_pipe,RSPQ_SIZE=1))

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.bin)
	@for m in $(MODEL_RUNS); do \
	  echo "== $$m"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$m.bin > $(MODEL_OUT)/$$m.log 2>&1; rc=$$?; \
	  grep -h "rules fired in" $(MODEL_OUT)/$$m.log; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$m.log; then \
	    echo "FAIL $$m: exit $$rc, see $(MODEL_OUT)/$$m.log"; exit 1; fi; \
	done

# BROKEN VARIANTS
# Each must stop with the error named for it. Its trace goes to faults/NAME.trace.
MODEL_STALE = invariant "no stale translation after a completed wait" failed
MODEL_HOLDER = invariant "every outstanding request has one holder" failed
MODEL_TWICE = invariant "no set holds a domain and page twice" failed
MODEL_SWEPT = fill wrote a matching entry into a swept set
MODEL_OLD_RESPONSE = wait completed before an older response was taken
MODEL_OLD_WALK = wait completed before an older walk ended
MODEL_NOT_HELD = walk answers a request it does not hold
MODEL_DEADLOCK = deadlock

MODEL_FAULTS = \
  msg_table_kill msg_iova_4k msg_final_kill msg_done_kill msg_wait_responses \
  msg_wait_responses_stale msg_wait_walks msg_merge_killed msg_merge_killed_deadlock \
  msg_double_retry msg_park_wake \
  pipe_no_dup_check pipe_done_kill pipe_no_filter pipe_wait_responses \
  pipe_wait_responses_stale pipe_merge_answering pipe_merge_answering_deadlock \
  pipe_kill_and_finish

$(eval $(call model_case,msg_table_kill,ptw_msg,FAULT_TABLE_KILL=true))
$(eval $(call model_case,msg_iova_4k,ptw_msg,FAULT_IOVA_4K=true))
$(eval $(call model_case,msg_final_kill,ptw_msg,FAULT_FINAL_KILL=true))
$(eval $(call model_case,msg_done_kill,ptw_msg,FAULT_DONE_KILL=true))
$(eval $(call model_case,msg_wait_responses,ptw_msg,FAULT_WAIT_RESPONSES=true))
$(eval $(call model_case,msg_wait_responses_stale,ptw_msg,FAULT_WAIT_RESPONSES=true CHECK_ORDER=false))
$(eval $(call model_case,msg_wait_walks,ptw_msg,FAULT_WAIT_WALKS=true))
$(eval $(call model_case,msg_merge_killed,ptw_msg,FAULT_MERGE_KILLED=true))
$(eval $(call model_case,msg_merge_killed_deadlock,ptw_msg,FAULT_MERGE_KILLED=true CHECK_HOLDER=false))
$(eval $(call model_case,msg_double_retry,ptw_msg,FAULT_DOUBLE_RETRY=true))
$(eval $(call model_case,msg_park_wake,ptw_msg,FAULT_PARK_WAKE=true))
$(eval $(call model_case,pipe_no_dup_check,ptw_pipe,FAULT_NO_DUP_CHECK=true))
$(eval $(call model_case,pipe_done_kill,ptw_pipe,FAULT_DONE_KILL=true RSPQ_SIZE=1))
$(eval $(call model_case,pipe_no_filter,ptw_pipe,FAULT_NO_FILTER=true))
$(eval $(call model_case,pipe_wait_responses,ptw_pipe,FAULT_WAIT_RESPONSES=true))
$(eval $(call model_case,pipe_wait_responses_stale,ptw_pipe,FAULT_WAIT_RESPONSES=true CHECK_ORDER=false))
$(eval $(call model_case,pipe_merge_answering,ptw_pipe,FAULT_MERGE_ANSWERING=true))
$(eval $(call model_case,pipe_merge_answering_deadlock,ptw_pipe,FAULT_MERGE_ANSWERING=true CHECK_HOLDER=false))
$(eval $(call model_case,pipe_kill_and_finish,ptw_pipe,FAULT_KILL_AND_FINISH=true))

MODEL_EXPECT_msg_table_kill = $(MODEL_STALE)
MODEL_EXPECT_msg_iova_4k = $(MODEL_STALE)
MODEL_EXPECT_msg_final_kill = $(MODEL_STALE)
MODEL_EXPECT_msg_done_kill = $(MODEL_STALE)
MODEL_EXPECT_msg_wait_responses = $(MODEL_OLD_RESPONSE)
MODEL_EXPECT_msg_wait_responses_stale = $(MODEL_STALE)
MODEL_EXPECT_msg_wait_walks = $(MODEL_OLD_WALK)
MODEL_EXPECT_msg_merge_killed = $(MODEL_HOLDER)
MODEL_EXPECT_msg_merge_killed_deadlock = $(MODEL_DEADLOCK)
MODEL_EXPECT_msg_double_retry = $(MODEL_NOT_HELD)
MODEL_EXPECT_msg_park_wake = $(MODEL_DEADLOCK)
MODEL_EXPECT_pipe_no_dup_check = $(MODEL_TWICE)
MODEL_EXPECT_pipe_done_kill = $(MODEL_STALE)
MODEL_EXPECT_pipe_no_filter = $(MODEL_SWEPT)
MODEL_EXPECT_pipe_wait_responses = $(MODEL_OLD_RESPONSE)
MODEL_EXPECT_pipe_wait_responses_stale = $(MODEL_STALE)
MODEL_EXPECT_pipe_merge_answering = $(MODEL_HOLDER)
MODEL_EXPECT_pipe_merge_answering_deadlock = $(MODEL_DEADLOCK)
MODEL_EXPECT_pipe_kill_and_finish = $(MODEL_HOLDER)

# One thread keeps the search breadth-first, so each trace is a shortest one and the same every run.
$(MODEL_FAULTS:%=$(MODEL_OUT)/%.c): MODEL_THREADS = 1

# A variant that passes, times out or stops on another error is reported as BAD.
model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.bin)
	@mkdir -p $(MODEL_OUT)/faults
	@rm -f $(MODEL_OUT)/faults.txt
	@for f in $(foreach f,$(MODEL_FAULTS),'$(f)|$(MODEL_EXPECT_$(f))'); do \
	  name=$${f%%|*}; expect=$${f#*|}; log=$(MODEL_OUT)/faults/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name.bin > $$log 2>&1; rc=$$?; \
	  sed -n '/error trace for/,/End of the error trace/p' $$log | grep -E '^(Startstate|Rule)' > $(MODEL_OUT)/faults/$$name.trace; \
	  if [ $$rc -eq 1 ] && grep -A2 "error trace for" $$log | grep -qF "$$expect"; then \
	    echo "ok   $$name: $$expect, $$(grep -c '^Rule' $(MODEL_OUT)/faults/$$name.trace) steps, $$(grep -ho '[0-9]* states' $$log | tail -1)"; \
	  else \
	    echo "BAD  $$name: exit $$rc, expected $$expect"; fi >> $(MODEL_OUT)/faults.txt; \
	done
	@cat $(MODEL_OUT)/faults.txt
	@! grep -q '^BAD' $(MODEL_OUT)/faults.txt
