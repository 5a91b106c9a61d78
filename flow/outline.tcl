# FROZEN OUTLINE
# Core width and height in um, fixed at RTL freeze: 4,825 sites by 640 rows, from the
# derivation in floorplan.tcl on the netlist of commit dfd78cd. The die adds the core margin.
set outline_um {260.550 172.800}
