# SYNTHESIS
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
SYNTHESIZE = gatesyn tools/synth.tcl
# gatesyn tools/synth_unit.tcl OUT_DIR TOP NAME=VALUE RTL_FILES..: one module alone, for counts.
SYNTHESIZE_UNIT = gatesyn tools/synth_unit.tcl
# gatesyn tools/synth_patch.tcl OUT_DIR TOP VERILOG: a combinational block mapped for area, for
# the late change's patch logic.
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl
SYNTHESIZE_PATCH_INPUTS = tools/synth_patch.tcl tools/tools.mk

# PLACE AND ROUTE
# laypnr runs the OpenROAD scripts of flow/, one stage a session. Options of its own that a
# stage wants come from the hooks folder.
LAYOUT = laypnr -exit
LAYOUT_HOOKS = tools/hooks
export LAYOUT_HOOKS

# SIMULATION
SIMULATE = poppy sim

# The netlist runs are zero-delay, without the cell models' timing paths and checks.
SIMULATE_SCAN = poppy sim -nospecify --threads 4 --top ptw_scan_tb
SIMULATE_XCHECK = poppy sim --threads 4 --timescale 1ns/1ps --top ptw_xcheck_tb
SIMULATE_XCHECK_NETLIST = poppy sim -nospecify --threads 4 --timescale 1ns/1ps --top ptw_xcheck_tb

# EQUIVALENCE
# tools/eqcheck.sh NETLIST STAGES WORK_DIR RTL_FILES..: reference, job and proof; exit 0 only on a proof.
EQUIVALENCE = bash tools/eqcheck.sh
EQUIVALENCE_INPUTS = tools/eqcheck.sh tools/eqcheck_job.py tools/drop_port.py
