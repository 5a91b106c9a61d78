# HAND-OFF VIEWS
# Views of the final layout for the die team. They read the flow's final files as they stand
# and fail when one is missing; nothing here runs the flow. Each stamp holds the digest of one
# final file, so a view is rebuilt when the content it comes from changes.
VIEWS_DIR ?= $(FLOW_DIR)/views
HANDOFF_DIR ?= build/handoff
VIEW_CORNERS = SS FF
VIEW_MODES = func shift
VIEW_INPUTS = flow/settings.tcl flow/common.tcl tools/tools.mk
STA ?= sta
export VIEWS_DIR STA

VIEW_LEF = $(VIEWS_DIR)/ptw.lef
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/ptw_%.lib)
VIEW_LATENCIES = $(VIEW_CORNERS:%=$(VIEWS_DIR)/ptw_clock_latency_%.txt)
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/ptw_%.spef)
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS_DIR)/ptw_%.sdc)
VIEW_NETLISTS = $(VIEWS_DIR)/ptw.v $(VIEWS_DIR)/ptw_pg.v
VIEW_PINS = $(VIEWS_DIR)/ptw_pins.txt

.PHONY: views views-lef views-lib views-spef views-sdc views-netlist views-pins views-check views-check-bad \
    views-lef-check views-lef-check-bad views-sdc-check views-sdc-check-bad handoff

views: views-lef views-lib views-spef views-sdc views-netlist views-pins
views-lef: $(VIEW_LEF)
views-lib: $(VIEW_LIBS)
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)
views-netlist: $(VIEW_NETLISTS)
views-pins: $(VIEW_PINS)

define run_view
	@mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); \
	$(1) flow/$(2).tcl > $(VIEWS_DIR)/$(3).log 2>&1 || { tail -30 $(VIEWS_DIR)/$(3).log; exit 1; }; \
	echo "$(3) took $$(( $$(date +%s) - start )) s"
endef

$(VIEWS_DIR)/%.stamp: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/$*

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/ptw_drawn.lef $(VIEWS_DIR)/ptw_pg.v &: $(VIEWS_DIR)/7_final.odb.stamp flow/views.tcl $(VIEW_INPUTS)
	@echo "== views: abstract and netlist with supplies"
	$(call run_view,$(LAYOUT),views,views)

$(VIEW_LEF): $(VIEWS_DIR)/ptw_drawn.lef flow/lef_view.py
	@$(PYTHON) flow/lef_view.py $< $@

$(VIEWS_DIR)/ptw.v: $(VIEWS_DIR)/7_final.v.stamp
	@mkdir -p $(VIEWS_DIR)
	@cp $(FLOW_DIR)/7_final.v $@

# PARASITICS
# The flow writes one extraction without a corner (7_final.spef); these are written per corner.
$(VIEW_SPEFS): $(VIEWS_DIR)/ptw_%.spef: $(VIEWS_DIR)/7_final.odb.stamp flow/views_spef.tcl $(VIEW_INPUTS)
	@echo "== views: parasitics at $*"
	$(call run_view,VIEW_CORNER=$* $(LAYOUT),views_spef,spef_$*)

# CONSTRAINTS
# One stand-alone SDC a mode, and beside it the same without input drivers for the models.
# These are made in the open timer from the final netlist and both extractions.
$(VIEW_SDCS): $(VIEWS_DIR)/ptw_%.sdc: $(VIEWS_DIR)/7_final.v.stamp $(VIEW_SPEFS) constraints/ptw.sdc flow/views_sdc.tcl $(VIEW_INPUTS)
	@echo "== views: constraints of mode $*"
	$(call run_view,VIEW_MODE=$* $(STA) -no_splash -exit,views_sdc,sdc_$*)
	@grep "^VIEWS" $(VIEWS_DIR)/sdc_$*.log

$(VIEWS_DIR)/ptw_func_model.sdc: $(VIEWS_DIR)/ptw_func.sdc ;

# TIMING MODELS
# Each corner in a session of its own, from the extraction of that corner.
$(VIEW_LIBS): $(VIEWS_DIR)/ptw_%.lib: $(VIEWS_DIR)/7_final.odb.stamp $(VIEWS_DIR)/ptw_%.spef $(VIEWS_DIR)/ptw_func_model.sdc flow/views_model.tcl $(VIEW_INPUTS)
	@echo "== views: timing model at $*"
	$(call run_view,VIEW_CORNER=$* $(LAYOUT),views_model,model_$*)
	@cat $(VIEWS_DIR)/ptw_clock_latency_$*.txt

$(VIEW_LATENCIES): $(VIEWS_DIR)/ptw_clock_latency_%.txt: $(VIEWS_DIR)/ptw_%.lib ;

# PIN ORDER
$(VIEW_PINS): $(VIEWS_DIR)/7_final.def.stamp flow/pin_order.py flow/check_lef_view.py
	@mkdir -p $(VIEWS_DIR)
	@$(PYTHON) flow/pin_order.py $(FLOW_DIR)/7_final.def $@

