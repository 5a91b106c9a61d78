FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
DESIGN ?= design.json
SIGNOFF_CONFIG ?= signoff/ptw.toml
PYTHON ?= python3
export FLOW_HOME FLOW_DIR

include tools/tools.mk
include model/murphi/model.mk
include tb/bench.mk
include tb/turns.mk
include tb/mutants.mk
include flow/ir.mk
include eco/eco.mk
include eco/model.mk
include flow/views.mk

RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(DESIGN))
STAMP = $(PYTHON) flow/stamp.py
SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl constraints/ptw.sdc tools/tools.mk
LAYOUT_INPUTS = flow/settings.tcl flow/common.tcl flow/scan.tcl constraints/ptw.sdc tools/tools.mk $(LAYOUT_HOOKS)

# A stage's output goes when its run fails, so that a half-written checkpoint never counts.
.DELETE_ON_ERROR:
.PHONY: signoff-eco sram-clock sram-clock-bad ci ci-function bench-check cases-check docs-check synth floorplan pdn place cts route finish gds pictures equivalence equivalence-place equivalence-final equivalence-bad early check-floorplan check-floorplan-bad check-floorplan-final check-reports check-reports-bad check-reports-final check-reports-final-bad report-cases ci-flow signoff signoff-scripts signoff-quick scan-check scan-check-bad scan-leaves scan-leaves-bad hold-gap xcheck xcheck-netlist xcheck-bad xcheck-netlist-bad vt-check vt-check-bad outline-check outline-check-bad FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/7_final.odb
gds: $(FLOW_DIR)/7_final.gds

# STAGES
# Each stage has a stamp: the digest of its inputs' content, rewritten only when it changes.
# A stage runs again when its stamp is newer than its checkpoint.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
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

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(LAYOUT_INPUTS)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,cts,5_cts)
	@grep "^CLOCK\|^SCAN" $(FLOW_DIR)/5_cts.log
	@cat $(FLOW_DIR)/5_cts_summary.txt

# Routing stops after global routing when the routes overflow or miss timing by more than
# the settings allow; 6_1_grt.odb and its reports stay for a look.
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(LAYOUT_INPUTS)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,route,6_route)
	@grep "^GLOBAL ROUTE" $(FLOW_DIR)/6_route.log
	@grep "Number of violations\|violations are left" $(FLOW_DIR)/6_route.log | tail -1
	@cat $(FLOW_DIR)/6_route_summary.txt

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/6_route.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl $(LAYOUT_INPUTS)

$(FLOW_DIR)/7_final.odb: $(FLOW_DIR)/finish.stamp
	$(call run_stage,finish,7_final)
	@cat $(FLOW_DIR)/7_final_summary.txt

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.def: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/5_cts.def: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/6_route.def: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/7_final.def $(FLOW_DIR)/7_final.v: $(FLOW_DIR)/7_final.odb

# GDS
# The final DEF with the cells' own layouts, streamed by the layout viewer's library.
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/7_final.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/7_final.def flow/merge_gds.py flow/settings.tcl

$(FLOW_DIR)/7_final.gds: $(FLOW_DIR)/gds.stamp
	@echo "== gds"
	@$(PYTHON) flow/merge_gds.py $(FLOW_DIR)/7_final.def $@ > $(FLOW_DIR)/7_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/7_final_gds.log

# PICTURES
# Drawn by OpenROAD's viewer without a display at three times the width, because it leaves
# out cells that come out under a few pixels, then scaled down and cut to 32 colours.
PICTURE_WIDTH = 1000
define draw_picture
	@PICTURE_DEF=$(1) PICTURE_WIDTH=$$(( 3 * $(PICTURE_WIDTH) )) PICTURE_FILE=$(FLOW_DIR)/$(notdir $(2)) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/$(notdir $(2)).log 2>&1 || { tail -20 $(FLOW_DIR)/$(notdir $(2)).log; exit 1; }
	@convert $(FLOW_DIR)/$(notdir $(2)) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$(2)
endef

runs/ptw_placed.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	$(call draw_picture,$<,$@)

runs/ptw_routed.png: $(FLOW_DIR)/7_final.def flow/picture.tcl
	$(call draw_picture,$<,$@)

pictures: runs/ptw_placed.png runs/ptw_routed.png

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

# The final netlist, with its clock trees, hold buffers and scan chains, against the RTL.
$(FLOW_DIR)/equivalence_final.stamp: $(FLOW_DIR)/7_final.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/7_final.v $(FLOW_DIR)/stages $(RTL_FILES) $(EQUIVALENCE_INPUTS)

