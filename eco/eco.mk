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
# The late change as a patch of the routed base at its rectification points: the ECO RTL
# synthesized into ECO_SYNTH_DIR, the frozen RTL with kept wires on the signals the change
# reads synthesized into ECO_PROBE_DIR (flow/eco_probe.py), the patch worked out against the
# base's final netlist by flow/eco_rectify.py, then flow/eco.tcl on the base's final database.
# The base enters by content and is never rebuilt from here, because its folder may hold only
# the finished layout, or be read by another run.
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_SYNTH_DIR ?= $(ECO_FLOW_DIR)/synth
ECO_PROBE_DIR ?= $(ECO_DIR)/probe
ECO_DESIGN = eco/design.json
ECO_RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(ECO_DESIGN))
ECO_BASE = $(FLOW_DIR)/7_final.v $(FLOW_DIR)/7_final.def
# The base's cells that the patch removes: written by flow/eco_rectify.py, committed here, and
# read by the sign-off configuration's frozen check. The ECO stage fails where the two differ.
ECO_REMOVED = signoff/ptw-eco-removed.toml
export ECO_FLOW_DIR

.PHONY: eco-synth eco-probe eco eco-gds eco-equivalence eco-removed eco-cost

eco-synth: eco-rtl
	@$(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) FLOW_DIR=$(ECO_SYNTH_DIR) synth

eco-probe:
	@mkdir -p $(ECO_PROBE_DIR)
	@$(PYTHON) flow/eco_probe.py rtl $(ECO_PROBE_DIR)
	@$(MAKE) --no-print-directory DESIGN=$(ECO_PROBE_DIR)/design.json FLOW_DIR=$(ECO_PROBE_DIR)/synth synth

$(ECO_FLOW_DIR)/patch.stamp: FORCE
	@$(STAMP) $@ $(ECO_BASE) $(ECO_SYNTH_DIR)/1_synth.v $(ECO_PROBE_DIR)/synth/1_synth.v \
	    flow/eco_rectify.py flow/eco_patch.py flow/settings.tcl $(SYNTHESIZE_PATCH_INPUTS)

$(ECO_FLOW_DIR)/eco_patch.tcl: $(ECO_FLOW_DIR)/patch.stamp
	@echo "== eco patch"
	@mkdir -p $(ECO_FLOW_DIR)/rectify
	@$(PYTHON) flow/eco_rectify.py --final $(FLOW_DIR)/7_final.v --def $(FLOW_DIR)/7_final.def \
	    --probe $(ECO_PROBE_DIR)/synth/1_synth.v --eco $(ECO_SYNTH_DIR)/1_synth.v --out $(ECO_FLOW_DIR)/rectify \
	    --map "$(SYNTHESIZE_PATCH)" > $(ECO_FLOW_DIR)/eco_patch.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_patch.log; exit 1; }
	@grep "^eco_rectify" $(ECO_FLOW_DIR)/eco_patch.log
	@cp $(ECO_FLOW_DIR)/rectify/eco_patch.tcl $(ECO_FLOW_DIR)/rectify/eco_points.txt $(ECO_FLOW_DIR)/rectify/eco_cells.txt \
	    $(ECO_FLOW_DIR)/rectify/eco_removed.toml $(ECO_FLOW_DIR)/

$(ECO_FLOW_DIR)/removed.ok: $(ECO_FLOW_DIR)/eco_patch.tcl $(ECO_REMOVED)
	@cmp -s $(ECO_FLOW_DIR)/eco_removed.toml $(ECO_REMOVED) || { \
	    echo "$(ECO_REMOVED) differs from the patch's removal list: run make eco-removed and commit it"; \
	    diff $(ECO_REMOVED) $(ECO_FLOW_DIR)/eco_removed.toml | head -20; exit 1; }
	@touch $@

eco-removed: eco-synth eco-probe
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/eco_patch.tcl
	@cp $(ECO_FLOW_DIR)/eco_removed.toml $(ECO_REMOVED)
	@echo "$(ECO_REMOVED) written"

# THE CHANGE'S OWN COST
# The walk contexts' module alone, base and ECO RTL, synthesized with the base's cells.
ECO_COST_DIR ?= $(ECO_DIR)/cost
eco-cost: eco-rtl
	@mkdir -p $(ECO_COST_DIR)
	@$(SYNTHESIZE_UNIT) $(ECO_COST_DIR)/base ptw_walk NUM_CONTEXTS=23 rtl/ptw_pkg.sv rtl/ptw_clock_gate.sv rtl/ptw_walk.sv \
	    > $(ECO_COST_DIR)/base.log 2>&1 || { tail -20 $(ECO_COST_DIR)/base.log; exit 1; }
	@$(SYNTHESIZE_UNIT) $(ECO_COST_DIR)/eco ptw_walk NUM_CONTEXTS=23 $(ECO_DIR)/rtl/ptw_pkg.sv $(ECO_DIR)/rtl/ptw_clock_gate.sv \
	    $(ECO_DIR)/rtl/ptw_walk.sv > $(ECO_COST_DIR)/eco.log 2>&1 || { tail -20 $(ECO_COST_DIR)/eco.log; exit 1; }
	@$(PYTHON) flow/eco_cost.py $(ECO_COST_DIR)/base/unit_results.txt $(ECO_COST_DIR)/eco/unit_results.txt 23

$(ECO_FLOW_DIR)/eco.stamp: $(ECO_FLOW_DIR)/eco_patch.tcl $(ECO_FLOW_DIR)/removed.ok FORCE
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

eco: eco-synth eco-probe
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

