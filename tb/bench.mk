# BENCH WITH RULE CHECKS
# The bench runs of tb/runs.txt with the rule checks of tb/ptw_tb_rules.sv, which reach inside
# the block and so stay out of the sign-off's bench. The bad run drops the stage-2 lookup state
# from a context's guest-physical window (mutant 98 of runs/mutants-01.rst) in a copy of the RTL.
BENCH_RULES_DIR ?= build/bench-rules

.PHONY: bench-rules bench-rules-bad

bench-rules:
	BUILD_DIR=$(BENCH_RULES_DIR)/good bash tb/run_bench.sh

bench-rules-bad:
	@rm -rf $(BENCH_RULES_DIR)/bad && mkdir -p $(BENCH_RULES_DIR)/bad
	@cp -r rtl $(BENCH_RULES_DIR)/bad/rtl
	@sed -i 's/assign gpa_exposed = has_result | (state == S_S2) |/assign gpa_exposed = has_result | 1'"'"'b0 |/' $(BENCH_RULES_DIR)/bad/rtl/ptw_walk.sv
	@! cmp -s rtl/ptw_walk.sv $(BENCH_RULES_DIR)/bad/rtl/ptw_walk.sv || { echo "bench-rules-bad: the mutant did not apply"; exit 1; }
	$(PYTHON) tests/expect_failure.py tests/cases/bench/window_rule_bad.expect -- \
	    env BUILD_DIR=$(BENCH_RULES_DIR)/bad/bench RTL_DIR=$(BENCH_RULES_DIR)/bad/rtl bash tb/run_bench.sh +test=walks +seed=2

# LATE CHANGE
# The runs of tb/eco_runs.txt on the patched copy that eco-rtl writes. The sign-off takes at most twelve
# runs, so eco/design.json leaves out the second seeds of inval and reset_core, which this list keeps.
# The bad run lets a restarting walk send its domain read while its old read is still out, in a copy
# of the patched RTL.
ECO_BENCH_DIR ?= build/eco-bench

.PHONY: eco-bench eco-bench-bad

eco-bench: eco-rtl
	RUN_LIST=tb/eco_runs.txt BUILD_DIR=$(ECO_BENCH_DIR)/good RTL_DIR=$(ECO_DIR)/rtl bash tb/run_bench.sh

eco-bench-bad: eco-rtl
	@rm -rf $(ECO_BENCH_DIR)/bad && mkdir -p $(ECO_BENCH_DIR)/bad
	@cp -r $(ECO_DIR)/rtl $(ECO_BENCH_DIR)/bad/rtl
	@sed -i "s/if (restart & ~pend) begin/if (restart) begin pend_d = 1'b0;/" $(ECO_BENCH_DIR)/bad/rtl/ptw_walk.sv
	@! cmp -s $(ECO_DIR)/rtl/ptw_walk.sv $(ECO_BENCH_DIR)/bad/rtl/ptw_walk.sv || { echo "eco-bench-bad: the change did not apply"; exit 1; }
	$(PYTHON) tests/expect_failure.py tests/cases/bench/axi_id_rule_bad.expect -- \
	    env BUILD_DIR=$(ECO_BENCH_DIR)/bad/bench RTL_DIR=$(ECO_BENCH_DIR)/bad/rtl bash tb/run_bench.sh +test=eco/restart +seed=13
