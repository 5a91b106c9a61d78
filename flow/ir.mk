# IR DROP
# The split and the maps read the sign-off's static IR analysis and the layout it analysed.
PYTHON ?= python3
IR_DIR ?= build/signoff/ptw/ir
IR_DEF ?= $(dir $(IR_DIR))layout/final.def
IR_MAP_DIR ?= runs
IR_BAD_DIR ?= build/ir-split/bad
IR_SPLIT = $(PYTHON) flow/ir_split.py $(IR_DIR) $(IR_DEF)

# Points: the worst pin, the worst way macro under the north band, and the worst logic cell
# within 5 um of (130, 60) south of it.
IR_POINTS_VDD = --at worst --at 'u_way[4].u_ram' --at 130,60,5
IR_POINTS_VSS = --at worst --at 'u_way[3].u_ram' --at 130,60,5

.PHONY: ir-split ir-split-bad ir-maps density-map

ir-split:
	$(IR_SPLIT) --net VDD $(IR_POINTS_VDD)
	$(IR_SPLIT) --net VSS $(IR_POINTS_VSS)

# Three bad copies of the VDD current file: one line cut short, the current of the segment with
# the largest I x R on the worst pin's path halved, and every M8 to M9 via left out, which
# leaves the pins without a path to a source.
ir-split-bad:
	@rm -rf $(IR_BAD_DIR) && mkdir -p $(IR_BAD_DIR)/cut $(IR_BAD_DIR)/scaled $(IR_BAD_DIR)/open
	@for case in cut scaled open; do ln -s $(abspath $(IR_DIR))/VDD.voltage.csv $(abspath $(IR_DIR))/VDD.tcl $(IR_BAD_DIR)/$$case/; done
	awk 'FNR == 500000 { print substr($$0, 1, 20); next } 1' $(IR_DIR)/VDD.current.csv > $(IR_BAD_DIR)/cut/VDD.current.csv
	$(IR_SPLIT) --net VDD > $(IR_BAD_DIR)/good.log
	awk 'NR == FNR { if (/^largest/ && !key) { getline; split($$0, word, "[ :]+"); 	    key = sprintf("%s,%.4f,%.4f,%s,%.4f,%.4f,", word[2], word[3], word[4], word[6], word[7], word[8]) }; next } 	    index($$0, key) == 1 { split($$0, field, ","); $$0 = key field[7] / 2 } 1' 	    $(IR_BAD_DIR)/good.log $(IR_DIR)/VDD.current.csv > $(IR_BAD_DIR)/scaled/VDD.current.csv
	grep -v '^M8,[^,]*,[^,]*,M9,' $(IR_DIR)/VDD.current.csv > $(IR_BAD_DIR)/open/VDD.current.csv
	$(PYTHON) tests/expect_failure.py tests/cases/flow/ir_split_cut.expect -- \
	    $(PYTHON) flow/ir_split.py $(IR_BAD_DIR)/cut $(IR_DEF) --net VDD
	$(PYTHON) tests/expect_failure.py tests/cases/flow/ir_split_scaled.expect -- \
	    $(PYTHON) flow/ir_split.py $(IR_BAD_DIR)/scaled $(IR_DEF) --net VDD
	$(PYTHON) tests/expect_failure.py tests/cases/flow/ir_split_open.expect -- \
	    $(PYTHON) flow/ir_split.py $(IR_BAD_DIR)/open $(IR_DEF) --net VDD

ir-maps:
	$(PYTHON) flow/ir_map.py $(IR_DIR) --net VDD -o $(IR_MAP_DIR)/ir_VDD.png
	$(PYTHON) flow/ir_map.py $(IR_DIR) --net VSS -o $(IR_MAP_DIR)/ir_VSS.png

density-map:
	$(PYTHON) flow/density_map.py $(IR_DEF) -o $(IR_MAP_DIR)/density.png
