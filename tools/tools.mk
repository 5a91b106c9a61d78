# SYNTHESIS
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# laypnr runs the OpenROAD scripts of flow/, one stage a session.
LAYOUT = laypnr -exit

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
# tools/eqcheck.sh NETLIST STAGES WORK_DIR RTL_FILES..: reference, job and proof; exit 0 only on a proof.
EQUIVALENCE = bash tools/eqcheck.sh
EQUIVALENCE_INPUTS = tools/eqcheck.sh tools/eqcheck_job.py tools/drop_port.py