# The same proof must fail on the patched netlist with one gate of the patch planted wrong.
.PHONY: eco-equivalence-bad
eco-equivalence-bad: eco
	$(PYTHON) tests/mutate_eco_gate.py $(ECO_FLOW_DIR)/7_final.v $(ECO_FLOW_DIR)/7_final_mutated.v
	$(PYTHON) tests/expect_failure.py tests/cases/flow/eco_equivalence_bad.expect -- \
	    $(EQUIVALENCE) --without scan_out $(ECO_FLOW_DIR)/7_final_mutated.v $(ECO_SYNTH_DIR)/stages \
	    $(ECO_FLOW_DIR)/equivalence_eco_bad $(ECO_RTL_FILES)

# HAND-OFF VIEWS AND OWN CHECKS
# The base's views (flow/views.mk) and own checks, on the ECO's final layout. The sub-make
# takes the ECO's folder as its layout folder and points the ECO's own rules at a folder that
# nothing uses, so that no two rules name one file there. The SRAM clock check runs as
# eco-sram-clock below: its base rule would rebuild the final stage in the ECO's folder.
ECO_VIEWS_DIR = $(ECO_FLOW_DIR)/views
ECO_HANDOFF_DIR ?= build/handoff-eco
ECO_AS_BASE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
    ECO_FLOW_DIR=$(ECO_DIR)/unused HANDOFF_DIR=$(ECO_HANDOFF_DIR) SCAN_OUT=$(ECO_FLOW_DIR)/scan
ECO_CHECKS = views-check scan-check scan-leaves xcheck-netlist vt-check outline-check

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
	$(MAKE) --no-print-directory eco-sram-clock || failed="$$failed eco-sram-clock"; \
	$(MAKE) --no-print-directory scan-leaves-eco-bad || failed="$$failed scan-leaves-eco-bad"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every step passed"

# The leaf check's rule for the late change's own leaf must fail on a copy of the ECO's DEF in
# which that leaf's clock buffer hangs on a tree buffer whose leaves stand beside no run of it.
.PHONY: scan-leaves-eco-bad
scan-leaves-eco-bad: eco
	@mkdir -p build/scan_leaves
	$(PYTHON) tests/move_eco_clock.py $(ECO_FLOW_DIR)/7_final.def build/scan_leaves/eco_moved.def
	$(PYTHON) tests/expect_failure.py tests/cases/flow/scan_leaves_eco_bad.expect -- \
	    $(PYTHON) flow/scan_leaves.py build/scan_leaves/eco_moved.def

# CLOCK OF THE NEW FLOPS AND OF THE MACROS
# Clock slew and latency of the new flops against their contexts' flops at TT, SS and FF, one
# corner a session, the clock nets they take and the other leaves under the same tree buffer, and
# those leaves on the base at TT (flow/eco_clock.tcl). The macros' clock
# pins by the base's check (flow/sram_clock.tcl) on the ECO's layout.
.PHONY: eco-clock eco-sram-clock

eco-clock: eco
	@for corner in TT SS FF; do \
	    CLOCK_CORNER=$$corner CLOCK_DIR=$(ECO_FLOW_DIR) CLOCK_OUT=$(ECO_FLOW_DIR)/eco_clock_$$corner.txt $(LAYOUT) flow/eco_clock.tcl \
	        > $(ECO_FLOW_DIR)/eco_clock_$$corner.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_clock_$$corner.log; exit 1; }; \
	done
	@CLOCK_DIR=$(FLOW_DIR) CLOCK_OUT=$(ECO_FLOW_DIR)/eco_clock_base.txt \
	    CLOCK_LEAVES="$$(awk '$$1 == "sibling" { print $$3 }' $(ECO_FLOW_DIR)/eco_clock_TT.txt)" $(LAYOUT) flow/eco_clock.tcl \
	    > $(ECO_FLOW_DIR)/eco_clock_base.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_clock_base.log; exit 1; }
	@for corner in TT SS FF; do echo "ECO, $$corner:"; cat $(ECO_FLOW_DIR)/eco_clock_$$corner.txt; done
	@echo "base, the leaves under the same tree buffer, TT:"; cat $(ECO_FLOW_DIR)/eco_clock_base.txt

eco-sram-clock: eco
	@FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/sram_clock.tcl > $(ECO_FLOW_DIR)/sram_clock.log 2>&1; status=$$?; \
	grep "PASS\|FAIL\|SRAM CLOCK\|rror" $(ECO_FLOW_DIR)/sram_clock.log; exit $$status

# WHERE THE CHANGE STANDS
# The added cells by region and kind, and a picture of them on the layout (runs/ptw_eco.png).
.PHONY: eco-regions eco-picture eco-outside

eco-regions: eco
	@$(PYTHON) flow/eco_regions.py $(ECO_FLOW_DIR)/7_final.def $(ECO_FLOW_DIR)/eco_changes.txt \
	    --spares $(ECO_FLOW_DIR)/eco_cells.txt

# Each added cell outside the strip and channels, with the net it serves (a generated file, committed).
eco-outside: eco
	@$(PYTHON) flow/eco_outside.py $(ECO_FLOW_DIR)/7_final.v $(ECO_FLOW_DIR)/7_final.def \
	    $(ECO_FLOW_DIR)/eco_changes.txt runs/eco-outside.txt

eco-picture: eco
	@$(PYTHON) flow/eco_map.py $(ECO_FLOW_DIR)/7_final.def $(ECO_FLOW_DIR)/eco_changes.txt \
	    $(ECO_FLOW_DIR)/eco_cells.txt runs/ptw_eco.png
