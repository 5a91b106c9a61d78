# LATE CHANGE
# The frozen RTL stays as it is. The ECO variant is a patched copy under ECO_DIR, and
# eco/design.json names the copies at the default ECO_DIR, so that DESIGN=eco/design.json
# builds it after make eco-rtl.
ECO_DIR ?= build/eco
ECO_PATCH = eco/late_change.patch

.PHONY: eco-rtl

# A hunk that needs fuzz or an offset means the RTL moved under the patch, so the copy is
# removed and the target fails.
eco-rtl:
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_DIR)/rtl
	@out=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_DIR) < $(ECO_PATCH) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -ne 0 ] || echo "$$out" | grep -q "^Hunk"; then \
	    rm -rf $(ECO_DIR)/rtl; echo "$(ECO_PATCH) does not apply cleanly to rtl/"; exit 1; \
	fi

# LAYOUT
# The late change as a patch of the routed base: the ECO RTL synthesized into ECO_SYNTH_DIR,
# the patch worked out against the base's netlists, then flow/eco.tcl on the base's final
# database. The base enters by content and is never rebuilt from here, because its folder may
# hold only the finished layout, or be read by another run.
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_SYNTH_DIR ?= $(ECO_FLOW_DIR)/synth
ECO_DESIGN = eco/design.json
ECO_RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(ECO_DESIGN))
ECO_BASE = $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/7_final.v $(FLOW_DIR)/7_final.def
export ECO_FLOW_DIR

.PHONY: eco-synth eco eco-gds eco-equivalence

eco-synth: eco-rtl
	@$(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) FLOW_DIR=$(ECO_SYNTH_DIR) synth

$(ECO_FLOW_DIR)/patch.stamp: FORCE
	@$(STAMP) $@ $(ECO_BASE) $(ECO_SYNTH_DIR)/1_synth.v flow/eco_patch.py flow/settings.tcl

$(ECO_FLOW_DIR)/eco_patch.tcl: $(ECO_FLOW_DIR)/patch.stamp
	@echo "== eco patch"
	@mkdir -p $(ECO_FLOW_DIR)
	@$(PYTHON) flow/eco_patch.py $(FLOW_DIR)/1_synth.v $(ECO_SYNTH_DIR)/1_synth.v --final $(FLOW_DIR)/7_final.v \
	    --def $(FLOW_DIR)/7_final.def --out $(ECO_FLOW_DIR) > $(ECO_FLOW_DIR)/eco_patch.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/eco_patch.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/eco_patch.log

$(ECO_FLOW_DIR)/eco.stamp: $(ECO_FLOW_DIR)/eco_patch.tcl FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/7_final.odb flow/eco.tcl $(LAYOUT_INPUTS)

$(ECO_FLOW_DIR)/7_final.odb: $(ECO_FLOW_DIR)/eco.stamp
	@echo "== eco"
	@start=$$(date +%s); \
	$(LAYOUT) flow/eco.tcl > $(ECO_FLOW_DIR)/7_eco.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/7_eco.log; exit 1; }; \
	echo "eco took $$(( $$(date +%s) - start )) s"
	@grep "^ECO cells" $(ECO_FLOW_DIR)/7_eco.log
	@if [ -s $(ECO_FLOW_DIR)/eco_route_drc.rpt ]; then echo "router markers left, see $(ECO_FLOW_DIR)/eco_route_drc.rpt"; \
	    else echo "router markers: none"; fi
	@cat $(ECO_FLOW_DIR)/7_eco_summary.txt

$(ECO_FLOW_DIR)/7_final.def $(ECO_FLOW_DIR)/7_final.v: $(ECO_FLOW_DIR)/7_final.odb

eco: eco-synth
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/7_final.odb

# GDS
$(ECO_FLOW_DIR)/gds.stamp: $(ECO_FLOW_DIR)/7_final.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW_DIR)/7_final.def flow/merge_gds.py flow/settings.tcl

