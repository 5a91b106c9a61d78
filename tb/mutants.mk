# MUTANTS
# Directed cases for the control survivors 100 and 110 of the sign-off's mutant draw (runs/route-09.rst).
# Each case must pass on the RTL and fail on a copy of it with its mutant planted.
MUTANTS_DIR ?= build/mutants
MUTANT_100 = s/assign start = candidate_any \& cfg_en \&/assign start = candidate_any \& 1'b1 \&/
MUTANT_110 = s/^    if (drop) begin$$/    finished = ~finished; if (drop) begin/

.PHONY: parked-disable parked-disable-bad fill-replay fill-replay-bad mutants-check

# A copy of rtl/ in folder $(1) with sed expression $(3) applied to file $(2), which must change
# exactly one line.
define plant_mutant
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@sed -i "$(3)" $(1)/rtl/$(2)
	@test "$$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^[<>]')" -eq 2 || \
	    { echo "$@: the mutant did not change exactly one line of rtl/$(2)"; exit 1; }
endef

parked-disable:
	BUILD_DIR=$(MUTANTS_DIR)/good bash tb/run_case.sh parked_disable 16

parked-disable-bad:
	$(call plant_mutant,$(MUTANTS_DIR)/100,ptw_miss.sv,$(MUTANT_100))
	$(PYTHON) tests/expect_failure.py tests/cases/bench/parked_disable_bad.expect -- \
	    env BUILD_DIR=$(MUTANTS_DIR)/100/bench RTL_DIR=$(MUTANTS_DIR)/100/rtl bash tb/run_case.sh parked_disable 16

fill-replay:
	BUILD_DIR=$(MUTANTS_DIR)/good bash tb/run_case.sh fill_replay 17

fill-replay-bad:
	$(call plant_mutant,$(MUTANTS_DIR)/110,ptw_fill.sv,$(MUTANT_110))
	$(PYTHON) tests/expect_failure.py tests/cases/bench/fill_replay_bad.expect -- \
	    env BUILD_DIR=$(MUTANTS_DIR)/110/bench RTL_DIR=$(MUTANTS_DIR)/110/rtl bash tb/run_case.sh fill_replay 17

mutants-check:
	$(MAKE) --no-print-directory parked-disable
	$(MAKE) --no-print-directory parked-disable-bad
	$(MAKE) --no-print-directory fill-replay
	$(MAKE) --no-print-directory fill-replay-bad