$(FLOW_DIR)/equivalence_final/proved: $(FLOW_DIR)/equivalence_final.stamp
	@echo "== equivalence of the final netlist"
	@rm -f $@
	@$(EQUIVALENCE) --without scan_out $(FLOW_DIR)/7_final.v $(FLOW_DIR)/stages $(FLOW_DIR)/equivalence_final $(RTL_FILES) \
	    > $(FLOW_DIR)/equivalence_final.log 2>&1 || { tail -20 $(FLOW_DIR)/equivalence_final.log; exit 1; }
	@tail -1 $(FLOW_DIR)/equivalence_final.log
	@touch $@

equivalence-final: $(FLOW_DIR)/equivalence_final/proved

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

check-reports-final: $(FLOW_DIR)/7_final.gds
	$(PYTHON) flow/check_reports.py tools/report_rules_final.tsv $(FLOW_DIR)

check-floorplan: $(FLOW_DIR)/4_place.def
	$(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/4_place.def

check-floorplan-final: $(FLOW_DIR)/7_final.def
	$(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/7_final.def

# Every rule of both tables must fail on its bad case, and a missing file must fail every rule on
# it. The setup checks of the cases are real reports of the placed and the clock-tree layouts, with
# one output and one input left without a delay and one clock gate disabled. make report-cases
# writes them again (flow/report_cases.tcl).
REPORT_CASES = tools/report_cases
REPORT_CASES_BUILD = build/report-cases

check-reports-bad:
	$(PYTHON) tests/expect_failure.py $(REPORT_CASES)/place.expect -- \
	    $(PYTHON) flow/check_reports.py tools/report_rules.tsv $(REPORT_CASES)/place
	$(PYTHON) tests/expect_failure.py $(REPORT_CASES)/missing.expect -- \
	    $(PYTHON) flow/check_reports.py tools/report_rules.tsv $(REPORT_CASES)/final

check-reports-final-bad:
	$(PYTHON) tests/expect_failure.py $(REPORT_CASES)/final.expect -- \
	    $(PYTHON) flow/check_reports.py tools/report_rules_final.tsv $(REPORT_CASES)/final

report-cases: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/5_cts.odb
	@mkdir -p $(REPORT_CASES_BUILD)
	@for pair in 4_place:place 5_cts:final; do \
	    stage=$${pair%%:*}; folder=$${pair##*:}; \
	    REPORT_STAGE=$$stage REPORT_CASES_DIR=$(REPORT_CASES_BUILD) $(LAYOUT) flow/report_cases.tcl \
	        > $(REPORT_CASES_BUILD)/$$stage.log 2>&1 || { tail -20 $(REPORT_CASES_BUILD)/$$stage.log; exit 1; }; \
	    { echo "# check_setup -verbose on $$stage.odb, three times: written by make report-cases (flow/report_cases.tcl)"; \
	      cat $(REPORT_CASES_BUILD)/$${stage}_setup_one.rpt $(REPORT_CASES_BUILD)/$${stage}_setup_input.rpt \
	          $(REPORT_CASES_BUILD)/$${stage}_setup_unclocked.rpt; } > $(REPORT_CASES)/$$folder/$${stage}_setup.rpt; \
	    echo "$(REPORT_CASES)/$$folder/$${stage}_setup.rpt written"; \
	done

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
	$(MAKE) check-reports-final-bad
	$(MAKE) check-floorplan-bad
	$(MAKE) scan-check SCAN_NETLIST=$(FLOW_DIR)/4_place.v
	$(MAKE) scan-check-bad SCAN_NETLIST=$(FLOW_DIR)/4_place.v
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) xcheck-netlist SCAN_NETLIST=$(FLOW_DIR)/4_place.v
	$(MAKE) xcheck-netlist-bad SCAN_NETLIST=$(FLOW_DIR)/4_place.v
	$(MAKE) vt-check-bad
	$(MAKE) outline-check-bad

# HOLD MARGINS
# Each repair stage's hold estimate set against the extracted slack, endpoint by endpoint, on
# the layout in FLOW_DIR. The margins in flow/settings.tcl come from route-06's figures.
HOLD_GAP_DIR ?= build/hold_gap
HOLD_GAP_MARGIN ?= 10

hold-gap:
	@mkdir -p $(HOLD_GAP_DIR)
	@for estimate in placement global_route extracted; do \
	    HOLD_GAP_ESTIMATE=$$estimate HOLD_GAP_OUT=$(HOLD_GAP_DIR)/$$estimate.rpt $(LAYOUT) flow/hold_gap.tcl \
	        > $(HOLD_GAP_DIR)/$$estimate.log 2>&1 || { tail -20 $(HOLD_GAP_DIR)/$$estimate.log; exit 1; }; \
	done
	$(PYTHON) flow/hold_gap.py $(HOLD_GAP_DIR)/placement.rpt $(HOLD_GAP_DIR)/global_route.rpt \
	    $(HOLD_GAP_DIR)/extracted.rpt --margin $(HOLD_GAP_MARGIN)

# SCAN, RESET, VT AND OUTLINE
# These read the flow's final netlist and DEF as they stand and fail when they are missing;
# make signoff builds them first. The cell models are written in the build folder from the kit's.
CELL_MODELS = build/cells
SCAN_NETLIST ?= $(FLOW_DIR)/7_final.v
SCAN_OUT ?= build/scan
SCAN_LEAVES_DEF ?= $(FLOW_DIR)/7_final.def
SCAN_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
SCAN_CHECK = $(PYTHON) flow/scan_check.py --simulate "$(SIMULATE_SCAN)" --bench tests/scan/ptw_scan_tb.sv
XCHECK_MODELS = tb/models/asap7_icg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tests/xcheck/ptw_xcheck_tb.sv
XCHECK = $(PYTHON) flow/xcheck.py --simulate "$(SIMULATE_XCHECK)"

$(CELL_MODELS)/cells.f: flow/cell_models.py
	@$(PYTHON) flow/cell_models.py $(CELL_MODELS)

# A pattern through every chain, out after exactly the chain's traced length.
scan-check: $(CELL_MODELS)/cells.f
	$(SCAN_CHECK) $(SCAN_NETLIST) --out $(SCAN_OUT)/check $$(cat $(CELL_MODELS)/cells.f) $(SCAN_MODELS)

# The scan check must fail on a copy with chain 3 cut halfway and one plain flop planted.
scan-check-bad: $(CELL_MODELS)/cells.f
	@mkdir -p $(SCAN_OUT)
	$(PYTHON) tests/cut_scan_chain.py $(SCAN_NETLIST) $(SCAN_OUT)/cut.v
	$(PYTHON) tests/expect_failure.py tests/cases/flow/scan_bad.expect -- \
	    $(SCAN_CHECK) $(SCAN_OUT)/cut.v --out $(SCAN_OUT)/cut $$(cat $(CELL_MODELS)/cells.f) $(SCAN_MODELS)

# Flops of one clock leaf stay together on a chain, and the chains stay balanced.
scan-leaves:
	$(PYTHON) flow/scan_leaves.py $(FLOW_DIR)/7_final.def --links $(FLOW_DIR)/scan_links.tsv

# The leaf check must fail on a copy with two flops of different leaves swapped.
scan-leaves-bad:
	@mkdir -p build/scan_leaves
	$(PYTHON) tests/swap_scan_links.py $(SCAN_LEAVES_DEF) build/scan_leaves/swapped.def
	$(PYTHON) tests/expect_failure.py tests/cases/flow/scan_leaves_bad.expect -- \
	    $(PYTHON) flow/scan_leaves.py build/scan_leaves/swapped.def

# No ready, valid or acknowledge output unknown in or after reset, in a four-state run of the RTL.
xcheck:
	$(XCHECK) --out build/xcheck/rtl $(RTL_FILES) $(XCHECK_MODELS)

# The same bench on the final netlist, where an unknown is not hidden by an if on it.
xcheck-netlist: $(CELL_MODELS)/cells.f
	$(PYTHON) flow/xcheck.py --simulate "$(SIMULATE_XCHECK_NETLIST)" --out build/xcheck/netlist \
	    $$(cat $(CELL_MODELS)/cells.f) $(SCAN_MODELS) tests/xcheck/ptw_xcheck_tb.sv $(SCAN_NETLIST)

# The reset check must fail on a copy of the RTL whose response valid has no reset.
xcheck-bad:
	@rm -rf build/xcheck/bad && mkdir -p build/xcheck/bad && cp -r rtl build/xcheck/bad/
	patch -s -p1 -d build/xcheck/bad < tests/cases/flow/xcheck_bad.patch
	$(PYTHON) tests/expect_failure.py tests/cases/flow/xcheck_bad.expect -- \
	    $(XCHECK) --out build/xcheck/bad $(addprefix build/xcheck/bad/,$(RTL_FILES)) $(XCHECK_MODELS)

# And on a copy of the netlist whose response valid register only holds its value.
xcheck-netlist-bad: $(CELL_MODELS)/cells.f
	@mkdir -p build/xcheck
	$(PYTHON) tests/hold_register.py $(SCAN_NETLIST) build/xcheck/held.v --register u_rsp.out_valid
	$(PYTHON) tests/expect_failure.py tests/cases/flow/xcheck_bad.expect -- \
	    $(PYTHON) flow/xcheck.py --simulate "$(SIMULATE_XCHECK_NETLIST)" --out build/xcheck/held \
	    $$(cat $(CELL_MODELS)/cells.f) $(SCAN_MODELS) tests/xcheck/ptw_xcheck_tb.sv build/xcheck/held.v

# The macros' clock pin slew at the slow corner against their own Liberty limit; the bad run
# lowers the limit to 50 ps, which the walk caches exceed.
sram-clock: $(FLOW_DIR)/7_final.odb
	@$(LAYOUT) flow/sram_clock.tcl > $(FLOW_DIR)/sram_clock.log 2>&1; status=$$?; \
	grep "PASS\|FAIL\|SRAM CLOCK\|rror" $(FLOW_DIR)/sram_clock.log; exit $$status

sram-clock-bad: $(FLOW_DIR)/7_final.odb
	$(PYTHON) tests/expect_failure.py tests/cases/flow/sram_clock_bad.expect -- \
	    env SRAM_CLOCK_LIMIT_PS=50 $(LAYOUT) flow/sram_clock.tcl

vt-check:
	$(PYTHON) flow/check_vt.py $(FLOW_DIR)/7_final.v --limit 35

vt-check-bad:
	$(PYTHON) tests/expect_failure.py tests/cases/flow/vt_bad.expect -- \
	    $(PYTHON) flow/check_vt.py tests/cases/flow/vt_bad.v --limit 35

outline-check:
	$(PYTHON) flow/check_outline.py $(FLOW_DIR)/7_final.def

outline-check-bad:
	$(PYTHON) tests/expect_failure.py tests/cases/flow/outline_bad.expect -- \
	    $(PYTHON) flow/check_outline.py tests/cases/flow/outline_bad.def

# REFERENCE CASES
# The committed cases must be exactly what the reference model writes.
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > build/cases.log 2>&1 || { tail -20 build/cases.log; exit 1; }
	diff -r -q tests/cases build/cases --exclude=flow --exclude=bench --exclude=eco

# DOCUMENTS
docs-check:
	@for f in doc/*.rst runs/*.rst tools/README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$f /dev/null || { echo "document $$f has errors"; exit 1; }; \
	done
	@echo "documents build without warnings"

# FUNCTION
# Bench runs, their coverage, then the mutants that they must catch, under the sign-off command.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-function

# The bench with its rule checks, on the RTL and on the mutant that they must catch; then the
# late change's cases and bench runs on the patched copy, each with the bad input it must reject;
# then the read turns check on both, and the directed cases of the mutant survivors.
bench-check:
	$(MAKE) --no-print-directory bench-rules
	$(MAKE) --no-print-directory bench-rules-bad
	$(MAKE) --no-print-directory eco-cases-check
	$(MAKE) --no-print-directory eco-cases-check-bad
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-bench-bad
	$(MAKE) --no-print-directory turns-check
	$(MAKE) --no-print-directory mutants-check

# CI
# The function checks and the flow run side by side; each writes its own log.
CI_STEPS = ci-function ci-flow cases-check docs-check bench-check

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

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks. Every step runs,
# and the target fails if any of them failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/ptw
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS = check-reports check-reports-final check-floorplan-final equivalence-final scan-check scan-leaves scan-leaves-bad xcheck xcheck-netlist vt-check outline-check views-check ir-split sram-clock

signoff: gds pictures views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for step in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed signoff-eco"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The late change: the ECO on the base's final layout, its views, its equivalence proof, the
# project's own checks on it and its own whole sign-off.
SIGNOFF_ECO_OUT ?= build/signoff/ptw-eco

signoff-eco: eco-gds eco-views
	@failed=""; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	signoff run signoff/ptw-eco.toml --out $(SIGNOFF_ECO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: every step passed"

# Timing, limits and clocks alone, for a look between layouts.
signoff-quick: gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j 4 --out build/signoff-quick