# CHECKS
# The abstract against the final DEF, and each stand-alone SDC against its source in the timer.
# The hand-off takes the views only once their checks have passed.
LEF_CHECK = $(PYTHON) flow/check_lef_view.py $(VIEW_LEF) $(FLOW_DIR)/7_final.def
SDC_CHECK = $(PYTHON) flow/sdc_check.py --out $(VIEWS_DIR)/sdc_check

views-lef-check: $(VIEW_LEF) $(VIEWS_DIR)/7_final.def.stamp
	$(LEF_CHECK)

views-sdc-check: $(VIEW_SDCS) $(VIEWS_DIR)/7_final.v.stamp
	@failed=0; for mode in $(VIEW_MODES); do \
	    $(SDC_CHECK) --mode $$mode $(VIEWS_DIR)/ptw_$$mode.sdc $(FLOW_DIR)/7_final.v || failed=1; \
	done; test $$failed -eq 0

views-check: views-lef-check views-sdc-check

$(VIEWS_DIR)/lef_check.passed: $(VIEW_LEF) $(VIEWS_DIR)/7_final.def.stamp flow/check_lef_view.py
	$(LEF_CHECK)
	@touch $@

$(VIEWS_DIR)/sdc_check_%.passed: $(VIEWS_DIR)/ptw_%.sdc $(VIEWS_DIR)/7_final.v.stamp constraints/ptw.sdc flow/sdc_check.py
	$(SDC_CHECK) --mode $* $< $(FLOW_DIR)/7_final.v
	@touch $@

VIEW_CHECKS = $(VIEWS_DIR)/lef_check.passed $(VIEW_MODES:%=$(VIEWS_DIR)/sdc_check_%.passed)

# The abstract check must fail on a copy that is 4.87 um too narrow, lacks one pin and has an
# M3 obstruction in the keep-out.
VIEWS_BAD = $(VIEWS_DIR)/bad

views-lef-check-bad: $(VIEW_LEF)
	@mkdir -p $(VIEWS_BAD)
	@sed -e 's/^\( *SIZE\) [0-9.]* BY/\1 260 BY/' -e '/^ *LAYER M3 ;/a\      RECT 250 160 255 165 ;' $(VIEW_LEF) \
	    | awk '$$1 == "PIN" && $$2 == "axi_arvalid" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "axi_arvalid" { skip = 0 }' \
	    > $(VIEWS_BAD)/ptw.lef
	@printf '%s\n' "FAIL size" "LEF 260 x 177.12 um, DEF 264.87 x 177.12 um" "pin axi_arvalid is in the DEF, not in the LEF" \
	    "M3 obstruction 250 160 255 165 lies in the keep-out" > $(VIEWS_BAD)/lef.expect
	$(PYTHON) tests/expect_failure.py $(VIEWS_BAD)/lef.expect -- \
	    $(PYTHON) flow/check_lef_view.py $(VIEWS_BAD)/ptw.lef $(FLOW_DIR)/7_final.def

# The SDC check must fail on a copy of the func constraints with a misspelt reset port and
# without the output budgets of the IOTLB port.
views-sdc-check-bad: $(VIEWS_DIR)/ptw_func.sdc
	@mkdir -p $(VIEWS_BAD)
	@sed -e 's/get_ports core_rst_n/get_ports core_rst/' -e '/^set_output_delay .*iotlb_/d' $< > $(VIEWS_BAD)/ptw_func.sdc
	@printf '%s\n' "FAIL messages" "port 'core_rst' not found" "FAIL endpoints" > $(VIEWS_BAD)/sdc.expect
	$(PYTHON) tests/expect_failure.py $(VIEWS_BAD)/sdc.expect -- \
	    $(PYTHON) flow/sdc_check.py --mode func --out $(VIEWS_BAD)/sdc_check $(VIEWS_BAD)/ptw_func.sdc $(FLOW_DIR)/7_final.v

views-check-bad: views-lef-check-bad views-sdc-check-bad

# HAND-OFF
# Every view, the GDS and the parasitics in one folder, with a manifest of sizes and digests.
# The checks must have passed on these views.
HANDOFF_FILES = ptw.lef $(notdir $(VIEW_LIBS) $(VIEW_LATENCIES) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_NETLISTS) $(VIEW_PINS)) ptw.gds

$(HANDOFF_DIR)/MANIFEST: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_LATENCIES) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_NETLISTS) $(VIEW_PINS) \
    $(VIEWS_DIR)/7_final.gds.stamp $(VIEW_CHECKS)
	@echo "== hand-off"
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $@
	@cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_LATENCIES) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_NETLISTS) $(VIEW_PINS) $(HANDOFF_DIR)/
	@cp $(FLOW_DIR)/7_final.gds $(HANDOFF_DIR)/ptw.gds
	@cd $(HANDOFF_DIR) && { printf '%-28s %12s  %s\n' file bytes sha256; \
	    for file in $(sort $(HANDOFF_FILES)); do \
	        printf '%-28s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	    done; } > MANIFEST.part && mv MANIFEST.part MANIFEST
	@cat $@

handoff: $(HANDOFF_DIR)/MANIFEST
