# LATE CHANGE
# The restart of a walk in its 2 MB phase, in the reference cases and in the message model.
ECO_CASES = tests/cases/eco
ECO_CASES_OUT = build/eco-cases

.PHONY: eco-cases eco-cases-check eco-cases-check-bad eco-model

# CASES
eco-cases:
	@rm -rf $(ECO_CASES_OUT)/cases && mkdir -p $(ECO_CASES_OUT)/cases
	$(PYTHON) model/gen_eco_cases.py --out $(ECO_CASES_OUT)/cases > $(ECO_CASES_OUT)/cases.log 2>&1 || { tail -20 $(ECO_CASES_OUT)/cases.log; exit 1; }

# The committed ECO cases must be exactly what the reference model with the late change writes.
eco-cases-check: eco-cases
	@test -n "$(wildcard $(ECO_CASES)/*_cmd.hex)" || { echo "no ECO cases in $(ECO_CASES)"; exit 1; }
	diff -r -q $(ECO_CASES) $(ECO_CASES_OUT)/cases

# The comparison must fail on a copy whose first expected result differs.
eco-cases-check-bad: eco-cases
	@rm -rf $(ECO_CASES_OUT)/bad && cp -r $(ECO_CASES) $(ECO_CASES_OUT)/bad
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(ECO_CASES_OUT)/bad/restart_exp.hex
	@echo "Files $(ECO_CASES_OUT)/bad/restart_exp.hex and $(ECO_CASES_OUT)/cases/restart_exp.hex differ" > $(ECO_CASES_OUT)/bad.expect
	$(PYTHON) tests/expect_failure.py $(ECO_CASES_OUT)/bad.expect -- diff -r -q $(ECO_CASES_OUT)/bad $(ECO_CASES_OUT)/cases

# MESSAGE MODEL WITH THE RESTART
# The pages start on the guest frame with host 4 KB pages, so that one change can be a range on a
# single page of the frame. The run also fails when one of the model's covers is never reached.
$(eval $(call model_case,ptw_msg_restart,ptw_msg,RESTART=true START_FRAME=1))

eco-model: $(MODEL_OUT)/ptw_msg_restart.bin
	@echo "== ptw_msg_restart"
	@timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/ptw_msg_restart.bin > $(MODEL_OUT)/ptw_msg_restart.log 2>&1; rc=$$?; \
	grep -h "cover\|rules fired in" $(MODEL_OUT)/ptw_msg_restart.log; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/ptw_msg_restart.log; then \
	  echo "FAIL ptw_msg_restart: exit $$rc, see $(MODEL_OUT)/ptw_msg_restart.log"; exit 1; fi

# BROKEN VARIANT
# The restarted walk sends its domain read while its old read is still out. It joins model-faults.
MODEL_FAULTS += msg_restart_early
$(eval $(call model_case,msg_restart_early,ptw_msg,RESTART=true START_FRAME=1 FAULT_RESTART_EARLY=true))
MODEL_EXPECT_msg_restart_early = invariant "no AXI ID has two reads outstanding" failed
$(MODEL_OUT)/msg_restart_early.c: MODEL_THREADS = 1
model-faults: $(MODEL_OUT)/msg_restart_early.bin