$(ECO_FLOW_DIR)/7_final.gds: $(ECO_FLOW_DIR)/gds.stamp
	@echo "== eco gds"
	@$(PYTHON) flow/merge_gds.py $(ECO_FLOW_DIR)/7_final.def $@ > $(ECO_FLOW_DIR)/7_final_gds.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/7_final_gds.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/7_final_gds.log

eco-gds: eco
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/7_final.gds

# EQUIVALENCE
# The patched netlist, with its clock trees, hold buffers and scan chains, against the ECO RTL,
# guided by the stages of the ECO synthesis.
$(ECO_FLOW_DIR)/equivalence_eco.stamp: $(ECO_FLOW_DIR)/7_final.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW_DIR)/7_final.v $(ECO_SYNTH_DIR)/stages $(ECO_RTL_FILES) $(EQUIVALENCE_INPUTS)

$(ECO_FLOW_DIR)/equivalence_eco/proved: $(ECO_FLOW_DIR)/equivalence_eco.stamp
	@echo "== equivalence of the patched netlist"
	@rm -f $@
	@$(EQUIVALENCE) --without scan_out $(ECO_FLOW_DIR)/7_final.v $(ECO_SYNTH_DIR)/stages $(ECO_FLOW_DIR)/equivalence_eco \
	    $(ECO_RTL_FILES) > $(ECO_FLOW_DIR)/equivalence_eco.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/equivalence_eco.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/equivalence_eco.log
	@touch $@

eco-equivalence: eco
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/equivalence_eco/proved

# HAND-OFF VIEWS AND OWN CHECKS
# The base's views (flow/views.mk) and own checks, on the ECO's final layout. The sub-make
# takes the ECO's folder as its layout folder and points the ECO's own rules at a folder that
# nothing uses, so that no two rules name one file there. The SRAM clock check is left out:
# it reads the base's stage files, and the ECO leaves the macros' clock nets as they are.
ECO_VIEWS_DIR = $(ECO_FLOW_DIR)/views
ECO_HANDOFF_DIR ?= build/handoff-eco
ECO_AS_BASE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
    ECO_FLOW_DIR=$(ECO_DIR)/unused HANDOFF_DIR=$(ECO_HANDOFF_DIR) SCAN_OUT=$(ECO_FLOW_DIR)/scan
ECO_CHECKS = views-check scan-check xcheck-netlist vt-check outline-check

.PHONY: eco-views eco-views-check eco-handoff eco-checks

eco-views: eco-gds
	@$(ECO_AS_BASE) views

eco-views-check: eco-views
	@$(ECO_AS_BASE) views-check

eco-handoff: eco-gds
	@$(ECO_AS_BASE) handoff

eco-checks: eco-views
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	    $(ECO_AS_BASE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every step passed"

# RECTIFICATION TRIAL
# The late change at its rectification points (flow/eco_rectify.py), worked out against the
# base's final netlist into ECO_RECTIFY_DIR. It writes the patch and its records only; the
# ECO stage above does not read them yet (runs/eco-03-trial.rst).
ECO_PROBE_DIR ?= $(ECO_DIR)/probe
ECO_RECTIFY_DIR ?= $(ECO_DIR)/rectify

.PHONY: eco-probe eco-rectify

eco-probe:
	@mkdir -p $(ECO_PROBE_DIR)
	@$(PYTHON) flow/eco_probe.py rtl $(ECO_PROBE_DIR)
	@$(MAKE) --no-print-directory DESIGN=$(ECO_PROBE_DIR)/design.json FLOW_DIR=$(ECO_PROBE_DIR)/synth synth

eco-rectify: eco-synth eco-probe
	@mkdir -p $(ECO_RECTIFY_DIR)
	@$(PYTHON) flow/eco_rectify.py --final $(FLOW_DIR)/7_final.v --def $(FLOW_DIR)/7_final.def \
	    --probe $(ECO_PROBE_DIR)/synth/1_synth.v --eco $(ECO_SYNTH_DIR)/1_synth.v --out $(ECO_RECTIFY_DIR)
