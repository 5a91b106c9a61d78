# READ TURNS
# The read_turns run with a check of the longest wait between a walk's reads on every context, on
# the RTL and on the late change's patched copy. The bad runs put back a lowest-context-first pick in
# the walk scheduler's four arbiters, in copies of the RTL, and must fail.
TURNS_DIR ?= build/turns
TURNS_LOWEST_FIRST = s/pick_in_turn(\(32.([a-z0-9]*_request)\), 32.([a-z0-9]*_turn))/first_one(\1)/

.PHONY: read-turns read-turns-bad eco-read-turns eco-read-turns-bad turns-check

read-turns:
	BUILD_DIR=$(TURNS_DIR)/good bash tb/run_turns.sh

read-turns-bad:
	@rm -rf $(TURNS_DIR)/bad && mkdir -p $(TURNS_DIR)/bad
	@cp -r rtl $(TURNS_DIR)/bad/rtl
	@sed -i '$(TURNS_LOWEST_FIRST)' $(TURNS_DIR)/bad/rtl/ptw_walk.sv
	@test $$(grep -c "pick_in_turn" $(TURNS_DIR)/bad/rtl/ptw_walk.sv) -eq 0 || { echo "read-turns-bad: the change did not apply"; exit 1; }
	$(PYTHON) tests/expect_failure.py tests/cases/bench/read_turns_bad.expect -- \
	    env BUILD_DIR=$(TURNS_DIR)/bad/bench RTL_DIR=$(TURNS_DIR)/bad/rtl bash tb/run_turns.sh

eco-read-turns: eco-rtl
	BUILD_DIR=$(TURNS_DIR)/eco-good RTL_DIR=$(ECO_DIR)/rtl bash tb/run_turns.sh

eco-read-turns-bad: eco-rtl
	@rm -rf $(TURNS_DIR)/eco-bad && mkdir -p $(TURNS_DIR)/eco-bad
	@cp -r $(ECO_DIR)/rtl $(TURNS_DIR)/eco-bad/rtl
	@sed -i '$(TURNS_LOWEST_FIRST)' $(TURNS_DIR)/eco-bad/rtl/ptw_walk.sv
	@test $$(grep -c "pick_in_turn" $(TURNS_DIR)/eco-bad/rtl/ptw_walk.sv) -eq 0 || { echo "eco-read-turns-bad: the change did not apply"; exit 1; }
	$(PYTHON) tests/expect_failure.py tests/cases/bench/read_turns_bad.expect -- \
	    env BUILD_DIR=$(TURNS_DIR)/eco-bad/bench RTL_DIR=$(TURNS_DIR)/eco-bad/rtl bash tb/run_turns.sh

turns-check:
	$(MAKE) --no-print-directory read-turns
	$(MAKE) --no-print-directory read-turns-bad
	$(MAKE) --no-print-directory eco-read-turns
	$(MAKE) --no-print-directory eco-read-turns-bad
