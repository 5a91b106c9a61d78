# laypnr's repair_timing also moves cells for shorter wires. The hold repair on extracted wires
# keeps every routed cell where it stands.
lappend repair_options -skip_cell_moves
