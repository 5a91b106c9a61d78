FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
DESIGN ?= design.json
SIGNOFF_CONFIG ?= signoff/ptw.toml
PYTHON ?= python3
export FLOW_HOME FLOW_DIR

include tools/tools.mk
include model/murphi/model.mk

RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(DESIGN))
STAMP = $(PYTHON) flow/stamp.py
SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl constraints/ptw.sdc tools/tools.mk
LAYOUT_INPUTS = flow/settings.tcl flow/common.tcl flow/scan.tcl constraints/ptw.sdc tools/tools.mk

# A stage's output goes when its run fails, so that a half-written checkpoint never counts.
.DELETE_ON_ERROR:
.PHONY: ci ci-function cases-check docs-check synth floorplan pdn place equivalence equivalence-place equivalence-bad early check-floorplan check-floorplan-bad check-reports check-reports-bad ci-flow FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# STAGES
# Each stage has a stamp: the digest of its inputs' content, rewritten only when it changes.
# A stage runs again when its stamp is newer than its checkpoint.
define run_stage
	@echo "== $(1)"
	@$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
endef

$(FLOW_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	@$(STAMP) $@ --text "$(RTL_FILES)" $(RTL_FILES) $(SYNTH_INPUTS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@echo "== synthesis"
	@mkdir -p $(FLOW_DIR)
	@rm -rf $(FLOW_DIR)/stages
	@$(SYNTHESIZE) $(FLOW_DIR) $(RTL_FILES) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -30 $(FLOW_DIR)/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/1_synth_results.txt

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl $(wildcard flow/outline.tcl) $(LAYOUT_INPUTS)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan,2_floorplan)
	@grep "^OUTLINE" $(FLOW_DIR)/2_floorplan.log

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(LAYOUT_INPUTS)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,pdn,3_pdn)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(LAYOUT_INPUTS)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place,4_place)
	@cat $(FLOW_DIR)/4_place_summary.txt

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.def: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb

# EQUIVALENCE
# The synthesized netlist against the RTL, guided by the stages of its own synthesis run.
$(FLOW_DIR)/equivalence.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/stages $(RTL_FILES) $(EQUIVALENCE_INPUTS)

$(FLOW_DIR)/equivalence/proved: $(FLOW_DIR)/equivalence.stamp
	@echo "== equivalence"
	@rm -f $@
	@$(EQUIVALENCE) $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/stages $(FLOW_DIR)/equivalence $(RTL_FILES) \
	    > $(FLOW_DIR)/equivalence.log 2>&1 || { tail -20 $(FLOW_DIR)/equivalence.log; exit 1; }
	@tail -1 $(FLOW_DIR)/equivalence.log
	@touch $@

equivalence: $(FLOW_DIR)/equivalence/proved

# The placed netlist, with its scan chains, against the RTL. Its scan outputs are the chains',
# so they leave both sides; scan enable is held low.
$(FLOW_DIR)/equivalence_place.stamp: $(FLOW_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/4_place.v $(FLOW_DIR)/stages $(RTL_FILES) $(EQUIVALENCE_INPUTS)

$(FLOW_DIR)/equivalence_place/proved: $(FLOW_DIR)/equivalence_place.stamp
	@echo "== equivalence of the placed netlist"
	@rm -f $@
	@$(EQUIVALENCE) --without scan_out $(FLOW_DIR)/4_place.v $(FLOW_DIR)/stages $(FLOW_DIR)/equivalence_place $(RTL_FILES) \
	    > $(FLOW_DIR)/equivalence_place.log 2>&1 || { tail -20 $(FLOW_DIR)/equivalence_place.log; exit 1; }
	@tail -1 $(FLOW_DIR)/equivalence_place.log
	@touch $@

equivalence-place: $(FLOW_DIR)/equivalence_place/proved

# The equivalence run must fail on a netlist in which two input bits trade places.
equivalence-bad: $(FLOW_DIR)/1_synth.v
	$(PYTHON) tests/mutate_netlist.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth_mutated.v
	$(PYTHON) tests/expect_failure.py tests/cases/flow/equivalence_bad.expect -- \
	    $(EQUIVALENCE) $(FLOW_DIR)/1_synth_mutated.v $(FLOW_DIR)/stages $(FLOW_DIR)/equivalence_bad $(RTL_FILES)

# CHECKS
early: $(FLOW_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def --out build/signoff-early

check-reports: $(FLOW_DIR)/4_place.odb
	$(PYTHON) flow/check_reports.py tools/report_rules.tsv $(FLOW_DIR)

check-floorplan: $(FLOW_DIR)/4_place.def
	$(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/4_place.def

# The report check must fail on a folder with a missing log and an illegal macro.
check-reports-bad:
	$(PYTHON) tests/expect_failure.py tests/cases/flow/reports_bad.expect -- \
	    $(PYTHON) flow/check_reports.py tools/report_rules.tsv tests/cases/flow/reports_bad

# The check must fail on a floorplan that breaks its rules.
check-floorplan-bad:
	$(PYTHON) tests/expect_failure.py tests/cases/flow/floorplan_bad.expect -- \
	    $(PYTHON) flow/check_floorplan.py tests/cases/flow/floorplan_bad.def

ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-reports
	$(MAKE) equivalence
	$(MAKE) equivalence-place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-reports-bad
	$(MAKE) check-floorplan-bad

# REFERENCE CASES
# The committed cases must be exactly what the reference model writes.
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > build/cases.log 2>&1 || { tail -20 build/cases.log; exit 1; }
	diff -r -q tests/cases build/cases --exclude=flow

# DOCUMENTS
docs-check:
	@for f in doc/*.rst runs/*.rst tools/README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$f /dev/null || { echo "document $$f has errors"; exit 1; }; \
	done
	@echo "documents build without warnings"

# FUNCTION
# Bench runs, then the mutants that they must catch, under the sign-off command.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 6 --out build/signoff-function

# CI
# The function checks and the flow run side by side; each writes its own log.
CI_STEPS = ci-function ci-flow cases-check docs-check

ci:
	@mkdir -p build/ci
	@pids=""; for step in $(CI_STEPS); do \
	    $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	passed=0; failed=0; set -- $(CI_STEPS); \
	for pid in $$pids; do \
	    step=$$1; shift; \
	    if wait $$pid; then passed=$$((passed + 1)); result=PASS; else failed=$$((failed + 1)); result=FAIL; fi; \
	    echo "== $$step: $$result"; tail -n 25 build/ci/$$step.log; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
